# ============================================================================
# clock_trunk_top.tcl    top clock trunk and branches, placed by plan
# ============================================================================

source $::env(FLOW_SCRIPTS)/cts_pre.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::trunk_cell  BUFx16f_ASAP7_75t_R
set ::branch_cell BUFx12f_ASAP7_75t_R

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc port_centre { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# A buffer before the given pins, and the fence that holds its place
proc branch { pins location name { cell "" } } {
  if { $cell eq "" } {
    set cell $::branch_cell
  }
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
              -buffer_name $name -net_name $name]
  set odb_inst [[ord::get_db_block] findInst [get_name $inst]]
  lassign $location x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      if { $x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] &&
           $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax] } {
        [lindex [$region getGroups] 0] addInst $odb_inst
      }
    }
  }
  lappend ::clock_branches [list $name [get_name $inst] [$odb_inst getFirstOutput]]
  return [get_name $inst]
}

# A clock gate counts by the first register that it clocks, since
# synthesis names it by number only.
proc clock_name { inst } {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    return [$inst getName]
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    return [$inst getName]
  }
  set names {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend names [[$iterm getInst] getName]
    }
  }
  return [lindex [lsort $names] 0]
}

proc group_pins { patterns clock } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    set name [clock_name $inst]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set iterm [$inst findITerm CLK]
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $clock } {
          lappend pins [get_pins [$inst getName]/CLK]
        }
        break
      }
    }
  }
  return $pins
}

proc centroid { pins } {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_centre [[ord::get_db_block] findITerm [get_full_name $pin]]] px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  return [list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Trunk buffers stand in the channels above the clock port, the branch
# point in the lane between tracker and top logic at the middle row's
# centre.
proc box_of { object } {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            { expr { $value / double($dbu) } }]
}

set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    srs_slice   { lappend slices [box_of $inst] }
    srs_tracker { set tracker [box_of $inst] }
  }
}
set slices [lsort -real -index 1 $slices]
lassign $tracker tracker_x0 middle_y0 tracker_x1 middle_y1
set rows [lsort -real -index 1 [concat $slices [list $tracker]]]
set channels {}
for { set i 1 } { $i < [llength $rows] } { incr i } {
  lappend channels [expr { ([lindex $rows [expr { $i - 1 }] 3] + [lindex $rows $i 1]) / 2.0 }]
}
lassign $channels channel_01 channel_1m channel_m2
set middle_y [expr { ($middle_y0 + $middle_y1) / 2.0 }]
foreach region [$block getRegions] {
  if { [$region getName] eq "top_logic" } {
    set logic_x0 [expr { [[lindex [$region getBoundaries] 0] xMin] / double($dbu) }]
  }
}
set lane_x  [expr { ($tracker_x1 + $logic_x0) / 2.0 }]
lassign [port_centre clk] clock_x clock_y
set strip_y [expr { [lindex $slices 0 1] / 2.0 }]

proc nearest { value candidates } {
  return [lindex [lsort -real -command [list apply {{value a b} {
    expr { abs($a - $value) < abs($b - $value) ? -1 : 1 }
  }} $value] $candidates] 0]
}

set ::clock_branches {}

# ----------------------------------------------------------------------------
# Top register groups on clk
# ----------------------------------------------------------------------------
set groups [dict create \
  ingest   {u_ingest.*} \
  query    {u_query.*} \
  datapath {u_gather.* u_out_buffer.*} \
  control  {u_reg_bank.* u_core_reset.*}]

# A group's clock gates get a branch of their own, beside that of its
# ungated registers. The tree builder does not balance what lies behind a
# gate against the rest, so the gated registers would come about the gate
# and its leaf tree late; the delay buffers of cts_top.tcl then even out
# the two branches as any others.
proc gate_pins { pins } {
  set gates {}
  foreach pin $pins {
    if { [string match ICG* [get_property [get_property $pin instance] ref_name]] } {
      lappend gates $pin
    }
  }
  return $gates
}

proc register_pins { pins } {
  set registers {}
  foreach pin $pins {
    if { ![string match ICG* [get_property [get_property $pin instance] ref_name]] } {
      lappend registers $pin
    }
  }
  return $registers
}

proc group_branches { name pins } {
  set roots {}
  foreach { suffix part } [list "" [register_pins $pins] _gated [gate_pins $pins]] {
    if { [llength $part] == 0 } {
      continue
    }
    set inst [branch $part [centroid $part] $name$suffix]
    lappend roots $inst
    lappend ::group_nets [[[[ord::get_db_block] findInst $inst] getFirstOutput] getNet]
  }
  return $roots
}

set ::group_nets {}
set group_root [dict create]
dict for { name patterns } $groups {
  set pins [group_pins $patterns clk]
  dict set group_root $name [group_branches clk_$name $pins]
  utl::report [format "clk group %s: %d registers, %d clock gates" $name \
                 [llength [register_pins $pins]] [llength [gate_pins $pins]]]
}

