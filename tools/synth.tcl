# ============================================================================
# synth.tcl    synthesis of one level at the slow corner
# ============================================================================

set level   [lindex $argv 0]
set threads [lindex $argv 1]
set effort  [lindex $argv 2]
set out     build/$level/synth

file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty  {}

# The first file sets the time unit, so the cells (ps) go ahead of the
# memories and partition views (ns).
foreach vt {RVT LVT SLVT} {
  lappend liberty {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
lappend liberty $platform/lib/NLDM/fakeram_256x64.lib
lappend liberty $platform/lib/NLDM/fakeram7_64x256.lib

set partitions {}
if {$level eq "edinal_srs"} {
  set partitions {srs_slice srs_tracker}
}
foreach partition $partitions {
  set view build/$partition/views/${partition}_slow.lib
  if {[file exists $view]} {
    lappend liberty $view
  }
}

read_liberty {*}$liberty

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x64.lef
lappend lef_files $platform/lef/fakeram7_64x256.lef
foreach partition $partitions {
  set view build/$partition/views/$partition.lef
  if {[file exists $view]} {
    lappend lef_files $view
  }
}
read_lef {*}$lef_files

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flip-flops must map to DFFHQN for the swap at
# layout. Scan flip-flops come in at layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use ICGx2_ASAP7_75t_R

# A metal-only change maps onto the kinds of the spare cells alone. The
# flip-flops stay DFFHQNx1, whose scan twin the spare flip-flops are.
if {[info exists ::env(SYNTH_ONLY_CELLS)]} {
  set_dont_use {*_ASAP7_75t_*}
  foreach cell [concat $::env(SYNTH_ONLY_CELLS) DFFHQNx1_ASAP7_75t_R ICGx2_ASAP7_75t_R] {
    unset_dont_use $cell
  }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, also constant and equal ones, so
# that the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$level eq "edinal_srs"} {
  set_reset_inputs {rst_n axil_rst_n}
} else {
  set_reset_inputs rst_in
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl [list rtl/srs_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $rtl} {
    lappend rtl $file
  }
}

set boxes {}
foreach partition $partitions {
  lappend boxes -blackbox $partition
}
read_rtl -top $level -ignore_assertions {*}$boxes {*}$rtl

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree adds nothing at the ports and the clocks are taken as ideal.
set_clock_latency 0 [all_clocks]

# A late derate 5% above the layout's leaves room for placement and wires.
set_timing_derate -late -cell_delay -net_delay 1.10

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Enables of four bits or more become clock gates. Synthesis ties their test
# enable low, and the layout moves it to scan_en before the tree is built.
# The strongest-bin list and its decision registers load with nearly every
# bin, and a gate would end the single-cycle loop at its enable pin. The
# slice's bin register loads in 60% of the workload's cycles, and its gate
# would delay the clock of the registers that take the top's bin ports,
# whose hold then failed at FF by 9.8 ps.
set gate_exceptions {u_list.* slice_insert* slice_slot* slice_parity* u_ingest.bin_q*}
if {[info exists ::env(SYNTH_GATE_EXCEPTIONS)]} {
  lappend gate_exceptions {*}$::env(SYNTH_GATE_EXCEPTIONS)
}
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4 -except $gate_exceptions

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort $effort -stages $out/stages

write_netlist $out/$level.v
write_reference $out/reference.v
write_hints $out/hints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results      > $out/results.txt
report_cell_usage   > $out/cell_usage.txt
report_estimate     > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

set file [open $out/liberty.txt w]
puts $file [join $liberty \n]
close $file

# cell counts by kind and threshold voltage
set count [dict create total 0 buffers 0 ties 0 registers 0 gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    dict incr count macros
    continue
  }
  dict incr count total
  switch -glob -- $master {
    BUF*     { dict incr count buffers }
    TIE*     { dict incr count ties }
    DFF*     -
    DHL*     -
    DLL*     { dict incr count registers }
    ICG*     { dict incr count gates }
  }
  switch -glob -- $master {
    *_SL    { dict incr count SLVT }
    *_L     { dict incr count LVT }
    default { dict incr count RVT }
  }
}

set total [dict get $count total]
set file [open $out/cells.txt w]
puts $file [format "%-24s %8s" level $level]
puts $file [format "%-24s %8d" cells [dict get $count total]]
puts $file [format "%-24s %8d" "cells less buffers, ties" [expr {$total - [dict get $count buffers] - [dict get $count ties]}]]
puts $file [format "%-24s %8d" buffers [dict get $count buffers]]
puts $file [format "%-24s %8d" ties [dict get $count ties]]
puts $file [format "%-24s %8d" registers [dict get $count registers]]
puts $file [format "%-24s %8d" "clock gates" [dict get $count gates]]
puts $file [format "%-24s %8d" macros [dict get $count macros]]
foreach vt {RVT LVT SLVT} {
  puts $file [format "%-24s %8d %6.1f%%" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / max($total, 1)}]]
}
puts $file [format "%-24s %8.1f" "worst setup slack, ps" [worst_slack -max]]
close $file
