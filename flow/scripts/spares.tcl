# ============================================================================
# spares.tcl    spare cell clusters and the list field
# ============================================================================

# Spares are made after global placement, at legal sites, as fixed cells.
# Gate inputs sit on their cluster's TIELO net and outputs stay open; gates
# and ties are dont_touch. Flip-flops hang on the ungated clock port, so
# that the tree takes them as sinks, and keep dont_touch off until the tree
# is built (cts_post.tcl and cts_top.tcl set it). The scan stitch that
# follows takes them into the chains.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source $::env(FLOW_SCRIPTS)/spare_mix.tcl

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Rows by their lower edge, with the spans that fixed cells and hard
# blockages take. Placed logic is not legal yet and moves off the spares at
# detailed placement.
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set ::spare_taken [dict create]
proc spare_take { x0 y0 x1 y1 } {
  dict for { low pieces } $::spare_rows {
    set height [[lindex $pieces 0 3] getHeight]
    if { $low < $y1 && $low + $height > $y0 } {
      dict lappend ::spare_taken $low [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# First free span of a width at or right of x in one row, inside a box
proc spare_slot { low x width box } {
  lassign $box bx0 by0 bx1 by1
  foreach piece [dict get $::spare_rows $low] {
    lassign $piece rx0 rx1 orient site
    set step [$site getWidth]
    set left  [expr { max($rx0, $bx0) }]
    set right [expr { min($rx1, $bx1) }]
    set start [expr { $rx0 + int(ceil(double(max($x, $left) - $rx0) / $step)) * $step }]
    while { $start + $width <= $right } {
      set clash ""
      if { [dict exists $::spare_taken $low] } {
        foreach span [dict get $::spare_taken $low] {
          lassign $span s0 s1
          if { $s0 < $start + $width && $s1 > $start } {
            set clash $s1
            break
          }
        }
      }
      if { $clash eq "" } {
        return [list $start $orient]
      }
      set start [expr { $rx0 + int(ceil(double($clash - $rx0) / $step)) * $step }]
    }
  }
  return ""
}

# Cells of one group side by side in the rows nearest a centre, no wider
# than a window; further rows are tried above and below in turn.
proc spare_place { insts cx cy box window } {
  set inside {}
  foreach low [lsort -integer [dict keys $::spare_rows]] {
    set height [[lindex [dict get $::spare_rows $low] 0 3] getHeight]
    if { $low >= [lindex $box 1] && $low + $height <= [lindex $box 3] } {
      lappend inside [list [expr { abs($low + $height / 2 - $cy) }] $low]
    }
  }
  set order [lmap entry [lsort -integer -index 0 $inside] { lindex $entry 1 }]
  set pending $insts
  foreach low $order {
    if { [llength $pending] == 0 } {
      break
    }
    set x [expr { $cx - $window / 2 }]
    set left {}
    foreach inst $pending {
      set width [[$inst getMaster] getWidth]
      set slot [spare_slot $low $x $width $box]
      if { $slot eq "" || [lindex $slot 0] + $width > $cx + $window / 2 } {
        lappend left $inst
        continue
      }
      lassign $slot start orient
      $inst setOrient $orient
      $inst setLocation $start $low
      $inst setPlacementStatus FIRM
      dict lappend ::spare_taken $low [list $start [expr { $start + $width }]]
      set x [expr { $start + $width }]
    }
    set pending $left
  }
  if { [llength $pending] > 0 } {
    utl::error FLW 931 "[llength $pending] spare cells found no site near [expr { $cx / 1000.0 }] [expr { $cy / 1000.0 }]"
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set ::spare_clock [[$block findBTerm clk] getNet]
set ::spare_scan  [[$block findBTerm scan_en] getNet]

proc spare_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 933 "Spare [$inst getName] has no output"
}

proc spare_connect { insts low_net } {
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] } {
      continue
    }
    if { [string match SDFH* $master] } {
      [$inst findITerm D] connect $low_net
      [$inst findITerm CLK] connect $::spare_clock
      [$inst findITerm SE] connect $::spare_scan
      [$inst findITerm QN] connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low_net
      }
    }
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Generic clusters
# ----------------------------------------------------------------------------
# The count follows the level's logic cells at this stage: SPARE_SHARE
# percent of them, in clusters of the mix above.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$inst isFixed] && ![string match TAPCELL* [$master getName]] } {
    incr logic_cells
  }
}
set per_cluster [expr { [llength $::spare_mix] / 2 }]
set clusters [expr { max(1, int(round($logic_cells * $::env(SPARE_SHARE) / 100.0 / $per_cluster))) }]

# Areas: the top's fences, else the core
set areas {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}
if { [llength $areas] == 0 } {
  set core [$block getCoreArea]
  lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] NULL]
}
set total 0.0
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set total [expr { $total + double($x1 - $x0) * ($y1 - $y0) }]
}

