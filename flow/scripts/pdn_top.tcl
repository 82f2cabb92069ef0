# ============================================================================
# pdn_top.tcl    top grid, M8/M9 mesh down to the partitions' M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Mesh and the top's own cells
# ----------------------------------------------------------------------------
# M5 and M6 stop at the partitions, whose abstracts block M1 to M6; they
# carry the channels, the strips and the middle row's east part. M7 stays
# free for the buses that cross the slices.
#
# M9 carries a pair every 3 um, so that each partition's M6 rails meet a
# stack of their own rail every 3 um. The drop is set by the stacks into
# the partitions and the M6 between them: pairs every 20, 5 and 3 um read
# 3.1%, 2.5% and 1.9%. The deck wants 1.0 um between long M9 edges, which
# bounds the width at this pitch. The offset keeps every strap at least
# 0.18 um clear of a partition's edge, since a strap across one takes the
# vias of both grids and breaks their cut spacing.
#
# M8 straps are 0.48 um wide and sit in the gaps between M6 pairs: from
# 0.5 um up, M8 needs 0.5 um or more of spacing to the M8 pads of the
# M6-to-M9 stacks, and a wider strap cost up to a third of the stacks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.48  -spacing 2.22  -pitch 5.4  -offset 1.92
add_pdn_stripe -grid core -layer M9 -width 0.5   -spacing 1.0   -pitch 3.0  -offset 1.39
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Stacks from M5 to M8 in the strips and channels
# The west strip holds the ingest fence, and the M9 pattern leaves it only a
# channel repair's sliver of VDD: 2.2% of drop there. Each M5 strap now
# meets every M8 pair, which reaches the nearest M9 strap.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}

# Stacks from M6 to M9 pass M7 and M8
# Under a 1.6 um M9 strap the V6 cuts are 0.288 um bars, which pdngen sets
# 0.034 um apart against the deck's 0.045; a pitch of 0.34 across them
# leaves 0.052. Two columns keep the M7 pad 0.628 um wide, under the
# 0.64 um that M7 allows across its direction.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2

# ----------------------------------------------------------------------------
# Keep-outs at the partitions' M5 pins
# ----------------------------------------------------------------------------
# The partitions' signal pins on their top and bottom edges are M5, the
# layer of the channel straps. A strap that ends at a partition's edge
# within reach of such a pin leaves the top's wire into it no room: the
# tracker's pp_in0[15] lay 0.05 um beside a VDD strap that ended 0.2 um
# short of the edge, and the router could not keep the M5 spacing there.
# An M5 obstruction of PDN_PIN_KEEPOUT um outside each such pin, and
# PDN_PIN_KEEPOUT_SIDE um to either side of it, stops the straps short of
# it; supply_pins_top.tcl removes the obstructions once the grid stands.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set m5     [[ord::get_db_tech] findLayer M5]
set depth  [expr { round($::env(PDN_PIN_KEEPOUT) * $dbu) }]
set side   [expr { round($::env(PDN_PIN_KEEPOUT_SIDE) * $dbu) }]
set ::pdn_pin_keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set edge [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    # Pins on the horizontal edges are M5, those on the vertical edges M4.
    set pin [$iterm getBBox]
    if { [$pin yMin] == [$edge yMin] } {
      set y0 [expr { [$edge yMin] - $depth }]
      set y1 [$edge yMin]
    } elseif { [$pin yMax] == [$edge yMax] } {
      set y0 [$edge yMax]
      set y1 [expr { [$edge yMax] + $depth }]
    } else {
      continue
    }
    lappend ::pdn_pin_keepouts [odb::dbObstruction_create $block $m5 \
      [expr { [$pin xMin] - $side }] $y0 [expr { [$pin xMax] + $side }] $y1]
  }
}
utl::report [format "M5 keep-outs at %d partition pins, %.2f um deep" \
               [llength $::pdn_pin_keepouts] $::env(PDN_PIN_KEEPOUT)]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Their supply pins are M6 straps, reached from M9 by the same stacks. Each
# partition gets M8 pairs of its own in the gaps between its M6 pairs, which
# follow its orientation.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }

  set rails {}
  foreach pin {VDD VSS} {
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq "M6" } {
          lappend rails [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
        }
      }
    }
  }
  set rails [lsort -real $rails]
  set height [expr { [$master getHeight] / double($dbu) }]
  if { [$inst getOrient] eq "MX" } {
    set rails [lsort -real [lmap rail $rails { expr { $height - $rail } }]]
  }

  # A pair of 0.48 um straps 2.22 um apart, centred in each gap
  set pitch [expr { [lindex $rails 2] - [lindex $rails 0] }]
  set gap   [expr { ([lindex $rails 1] + [lindex $rails 2]) / 2 }]
  set name  [$inst getName]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [list "^${name}$"] \
    -halo {0 0 0 0}
  add_pdn_stripe -grid $name -layer M8 -width 0.48 -spacing 2.22 -pitch $pitch \
    -offset [expr { $gap - 1.59 }]
  add_pdn_connect -grid $name -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch {0.114 0.114}
}
