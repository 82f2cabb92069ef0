# ============================================================================
# flat_small.sdc    flat check cases' constraints, period far too short
# ============================================================================

create_clock -name clk -period 60 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_input_delay  20 -clock clk [get_ports d]
set_output_delay 20 -clock clk [get_ports q]
