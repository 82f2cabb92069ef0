# ============================================================================
# recover_route.tcl    higher threshold voltage where slack allows
# ============================================================================

# A cell of the kit has the same outline and pins in every threshold
# voltage, so a swap on the routed database needs no new wire. The swaps go
# through the timer (replace_cell), since a change of master in the
# database alone leaves its slacks as they were. Cells go
# from SLVT or LVT to RVT in rounds, most slack first, and a round that
# leaves a setup end at SS under the margin takes back the swaps on its
# failing paths. Slower cells only add hold slack. The clock network and
# the strongest-bin list stay as they are.
source $::env(FLOW_SCRIPTS)/list_cone.tcl

if { ![info exists ::env(RCX_RULES)] } {
  utl::error FLW 920 "No extraction rules: the threshold swaps need extracted parasitics"
}
# The extracted parasitics reach the timer only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_recover.spef
read_spef $::env(RESULTS_DIR)/5_2_recover.spef
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set margin $::env(RECOVER_ROUTE_MARGIN)

# Candidates
set kept [dict create]
foreach inst [list_cone_cells] {
  dict set kept [$inst getName] 1
}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt] } {
    continue
  }
  if { [dict exists $kept [$inst getName]] || [regexp {^(ICG|TAP|FILL|DECAP)} $master]
       || [string match spare_* [$inst getName]] } {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock 1
    }
  }
  set twin [[ord::get_db] findMaster "${base}_ASAP7_75t_R"]
  if { $clock || $twin eq "NULL" } {
    continue
  }
  lappend candidates [list $inst $master [$twin getName]]
}
utl::report "Threshold candidates: [llength $candidates]"
utl::report [format "Before the swaps: worst setup slack %.1f ps, worst hold slack %.1f ps" \
               [worst_slack -max] [worst_slack -min]]

# Worst setup slack at SS of the paths through a cell
proc cell_slack { inst } {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Rounds, from the cells with most slack down
set swapped 0
foreach floor { 200 120 80 50 } {
  set round {}
  foreach entry $candidates {
    lassign $entry inst master twin
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { [cell_slack $inst] > $floor } {
      replace_cell [get_cells [$inst getName]] $twin
      lappend round $entry
    }
  }

  # Take back swaps on paths under the margin
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set back 0
    foreach entry $round {
      lassign $entry inst master twin
      if { [[$inst getMaster] getName] eq $twin && [cell_slack $inst] < $margin } {
        replace_cell [get_cells [$inst getName]] $master
        incr back
      }
    }
    if { $back == 0 } {
      break
    }
  }
  set kept_round 0
  foreach entry $round {
    lassign $entry inst master twin
    if { [[$inst getMaster] getName] eq $twin } {
      incr kept_round
    }
  }
  incr swapped $kept_round
  utl::report [format "Threshold round above %d ps: %d swapped, %d kept, worst setup slack %.1f ps" \
                 $floor [llength $round] $kept_round [worst_slack -max]]
}
utl::report [format "Cells swapped to RVT: %d; worst setup slack %.1f ps, worst hold slack %.1f ps" \
               $swapped [worst_slack -max] [worst_slack -min]]

# Slew limits
# Repair leaves the scan enable's tree, which the functional modes hold
# constant, and the swaps above can slow its drivers past the slew limit.
# The driver of each pin over its limit takes its SLVT twin, which has the
# same footprint and pins, so no wire changes.
proc slew_violators { report } {
  report_check_types -max_slew -violators > $report
  set pins {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if { [regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

# The layout's extraction read the slice's worst such pin 25 ps under the
# sign-off command's, so the limit is tightened to SLEW_ROUTE_LIMIT here.
set slew_report $::env(REPORTS_DIR)/5_2_slew.rpt
if { [info exists ::env(SLEW_ROUTE_LIMIT)] } {
  set_max_transition $::env(SLEW_ROUTE_LIMIT) [current_design]
}
# The timer carries no slew on a net held constant, so the scan enable is
# let free while the slews are read, and held again after.
set held_ports [get_ports -quiet scan_en]
foreach port $held_ports {
  unset_case_analysis $port
}
set faster {}
foreach name [slew_violators $slew_report] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" || [get_property $pin direction] ne "output" } {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  foreach driver $pin {
    set cell [get_property $driver instance]
    set master [get_property $cell ref_name]
    if { [regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] } {
      set twin [[ord::get_db] findMaster "${base}_ASAP7_75t_SL"]
      if { $twin ne "NULL" && [lsearch -exact $faster [get_full_name $cell]] < 0 } {
        replace_cell $cell [$twin getName]
        lappend faster [get_full_name $cell]
      }
    }
  }
}
set left [llength [slew_violators $slew_report]]
foreach port $held_ports {
  set_case_analysis 0 $port
}
utl::report "Slew drivers to SLVT: [llength $faster] ([join $faster]); pins still over their limit: $left"
