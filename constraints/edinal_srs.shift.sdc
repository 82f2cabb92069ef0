# ============================================================================
# edinal_srs.shift.sdc    top level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks run at 100 MHz from one source while the chains shift.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held high, so the flip-flops shift their chains.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# bin streams
set bin_inputs  [get_ports {s_bin*_tdata* s_bin*_tuser* s_bin*_tlast s_bin*_tvalid}]
set bin_outputs [get_ports s_bin*_tready]
set_load 5.0 $bin_outputs

# queries
set query_inputs  [get_ports {s_qry_tdata* s_qry_tvalid}]
set query_outputs [get_ports s_qry_tready]
set_load 5.0 $query_outputs

# channel stream
set channel_inputs  [get_ports m_chn_tready]
set channel_outputs [get_ports {m_chn_tdata* m_chn_tuser* m_chn_tlast m_chn_tvalid}]
set_load 10.0 $channel_outputs

# register slave
set axil_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_load 5.0 $axil_outputs

# scan, chains 0 to 10 on clk and 11 on axil_clk
set scan_input_names  {}
set scan_output_names {}
for {set chain 0} {$chain <= 10} {incr chain} {
  lappend scan_input_names  "scan_in\[$chain\]"
  lappend scan_output_names "scan_out\[$chain\]"
}
set scan_inputs      [get_ports $scan_input_names]
set scan_outputs     [get_ports $scan_output_names]
set axil_scan_input  [get_ports {scan_in[11]}]
set axil_scan_output [get_ports {scan_out[11]}]
set_load 5.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# bin streams
set_input_delay  {*}$outside -max 400 $bin_inputs
set_input_delay  {*}$outside -min 0   $bin_inputs
set_output_delay {*}$outside -max 400 $bin_outputs
set_output_delay {*}$outside -min 0   $bin_outputs

# queries
set_input_delay  {*}$outside -max 450 $query_inputs
set_input_delay  {*}$outside -min 0   $query_inputs
set_output_delay {*}$outside -max 450 $query_outputs
set_output_delay {*}$outside -min 0   $query_outputs

# channel stream
set_input_delay  {*}$outside -max 500 $channel_inputs
set_input_delay  {*}$outside -min 0   $channel_inputs
set_output_delay {*}$outside -max 500 $channel_outputs
set_output_delay {*}$outside -min 0   $channel_outputs

# scan
set_input_delay  {*}$outside -max 500 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Port budgets on axil_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival axil_clk]

# register slave
set_input_delay  {*}$outside -max 900 $axil_inputs
set_input_delay  {*}$outside -min 0   $axil_inputs
set_output_delay {*}$outside -max 900 $axil_outputs
set_output_delay {*}$outside -min 0   $axil_outputs

# scan
set_input_delay  {*}$outside -max 900 $axil_scan_input
set_input_delay  {*}$outside -min 0   $axil_scan_input
set_output_delay {*}$outside -max 900 $axil_scan_output
set_output_delay {*}$outside -min 0   $axil_scan_output

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# rst_n and axil_rst_n are asynchronous and enter two-flop synchronizers.
# Their wire to the first stage is bounded to one functional period of the
# domain (1,000 ps for clk, 2,000 ps for axil_clk), not to the shift clocks,
# and hold is not checked, since the synchronizer resolves a late or early
# edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