# Spare flip-flops
# They match no group above and lie in both fences, so each fence's spares
# get a branch of their own, balanced with the others by cts_top.tcl. One
# branch over both fences had 62 ps of skew inside it.
set fences [dict create]
foreach pin [group_pins {spare_*} clk] {
  set inst  [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  set fence [expr { [$inst getGroup] eq "NULL" ? "core" : [[$inst getGroup] getName] }]
  dict lappend fences $fence $pin
}
dict for { fence pins } $fences {
  group_branches clk_spare_$fence $pins
  utl::report [format "clk spare flip-flops in %s: %d" $fence [llength $pins]]
}

set left [group_pins * clk]
if { [llength $left] > 0 } {
  utl::error FLW 910 "[llength $left] registers on clk belong to no group"
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each clock pin gets a buffer in the channel beside it.
set partition_root [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    lassign [pin_centre $iterm] x y
    set name [$inst getName]
    if { $name eq "u_tracker" } {
      set location [list $lane_x $y]
    } else {
      set location [list $x [nearest $y $channels]]
    }
    dict set partition_root $name [branch [list [get_pins $name/clk]] $location clk_$name]
  }
}

# ----------------------------------------------------------------------------
# Launch buffers in the lane
# ----------------------------------------------------------------------------
# Each long branch starts from a buffer of its own beside the branch point.
# Driven as one star from the branch point, the wire to the south slices
# came out 29 ps slower at FF after global routing than the tree had been
# balanced for.
set south [lmap name {u_slice0 u_slice1} { get_pins [dict get $partition_root $name]/A }]
set north [lmap name {u_slice2 u_slice3} { get_pins [dict get $partition_root $name]/A }]
set east  [lmap inst [concat {*}[lmap name {query datapath control} { dict get $group_root $name }]] \
             { get_pins $inst/A }]
set west  [lmap inst [dict get $group_root ingest] { get_pins $inst/A }]
branch $south [list $lane_x [expr { $middle_y0 + 2.0 }]] clk_south $::trunk_cell
branch $north [list $lane_x [expr { $middle_y1 - 2.0 }]] clk_north $::trunk_cell
branch $east  [list $lane_x [expr { $middle_y + 2.0 }]] clk_east $::trunk_cell
branch $west  [list $lane_x [expr { $middle_y - 2.0 }]] clk_west $::trunk_cell

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The branch point drives everything left on clk; the chain back to the
# port runs straight south over slice 1 and slice 0 on M7.
set loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set middle [branch $loads [list $lane_x $middle_y] clk_middle $::trunk_cell]
set upper  [branch [list [get_pins $middle/A]] [list $clock_x $channel_1m] clk_trunk $::trunk_cell]
set lower  [branch [list [get_pins $upper/A]] [list $clock_x $channel_01] clk_trunk $::trunk_cell]
branch [list [get_pins $lower/A]] [list $clock_x $strip_y] clk_root $::trunk_cell

# ----------------------------------------------------------------------------
# Register slave on axil_clk
# ----------------------------------------------------------------------------
lassign [port_centre axil_clk] axil_x axil_y
set pins [group_pins {u_axil_slave.* u_axil_reset.*} axil_clk]
set slave [group_branches axil_slave $pins]
set left [group_pins * axil_clk]
if { [llength $left] > 0 } {
  utl::error FLW 911 "[llength $left] registers on axil_clk belong to no group"
}
set upper [branch [lmap inst $slave { get_pins $inst/A }] [list [expr { $axil_x + 1.0 }] $channel_1m] \
             axil_trunk $::branch_cell]
set lower [branch [list [get_pins $upper/A]] [list [expr { $axil_x + 1.0 }] $channel_01] axil_trunk $::branch_cell]
branch [list [get_pins $lower/A]] [list [expr { $axil_x + 1.0 }] $strip_y] axil_root $::branch_cell

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# The tree builder works below the group nets and the clock gates' outputs
# only, and leaves the trunk and the partition branches as placed here. A
# gate's output gets no tree unless it is named.
set gated_nets 0
foreach inst [$block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net ne "NULL" } {
      lappend ::group_nets $net
      incr gated_nets
    }
  }
}
utl::report "Clock gates with a leaf tree of their own: $gated_nets"
foreach net [concat $::group_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm axil_clk] getNet]]] {
  $net setSigType CLOCK
}
foreach item $::clock_branches {
  [[lindex $item 2] getNet] setSigType CLOCK
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [lmap net $::group_nets { $net getName }]]]
utl::report "Clock trunk: [llength $::clock_branches] buffers; leaf trees on [llength $::group_nets] nets"
