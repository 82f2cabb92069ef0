# ============================================================================
# list_small.sdc    flat check cases at the grade's period
# ============================================================================

set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_input_delay  20 -clock clk [get_ports d]
set_output_delay 20 -clock clk [get_ports q]

# The loop is held by a path delay, as the tracker's is, and far above the
# period, so that a check that leaves it on reads a negative length.
set_max_delay 2000 -from [get_cells u_b/list_*] -to [get_cells u_b/list_*]
