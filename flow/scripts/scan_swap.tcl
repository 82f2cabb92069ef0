# ============================================================================
# scan_swap.tcl    plain flops to their scan twins
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_twin.tcl

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap by odb
# A twin is a new instance of the same name, since swapMaster needs equal
# pins. The twins have QN only: a flop with Q gets an inverter behind its
# twin. SI reads the flop's own output until the chains are stitched, so
# that no input floats and no tie net is added.
set swapped  0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if { $twin eq "NULL" } {
    continue
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm D] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable
  if { [dict exists $nets QN] } {
    set output [dict get $nets QN]
  } else {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
  }
  if { [dict exists $nets Q] } {
    regexp {_(ASAP7_75t_\w+)$} [$master getName] -> suffix
    set inverter [odb::dbInst_create $block \
                    [[ord::get_db] findMaster "INVx2_$suffix"] "${name}_scan_q"]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  incr swapped
}

utl::report "Scan flops swapped in: $swapped, of which $inverted with an inverter"

# The swapped flops are new instances, and exceptions that named the old ones
# were dropped with them, so the constraints are read again.
read_sdc $::env(PROJECT_SDC)
