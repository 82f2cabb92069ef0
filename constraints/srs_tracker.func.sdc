# ============================================================================
# srs_tracker.func.sdc    tracker constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# One file serves both grades. The mode sets CLK_PERIOD_PS: 1000 in func
# (1.0 GHz) and 909 in func_1100 (1.1 GHz); without it the file times func.
# PORT_INPUT_MAX_PS and PORT_OUTPUT_MAX_PS are the partition budget of the
# grade (the Edinal-SRS Specification, section 9), 700 and 800 ps in func.
set clk_period 1000
set input_max  700
set output_max 800
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
if {[info exists ::env(PORT_INPUT_MAX_PS)]} {
  set input_max $::env(PORT_INPUT_MAX_PS)
}
if {[info exists ::env(PORT_OUTPUT_MAX_PS)]} {
  set output_max $::env(PORT_OUTPUT_MAX_PS)
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low, so the flip-flops take functional data.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The list memory has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# The list memory's clock gate takes its derate, so that the enable is timed
# as the memory's own inputs are.
set_timing_derate -early -cell_delay 0.90 [get_cells *u_gate.u_cell]
set_timing_derate -late  -cell_delay 1.10 [get_cells *u_gate.u_cell]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with TIMING_VIEWS set, because a driver on the
# clock port would add its delay to every arc of the view.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Partition budget on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max $input_max $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0   $outputs

# ----------------------------------------------------------------------------
# List update
# ----------------------------------------------------------------------------
# The single-cycle list update keeps 200 ps of setup slack for the
# displacement margin planned as a later change, so its paths are held to
# 800 ps instead of the period. The layout aims at LIST_LAYOUT_BOUND when
# it is set, so that the base keeps the 241 ps that revision B's margin
# compare needs; sign-off reads 800 ps.
set list_bound 800
if {[info exists ::env(LIST_LAYOUT_BOUND)]} {
  set list_bound $::env(LIST_LAYOUT_BOUND)
}
set list_next  [get_cells {u_list.list_* u_list.dec_*}]
set_max_delay $list_bound -from [get_cells {u_list.list_* u_list.bin_power*}] -to $list_next

# Revision B ands its margin into bin_qualifies ahead of that register's
# fan-out to every tap, so the layout keeps the fan-out short when
# LIST_TAIL_BOUND is set.
set tail_bound $list_bound
if {[info exists ::env(LIST_TAIL_BOUND)]} {
  set tail_bound $::env(LIST_TAIL_BOUND)
}
set_max_delay $tail_bound -from [get_cells {u_list.bin_qualifies*}] -to $list_next
