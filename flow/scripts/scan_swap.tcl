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

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. On
# scan_en every gate is open in shift, so the chains pass through gated
# flops. A tie cell left without loads goes.
set moved 0
set ties  [dict create]
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set test [$inst findITerm SE]
  set net  [$test getNet]
  if { $net eq $scan_enable } {
    continue
  }
  if { $net ne "NULL" } {
    dict set ties [$net getName] $net
    $test disconnect
  }
  $test connect $scan_enable
  incr moved
}
set removed 0
dict for { name net } $ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  foreach driver $drivers {
    if { [string match "TIE*" [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      incr removed
    }
  }
  odb::dbNet_destroy $net
}
utl::report "Clock gate test enables moved to scan_en: $moved; tie cells removed: $removed"

# The swapped flops are new instances, and exceptions that named the old ones
# were dropped with them, so the constraints are read again.
read_sdc $::env(PROJECT_SDC)