# Each area gets its share of the clusters on an even grid whose cells are
# about as wide as tall.
set number 0
set window [expr { 6 * $dbu }]
foreach area $areas {
  lassign $area x0 y0 x1 y1 group
  set share [expr { max(1, int(round($clusters * double($x1 - $x0) * ($y1 - $y0) / $total))) }]
  set columns [expr { max(1, int(round(sqrt($share * double($x1 - $x0) / ($y1 - $y0))))) }]
  set lines   [expr { int(ceil(double($share) / $columns)) }]
  set box [list $x0 $y0 $x1 $y1]
  for { set index 0 } { $index < $share } { incr index } {
    set column [expr { $index % $columns }]
    set line   [expr { $index / $columns }]
    set in_line [expr { min($columns, $share - $line * $columns) }]
    set cx [expr { $x0 + int(($column + 0.5) * ($x1 - $x0) / $in_line) }]
    set cy [expr { $y0 + int(($line + 0.5) * ($y1 - $y0) / $lines) }]
    set insts {}
    set tielo NULL
    foreach { label kind } $::spare_mix {
      set inst [odb::dbInst_create $block [spare_master $kind R] spare_g${number}_$label]
      lappend insts $inst
      if { $label eq "tielo" } {
        set tielo $inst
      }
      if { $group ne "NULL" } {
        $group addInst $inst
      }
    }
    foreach tie $insts {
      if { [string match TIE* [[$tie getMaster] getName]] } {
        [spare_output $tie] connect [odb::dbNet_create $block [$tie getName]_net]
        $tie setDoNotTouch 1
      }
    }
    set low_net [[spare_output $tielo] getNet]
    spare_connect $insts $low_net
    $low_net setDoNotTouch 1
    spare_place $insts $cx $cy $box $window
    incr number
  }
}
utl::report [format "Spare clusters: %d of %d cells, for %d logic cells" $number $per_cluster $logic_cells]

# ----------------------------------------------------------------------------
# List field of the tracker
# ----------------------------------------------------------------------------
# SPARE_LIST_FIELD gives kind:count pairs, placed as one block about the
# list update cone, with a TIELO for each 16 cells.
if { [info exists ::env(SPARE_LIST_FIELD)] && $::env(SPARE_LIST_FIELD) ne "" } {
  source $::env(FLOW_SCRIPTS)/list_cone.tcl
  set sx 0.0
  set sy 0.0
  set cone [list_cone_cells]
  foreach inst $cone {
    set box [$inst getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  if { [llength $cone] == 0 } {
    utl::error FLW 932 "No list update cone for the list field"
  }
  set cx [expr { int($sx / [llength $cone]) }]
  set cy [expr { int($sy / [llength $cone]) }]
  set insts {}
  set area 0
  foreach entry $::env(SPARE_LIST_FIELD) {
    lassign [split $entry :] kind count
    for { set index 0 } { $index < $count } { incr index } {
      set master [spare_master $kind SL]
      lappend insts [odb::dbInst_create $block $master spare_lf_[string tolower $kind]_$index]
      set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    }
  }
  set ties {}
  for { set index 0 } { $index < ([llength $insts] + 15) / 16 } { incr index } {
    set tie [odb::dbInst_create $block [spare_master TIELOx1 R] spare_lf_tielo_$index]
    set net [odb::dbNet_create $block spare_lf_tielo_${index}_net]
    [$tie findITerm L] connect $net
    lappend ties $tie
    spare_connect [lrange $insts [expr { $index * 16 }] [expr { $index * 16 + 15 }]] $net
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }

  # Ties go among their cells, so the field is laid out in groups of 16.
  set core [$block getCoreArea]
  set box  [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set side [expr { int(sqrt(double($area) * 1.6)) }]
  set field {}
  foreach tie $ties index [lsearch -all [lrepeat [llength $ties] x] x] {
    lappend field $tie {*}[lrange $insts [expr { $index * 16 }] [expr { $index * 16 + 15 }]]
  }
  spare_place $field $cx $cy $box $side
  utl::report [format "List field: %d cells, %.1f um2, about %.1f %.1f um" [llength $field] \
                 [expr { double($area) / $dbu / $dbu }] [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }]]
}
