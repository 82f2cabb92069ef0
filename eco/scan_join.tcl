# ============================================================================
# scan_join.tcl    added scan flops into the standing chains
# ============================================================================

# Each flop in ECO_FLOPS whose SI still reads its own QN goes into the chain
# right behind the nearest chained flop. The rest of the chain keeps its
# order, so only two scan nets change for each added flop.
set block [ord::get_db_block]

proc scan_centre { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

# Scan successor of a flop: the flop or port buffer whose scan input is its QN
proc scan_next { flop } {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" && $inst ne $flop } {
      return $iterm
    }
    if { [string match "scan_out_*_buffer" [$inst getName]] && [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

foreach name $::env(ECO_FLOPS) {
  set flop [$block findInst $name]
  set si   [$flop findITerm SI]
  if { [$si getNet] ne [[$flop findITerm QN] getNet] } {
    continue
  }
  lassign [scan_centre [$flop findITerm CLK]] x y

  # Nearest chained flop on the same clock leaf, or on any leaf if none
  set best     NULL
  set distance inf
  foreach inst [$block getInsts] {
    if { $inst eq $flop || ![string match "SDFH*" [[$inst getMaster] getName]] } {
      continue
    }
    if { [lsearch -exact $::env(ECO_FLOPS) [$inst getName]] >= 0 } {
      continue
    }
    set next [scan_next $inst]
    if { $next eq "NULL" || ![string match "SDFH*" [[[$next getInst] getMaster] getName]] } {
      continue
    }
    lassign [scan_centre [$inst findITerm CLK]] fx fy
    set d [expr { abs($fx - $x) + abs($fy - $y) }]
    if { [[$inst findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet] } {
      set d [expr { $d + 1e9 }]
    }
    if { $d < $distance } {
      set best     $inst
      set distance $d
    }
  }

  # The flop takes its scan enable from the same buffer as its neighbour,
  # not from the port that the swap gave it.
  set next [scan_next $best]
  $si disconnect
  $si connect [[$best findITerm QN] getNet]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  utl::report "Scan chain: $name between [$best getName] and [[$next getInst] getName]"
}

# Flop whose scan input a net reaches, directly or through the buffers and
# inverter pairs that repair put in, with the inversions on the way
proc scan_reader { net } {
  set front [list [list $net 0]]
  for { set depth 0 } { $depth < 8 && [llength $front] > 0 } { incr depth } {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          return [list $inst $inversions]
        }
        if { ![$iterm isInputSignal] || [string match "scan_out_*" [$inst getName]] } {
          continue
        }
        if { [regexp {^(BUF|HB)} $master] } {
          lappend next [list [[$inst findITerm Y] getNet] $inversions]
        } elseif { [regexp {^INV} $master] } {
          lappend next [list [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
        }
      }
    }
    set front $next
  }
  return [list NULL 0]
}

# Chains as they now stand, in the flow's report format
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of $::env(DESIGN_NAME), flop order from scan_in to scan_out."
puts $report "# SDFH has QN only: each flop passes its inverse to the next one. A flop's"
puts $report "# inversion is the count of inversions, modulo 2, between scan_in and its"
puts $report "# state; scan_out is the QN of the last flop."
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  foreach chain [split $chains ,] {
    set net [[$block findInst scan_in_${chain}_buffer] findITerm Y]
    set net [$net getNet]
    set order {}
    set inversions 0
    while { 1 } {
      lassign [scan_reader $net] flop passed
      if { $flop eq "NULL" } {
        break
      }
      set inversions [expr { $inversions + $passed }]
      lappend order [list [$flop getName] [expr { $inversions % 2 }]]
      incr inversions
      set net [[$flop findITerm QN] getNet]
    }
    lassign [scan_reader $net] end passed
    puts $report [format "chain %d clock %s flops %d scan_out_inverted %d" \
                    $chain $clock [llength $order] [expr { ($inversions + $passed) % 2 }]]
    set position 0
    foreach entry $order {
      puts $report [format "  %d %s %d" $position {*}$entry]
      incr position
    }
    utl::report "Scan chain $chain on $clock: [llength $order] flops"
  }
}
close $report
