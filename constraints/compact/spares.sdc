# SPARE FLIP-FLOPS
# The spare groups' flip-flops have their clock pins tied low until a metal change puts them to use. They launch and
# capture nothing, so their clock pins are held at the tie's value and no check lands on them. Layout makes the spares
# after global placement, and the stages before that find none.
set spare_clock_pins [get_pins -quiet spare_*_dff/CLK]
if {[llength $spare_clock_pins]} {
  set_case_analysis 0 $spare_clock_pins
}
