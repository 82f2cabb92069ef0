# ============================================================================
# eco_spares.tcl    a spare patch wired into the routed base
# ============================================================================

# No cell is added, removed, moved or resized: each cell of the patch is
# given to a free spare of its kind, and only the wires of nets whose pins
# change are drawn again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

global_route -start_incremental

proc eco_inst { block name } {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    set inst [$block findInst $name]
  }
  return $inst
}

proc eco_kind { master } {
  regsub {_ASAP7_75t_\w+$} $master {} kind
  if { $kind eq "DFFHQNx1" } {
    set kind SDFHx1
  }
  return $kind
}

proc eco_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# ----------------------------------------------------------------------------
# Free spares by kind
# ----------------------------------------------------------------------------
# A gate is free while its output is open, a flip-flop while its D is on a
# tie net.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    set driver [[$inst findITerm D] getNet]
    set open [expr { $driver ne "NULL" && [string match spare_*tie* [$driver getName]] }]
  } else {
    set open 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set open 0
      }
    }
  }
  if { $open } {
    dict lappend free [eco_kind $master] $inst
  }
}
dict for { kind insts } $free {
  utl::report [format "Free spares %-10s %d" $kind [llength $insts]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set cells    [dict create]
set roles    [dict create]
set connects {}
set removes  {}
set edits [open $::env(ECO_PATCH)]
foreach line [split [read $edits] \n] {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign $line verb name what net
  switch -- $verb {
    net {
      if { [$block findNet $name] eq "NULL" } {
        odb::dbNet_create $block $name
      }
    }
    cell {
      dict set cells $name $what
      dict set roles $name $net
    }
    connect {
      lappend connects [list $name $what $net]
    }
    remove {
      lappend removes $name
    }
    default {
      utl::error FLW 940 "Patch line not understood: $line"
    }
  }
}
close $edits

# Nets of each patch cell
set cell_nets [dict create]
foreach entry $connects {
  lassign $entry name pin net
  if { [dict exists $cells $name] } {
    dict lappend cell_nets $name $net
  }
}

# ----------------------------------------------------------------------------
# Spares for the patch cells
# ----------------------------------------------------------------------------
# Cells of the list update go first and take the list field's spares, a
# stronger or weaker one of the same kind where the field has run out;
# then the flip-flops, beside the list cells that read them; then the rest.
# A cell goes to the free spare of its kind nearest the mean of the placed
# pins that it will share nets with; cells that see only unplaced ones wait
# for a later pass.
set given [dict create]
set taken [dict create]
proc eco_target { name } {
  set xs {}
  set ys {}
  foreach net_name [dict get $::cell_nets $name] {
    set net [$::block findNet $net_name]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [llength [$net getITerms]] <= 40 } {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![string match spare_* [$inst getName]] } {
          lassign [eco_centre $inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    foreach other [dict keys $::given] {
      if { $other ne $name && $net_name in [dict get $::cell_nets $other] } {
        lassign [eco_centre [dict get $::given $other]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    return ""
  }
  list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
}

set order {}
foreach role {list flop other} {
  foreach name [lsort [dict keys $cells]] {
    if { [dict get $roles $name] eq $role } {
      lappend order $name
    }
  }
}
set pending $order
for { set pass 0 } { $pass < 12 && [llength $pending] > 0 } { incr pass } {
  set waiting {}
  foreach name $pending {
    set target [eco_target $name]
    if { $target eq "" } {
      lappend waiting $name
      continue
    }
    lassign $target x y
    set kind [eco_kind [dict get $cells $name]]
    regsub {x[0-9p]+$} $kind {} family
    set field [expr { [dict get $roles $name] eq "list" }]
    set best NULL
    set best_cost inf
    foreach { other insts } $free {
      regsub {x[0-9p]+$} $other {} other_family
      if { $other_family ne $family } {
        continue
      }
      foreach inst $insts {
        if { [dict exists $taken [$inst getName]] } {
          continue
        }
        lassign [eco_centre $inst] sx sy
        set cost [expr { abs($sx - $x) + abs($sy - $y) }]
        if { $field != [string match spare_lf_* [$inst getName]] } {
          set cost [expr { $cost + 1.0e9 }]
        }
        if { $other ne $kind } {
          set cost [expr { $cost + 5.0e6 }]
        }
        if { $cost < $best_cost } {
          set best $inst
          set best_cost $cost
        }
      }
    }
    if { $best eq "NULL" } {
      utl::error FLW 942 "Spares of kind $kind run out at $name"
    }
    dict set given $name $best
    dict set taken [$best getName] $name
    utl::report [format "Spare %s for %s (%s), %.1f um from its target" [$best getName] $name \
                   [dict get $roles $name] [expr { fmod($best_cost, 5.0e6) / $dbu }]]
  }
  set pending $waiting
}
if { [llength $pending] > 0 } {
  utl::error FLW 943 "[llength $pending] patch cells found no placed neighbour, such as [lindex $pending 0]"
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# A flip-flop keeps its QN net, which runs on in its scan chain, so the
# patch's net for QN is that net.
set touched [dict create]
set alias   [dict create]
foreach entry $connects {
  lassign $entry name pin net
  if { [dict exists $given $name] && $pin eq "QN" } {
    dict set alias $net [[[[dict get $given $name] findITerm QN] getNet] getName]
  }
}
set rewired 0
foreach entry $connects {
  lassign $entry name pin net
  if { [dict exists $given $name] && $pin eq "QN" } {
    continue
  }
  if { [dict exists $alias $net] } {
    set net [dict get $alias $net]
  }
  if { [dict exists $given $name] } {
    set inst [dict get $given $name]
  } else {
    set inst [eco_inst $block $name]
    if { $inst eq "NULL" } {
      utl::error FLW 944 "Patch names $name, which the base lacks"
    }
    incr rewired
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 945 "[$inst getName] has no pin $pin"
  }
  $inst setDoNotTouch 0
  if { [$iterm getNet] ne "NULL" } {
    dict set touched [[$iterm getNet] getName] 1
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect [$block findNet $net]
  dict set touched $net 1
}
utl::report "Patch: [dict size $given] spares used, $rewired base pins moved"

# Cells that the patch would remove stay in place, and so do their nets.
foreach name $removes {
  if { [eco_inst $block $name] eq "NULL" } {
    utl::error FLW 946 "Patch removes $name, which the base lacks"
  }
  utl::report "Left in place, its loads gone: $name"
}

# Spare map, for the record and for a later change
set map [open $::env(RESULTS_DIR)/spare_map.txt w]
puts $map "# Patch cell, spare, role"
dict for { name inst } $given {
  puts $map "$name [$inst getName] [dict get $roles $name]"
}
close $map

# Nets that lost every pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
set file [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# Routes
# The wires of every net whose pins changed go. The patched layout is kept
# with those nets open, for a route that holds every other wire.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "Nets to route again: [dict size $touched]"
write_def $::env(RESULTS_DIR)/6_0_patched.def

# With ECO_ROUTE held, the nets are routed apart, every other wire held
# as it stands (eco/held.mk); the router here would move neighbours too.
if { [info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "held" } {
  exit
}

global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
