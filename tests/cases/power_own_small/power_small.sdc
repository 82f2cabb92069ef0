# ============================================================================
# power_small.sdc    constraints of the small counter, power self-test
# ============================================================================

set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}

create_clock -name clk -period $clk_period [get_ports clk]

set_input_delay  100 -clock clk [get_ports en]
set_output_delay 100 -clock clk [all_outputs]
set_load 2.0 [all_outputs]
