Beaver-DCOH documents
=====================

Beaver-DCOH is the CXL.cache write-request agent of one x16 port, implemented as one hard block in ASAP7.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - document
     - content
   * - Beaver-DCOH specification
     - the design, its pipelines, crossings, resets, clocks and modes, floorplan, power grid and clock trees, with the
       derivation of its sizes and budgets
   * - Beaver-DCOH interface
     - what is seen at the ports and registers, the reference for the testbench
   * - Beaver-DCOH design review
     - the review table, each failing case with its fix and the test or run that covers it
   * - Beaver-DCOH integration notes
     - pins, clocks, resets, test, ring, keep-out, power and the hand-off views for the chip
   * - Protocol models
     - the Murphi models of the snoop, GO and replay rules, their results, decisions and what they leave out

The protocol model notes are kept beside the models in model/, and the run records in runs/.
