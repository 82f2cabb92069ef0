# ============================================================================
# eco_tracker.tcl    revision B patched into the routed tracker
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

# Fillers out
# Their places are kept, so that those which no new cell needs come back
# under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                       [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
utl::report "Fillers out: [llength $fillers]"
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}

global_route -start_incremental

# Patch
# The database keeps the brackets of register names escaped, as the
# netlist reader stored them, so new registers are named the same way.
proc eco_inst { block name } {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    set inst [$block findInst $name]
  }
  return $inst
}

set touched [dict create]
set added   {}
set removed 0
set rewired 0
set edits [open $::env(ECO_PATCH)]
foreach edit [split [read $edits] \n] {
  lassign $edit verb name what net
  switch -- $verb {
    cell {
      set name [string map {[ \\[ ] \\]} $name]
      odb::dbInst_create $block [$db findMaster $what] $name
      lappend added $name
    }
    net {
      odb::dbNet_create $block $name
    }
    connect {
      set inst  [eco_inst $block $name]
      set iterm [$inst findITerm $what]
      if { [$iterm getNet] ne "NULL" } {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      if { [lsearch -exact $added [$inst getName]] < 0 } {
        incr rewired
      }
      $iterm connect [$block findNet $net]
      dict set touched $net 1
    }
    remove {
      set inst [eco_inst $block $name]
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
close $edits
utl::report "Patch: [llength $added] cells added, $rewired pins moved, $removed cells removed"

# Nets that lost all their pins
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Scan twins of the new flops
# Only the new flops are swapped here. The flow's own swap would also move
# the test enable of every clock gate to the scan_en port, undoing the
# base's scan_en buffers on the frozen gates.
source $::env(FLOW_SCRIPTS)/scan_twin.tcl
set clock_port  [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach name $added {
  set inst [$block findInst $name]
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin eq "NULL" } {
    continue
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if { [dict exists $nets Q] || ![dict exists $nets QN] || ![dict exists $nets D] } {
    utl::error FLW 902 "New flop $name needs D and QN, and no Q"
  }
  set flop_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $flop_name]
  [$flop findITerm D] connect [dict get $nets D]
  [$flop findITerm QN] connect [dict get $nets QN]
  [$flop findITerm SI] connect [dict get $nets QN]
  [$flop findITerm SE] connect $scan_enable
  lappend flops $name
  foreach iterm [$flop getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
utl::report "Scan flops swapped in: [llength $flops]"

# Threshold of the new cells
# The margin compare lies on the list-update loop, whose enable the base
# took straight from a register, so the new cells start in SLVT.
foreach name $added {
  set inst [$block findInst $name]
  regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast
  if { [$db findMaster $fast] ne "NULL" && ![string match "SDFH*" $fast] } {
    $inst swapMaster [$db findMaster $fast]
  }
}

# Start places
# A new cell starts at the mean of the placed pins it shares a net with;
# cells that see only new cells wait for a later pass.
proc eco_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set unplaced $added
for { set pass 0 } { $pass < 8 && [llength $unplaced] > 0 } { incr pass } {
  set waiting {}
  set found   {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      if { [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst || ![$neighbour isPlaced] } {
          continue
        }
        lassign [eco_centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } {
      lappend waiting $name
      continue
    }
    lappend found [list $inst [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
                     [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
  }
  foreach entry $found {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}

# Legal places
# Unchanged cells are locked, so that only the new ones move.
set held [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $added [$inst getName]] < 0 } {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {40 10}
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  utl::report [format "%s at %.3f %.3f" $name [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
}

# Leaves of the ungated tree
# Clock gates have trees of their own below them, and a new flop must never
# join one, so a leaf counts only if the clock port reaches it through
# buffers and inverters alone.
set ungated [dict create]
set front   [list $clock_port]
while { [llength $front] > 0 } {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || [lsearch -exact $flops [$inst getName]] >= 0 } {
        continue
      }
      if { [string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        dict set ungated [$net getName] 1
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set front $next
}
if { [dict size $ungated] == 0 } {
  utl::error FLW 901 "No leaf of the ungated clock tree found"
}
utl::report "Leaves of the ungated clock: [dict size $ungated]"

# Clock leaves
# Each new flop joins the ungated leaf net of the nearest register, as the
# memories did when the tree was built.
foreach name $flops {
  set flop [$block findInst $name]
  lassign [eco_centre $flop] x y
  set best     NULL
  set distance inf
  foreach inst [$block getInsts] {
    if { $inst eq $flop || ![string match "SDFH*" [[$inst getMaster] getName]] } {
      continue
    }
    if { [lsearch -exact $flops [$inst getName]] >= 0 } {
      continue
    }
    if { ![dict exists $ungated [[[$inst findITerm CLK] getNet] getName]] } {
      continue
    }
    lassign [eco_centre $inst] fx fy
    set d [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $d < $distance } {
      set distance $d
      set best     $inst
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  set clock [$flop findITerm CLK]
  if { [$clock getNet] ne "NULL" } {
    $clock disconnect
  }
  $clock connect $leaf
  dict set touched [$leaf getName] 1
  utl::report [format "%s on %s, %.1f um from %s" $name [$leaf getName] \
                 [expr { $distance / 1000.0 }] [$best getName]]
}

# Scan chains
set ::env(ECO_FLOPS) $flops
source $::env(ECO_SCRIPTS)/scan_join.tcl
foreach name $flops {
  foreach pin {SI QN SE} {
    dict set touched [[[[$block findInst $name] findITerm $pin] getNet] getName] 1
  }
}

global_connect

# Routes
# The wires of every net whose pins changed go, and the router wires them
# again from the updated guides.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::report "Nets to route again: $rerouted"

global_route -end_incremental
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

# Antennas
# Rerouted nets can break the ratios again, so repair and route up to
# three times.
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Setup on the extracted wires
# Only threshold swaps of equal footprint are allowed, so that no cell moves
# and no pin changes. The tree's cells are held as they are.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_repair.spef
read_spef $::env(RESULTS_DIR)/eco_repair.spef
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}
repair_timing -setup -sequence vt_swap -match_cell_footprint \
  -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_route {*}$route_args

# Drives on the list update
# The margin compare lies on the list update, whose cells are SLVT after
# the swaps. A cell of the worst list path takes a stronger cell of its
# kind where its row has room at its right, so that no cell moves. A change
# stays only if the path gains and neither the worst setup nor the worst
# hold slack of the level falls.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_repair.spef
read_spef $::env(RESULTS_DIR)/eco_repair.spef

set list_state [get_cells {u_list.list_* u_list.bin_power* u_list.bin_qualifies*}]
set list_next  [get_cells {u_list.list_* u_list.dec_*}]

proc eco_list_slack {} {
  set path [lindex [find_timing_paths -from $::list_state -to $::list_next -path_delay max] 0]
  list [get_property $path slack] $path
}

set drives [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { ![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_(ASAP7_75t_\w+)$} $name -> kind drive fast suffix] } {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set usable 0
      }
    }
    if { $usable } {
      dict lappend drives "$kind$fast $suffix" [list $drive $name]
    }
  }
}

# Cells by row, the memory in every row it covers
# A row that the memory cuts comes in two pieces of the same height.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict for {low pieces} $rows {
    if { $low < [$box yMax] && [lindex $pieces 0 2] > [$box yMin] } {
      dict set spans $low [$inst getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc eco_fits { rows spans inst } {
  set box [$inst getBBox]
  if { ![dict exists $rows [$box yMin]] } {
    return 0
  }
  set inside 0
  foreach piece [dict get $rows [$box yMin]] {
    lassign $piece left right
    if { [$box xMin] >= $left && [$box xMax] <= $right } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  dict for {name span} [dict get $spans [$box yMin]] {
    lassign $span low high
    if { $name ne [$inst getName] && $low < [$box xMax] && $high > [$box xMin] } {
      return 0
    }
  }
  return 1
}

set resized [dict create]
lassign [eco_list_slack] list_slack path
utl::report [format "List update before drives: %.1f ps" $list_slack]
global_route -start_incremental
for { set round 0 } { $round < 20 && $list_slack < $::env(ECO_SETUP_MARGIN) } { incr round } {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set best  {}
  set gain  0.5
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if { [$inst isFixed] || ![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_(ASAP7_75t_\w+)$} $master -> kind drive fast suffix]
         || [string match "SDF*" $master] || [string match "ICG*" $master]
         || ![dict exists $drives "$kind$fast $suffix"] } {
      continue
    }
    set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    foreach option [lsort -integer -index 0 [dict get $drives "$kind$fast $suffix"]] {
      lassign $option stronger name
      if { $stronger <= $drive } {
        continue
      }
      replace_cell $cell $name
      set box [$inst getBBox]
      if { [list [$box xMin] [$box yMin]] eq $corner && [eco_fits $rows $spans $inst] } {
        set trial [lindex [eco_list_slack] 0]
        if { $trial - $list_slack > $gain && [worst_slack -max] >= $setup
             && [worst_slack -min] >= $hold } {
          set gain [expr { $trial - $list_slack }]
          set best [list $cell $inst $name]
        }
      }
      replace_cell $cell $master
    }
  }
  if { $best eq {} } {
    break
  }
  lassign $best cell inst name
  utl::report [format "Drive: %s %s to %s, %+.1f ps" [$inst getName] [[$inst getMaster] getName] $name $gain]
  if { ![dict exists $resized [$inst getName]] } {
    dict set resized [$inst getName] [[$inst getMaster] getName]
  }
  replace_cell $cell $name
  set box [$inst getBBox]
  dict set spans [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lassign [eco_list_slack] list_slack path
}
global_route -end_incremental
utl::report [format "List update after drives: %.1f ps, %d cells resized" $list_slack [dict size $resized]]
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fillers back
# A filler returns where no new or widened cell stands, hold cells of the
# repair included; the gaps left are filled anew.
set taken [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $base_cells [$inst getName]] || [dict exists $resized [$inst getName]] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  if { ![dict exists $base_cells [$inst getName]] } {
    incr new_cells
  }
}
utl::report "Cells new to the layout: $new_cells"
set returned 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set clear 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if { $x < $high && $x + $width > $low } {
        set clear 0
        break
      }
    }
  }
  if { $clear } {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr returned
  }
}
utl::report "Fillers back: $returned of [llength $fillers]"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
