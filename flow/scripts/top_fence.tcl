# ============================================================================
# top_fence.tcl    top's own cells fenced into the middle row
# ============================================================================

source $::env(FLOW_SCRIPTS)/top_plan.tcl

set plan  [top_plan]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Fence of one or more boxes in um
proc top_fence { block name boxes } {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr { round($value * $dbu) } }]
  }
  return [odb::dbGroup_create $region $name]
}

# Ingest cells
# The ingest registers take the four streams' control inputs, whose ports
# lie along the west edge. With them go the gates that feed only them.
set ingest [dict create]
foreach inst [$block getInsts] {
  if { [string match "u_ingest.*" [$inst getName]] } {
    dict set ingest [$inst getName] $inst
  }
}

# Clock gates go with the registers that they clock, since synthesis names
# them by number only.
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set only 1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![dict exists $ingest [[$iterm getInst] getName]] } {
      set only 0
    }
  }
  if { $only } {
    dict set ingest [$inst getName] $inst
  }
}
set grown 1
while { $grown } {
  set grown 0
  foreach inst [dict values $ingest] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set driver NULL
      set only   1
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { [$other isOutputSignal] } {
          set driver $cell
        } elseif { ![dict exists $ingest [$cell getName]] } {
          set only 0
        }
      }
      if { $driver eq "NULL" || !$only || [dict exists $ingest [$driver getName]] } {
        continue
      }
      set master [$driver getMaster]
      if { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] } {
        continue
      }
      # The driver joins only if none of its outputs leaves the ingest.
      set joins 1
      foreach output [$driver getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          foreach load [[$output getNet] getITerms] {
            if { [$load isInputSignal] && ![dict exists $ingest [[$load getInst] getName]] } {
              set joins 0
            }
          }
          if { [llength [[$output getNet] getBTerms]] > 0 } {
            set joins 0
          }
        }
      }
      if { $joins } {
        dict set ingest [$driver getName] $driver
        set grown 1
      }
    }
  }
}

# The fences span the middle row as the tracker stands, on the placer's grid.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "srs_tracker" } {
    set row_y0 [expr { [[$inst getBBox] yMin] / double($dbu) }]
    set row_y1 [expr { [[$inst getBBox] yMax] / double($dbu) }]
  }
}
proc middle_row { box y0 y1 } {
  lassign $box x0 - x1 -
  return [list $x0 $y0 $x1 $y1]
}

# Ingest fence west of the tracker
# It reaches into the west ends of the channels on either side, up to the
# slices' halo: the strip beside the tracker alone holds the ingest at
# about 90%, too full for detailed placement.
set box   [middle_row [dict get $plan ingest] $row_y0 $row_y1]
lassign $box x0 y0 x1 y1
set reach [expr { $::env(TOP_CHANNEL) - [lindex $::env(MACRO_PLACE_HALO) 1] }]
set boxes [list [list $x0 [expr { $y0 - $reach }] $x1 $y0] $box [list $x0 $y1 $x1 [expr { $y1 + $reach }]]]
set group [top_fence $block top_ingest $boxes]
set area  0
foreach inst [dict values $ingest] {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
utl::report [format "Ingest fence %.1f %.1f %.1f %.1f um holds %d cells, %.1f um2, %.0f%%" \
               $x0 [expr { $y0 - $reach }] $x1 [expr { $y1 + $reach }] [dict size $ingest] $area \
               [expr { 100 * $area / (($x1 - $x0) * ($y1 - $y0 + 2 * $reach)) }]]

# Fence east of the tracker
# It holds every other cell of the netlist. Port buffers and the repeaters
# of buses between partitions join no group, so the fences keep them out, in
# the strips and channels; repair buffers on the top's own nets join it.
set box   [middle_row [dict get $plan logic] $row_y0 $row_y1]
set group [top_fence $block top_logic [list $box]]
set fenced 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![$inst isFixed] && ![dict exists $ingest [$inst getName]] } {
    $group addInst $inst
    incr fenced
  }
}
utl::report [format "Top logic fence %.1f %.1f %.1f %.1f um holds %d cells" {*}$box $fenced]

# East strip beside the slices
# Repeaters of the slices' result buses would gather here, and their wires
# would then run along the strip in place of M7 over the slices. The
# blockage is soft, since the rows' fixed end cells lie under it.
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
set strip_x0 [expr { $die_x1 - [dict get $plan strip] }]
foreach place [dict get $plan slices] {
  lassign $place x y orientation
  set y1 [expr { $y + [dict get $plan slice_height] }]
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list $strip_x0 $y $die_x1 $y1] \
                                                    { expr { round($value * $dbu) } }]]
  $blockage setSoft
}
