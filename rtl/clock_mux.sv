// Clock select built as a NAND-NAND mux from kit cells.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic leg0_n;
  logic leg1_n;

  // The mux has no glitch guard, so the select may change only while both clocks are low.
  INVx1_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  NAND2x1_ASAP7_75t_SL u_leg0 (
    .A (clk0),
    .B (select_n),
    .Y (leg0_n)
  );

  NAND2x1_ASAP7_75t_SL u_leg1 (
    .A (clk1),
    .B (select),
    .Y (leg1_n)
  );

  NAND2x2_ASAP7_75t_SL u_out (
    .A (leg0_n),
    .B (leg1_n),
    .Y (clk_out)
  );

endmodule
