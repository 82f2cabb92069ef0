# ============================================================================
# scan_stitch.tcl    scan chains stitched by placement
# ============================================================================

# SCAN_CHAINS lists each clock with its chains, as clk:0,1. Seen from the
# chains' ports, the flops of a clock are cut by angle into the chains, and
# each chain's share into an even count of thin sectors, which it runs out
# along and back in turn: a chain starts and ends beside its ports, whose
# budgets are short. The script starts from whatever chains stand, so it
# runs again on a changed netlist.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set pass_flops  200
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set no_end      {*u_sync.stage1*}

# Clock port behind a clock pin, through buffers of a tree
proc scan_clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        # a clock gate is passed by its clock pin, not its enables
        set gate [[$iterm getInst] findITerm CLK]
        if { [string match "ICG*" [[[$iterm getInst] getMaster] getName]] && [$gate getNet] ne "NULL" } {
          set next [$gate getNet]
          break
        }
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            set next [$input getNet]
            break
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}

# Unloaded scan nets
# A net left without loads loses its net, and a buffer or tie cell that
# drove it goes too, back to the first driver that has other loads.
proc scan_prune { block net } {
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set next NULL
    if { $driver ne "NULL" } {
      set master [[$driver getMaster] getName]
      if { ![regexp {^(BUF|HB|TIE)} $master] } {
        return
      }
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Port buffer beside its port
proc scan_port_buffer { block master name bterm input } {
  set dbu [$block getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  return $output
}

# Scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    dict lappend domains [scan_clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}

# Centre of a port or a pin
proc scan_centre { object } {
  set box [$object getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

# Place that orders a flop: the centre of its clock gate's flops, or its
# own clock pin. Flops behind one gate then follow each other, since a step
# between two gates' leaf trees carries their skew into a short shift path
# and takes hold buffers.
proc scan_places { flops } {
  set groups [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match "ICG*" [[[$iterm getInst] getMaster] getName]] } {
        set gated 1
      }
    }
    if { $gated } {
      dict lappend groups [$net getName] $flop
    } else {
      dict set groups [$flop getName] [list $flop]
    }
  }
  set places [dict create]
  dict for { name members } $groups {
    set sx 0.0
    set sy 0.0
    foreach flop $members {
      lassign [scan_centre [$flop findITerm CLK]] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set centre [list [expr { $sx / [llength $members] }] [expr { $sy / [llength $members] }]]
    foreach flop $members {
      dict set places $flop $centre
    }
  }
  return $places
}

# Flops ordered out and back from a port, in an even count of sectors
proc scan_order { block flops port sectors } {
  lassign [scan_centre $port] px py
  set die [$block getDieArea]
  set nx [expr { ([$die xMin] + [$die xMax]) / 2.0 - $px }]
  set ny [expr { ([$die yMin] + [$die yMax]) / 2.0 - $py }]
  set places [scan_places $flops]
  set placed {}
  foreach flop $flops {
    lassign [dict get $places $flop] x y
    set vx [expr { $x - $px }]
    set vy [expr { $y - $py }]
    set angle  [expr { atan2($nx * $vy - $ny * $vx, $nx * $vx + $ny * $vy) }]
    set radius [expr { hypot($vx, $vy) }]
    lassign [scan_centre [$flop findITerm CLK]] fx fy
    set own [expr { hypot($fx - $px, $fy - $py) }]
    lappend placed [list $angle $radius $own $flop]
  }
  set placed [lsort -real -index 0 $placed]
  set count  [llength $placed]
  set order  {}
  for { set sector 0 } { $sector < $sectors } { incr sector } {
    set part [lrange $placed [expr { $sector * $count / $sectors }] \
                [expr { ($sector + 1) * $count / $sectors - 1 }]]
    set part [lsort -real -index 2 $part]
    set part [lsort -real -index 1 $part]
    if { $sector % 2 } {
      set part [lreverse $part]
    }
    lappend order {*}[lmap entry $part { lindex $entry 3 }]
  }
  return $order
}

# Old chains off
foreach flops [dict values $domains] {
  foreach flop $flops {
    set si [$flop findITerm SI]
    set net [$si getNet]
    if { $net ne "NULL" } {
      $si disconnect
      scan_prune $block $net
    }
  }
}

# Chains
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of $::env(DESIGN_NAME), flop order from scan_in to scan_out."
puts $report "# SDFH has QN only: each flop passes its inverse to the next one. A flop's"
puts $report "# inversion is the count of inversions, modulo 2, between scan_in and its"
puts $report "# state; scan_out is the QN of the last flop."
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  set chains [split $chains ,]
  if { ![dict exists $domains $clock] } {
    utl::error FLW 901 "No scan flops on clock $clock"
  }
  set port  [$block findBTerm "scan_out\[[lindex $chains 0]\]"]
  set count [llength [dict get $domains $clock]]
  set sectors [expr { 2 * [llength $chains] * max(1, round($count / (2.0 * [llength $chains] * $pass_flops))) }]
  set flops [scan_order $block [dict get $domains $clock] $port $sectors]
  set part 0
  foreach chain $chains {
    set first [expr { $part * $count / [llength $chains] }]
    set last  [expr { ($part + 1) * $count / [llength $chains] - 1 }]
    set order [lrange $flops $first $last]

    # The chain ends on the least loaded of the flops nearest its port,
    # since the port's budget is short, and never on a synchronizer's first
    # stage.
    lassign [scan_centre $port] px py
    set near {}
    foreach flop $order {
      lassign [scan_centre [$flop findITerm CLK]] x y
      lappend near [list [expr { hypot($x - $px, $y - $py) }] $flop]
    }
    set end    ""
    set fewest inf
    foreach entry [lrange [lsort -real -index 0 $near] 0 31] {
      set flop  [lindex $entry 1]
      set loads [llength [[[$flop findITerm QN] getNet] getITerms]]
      if { ![string match $no_end [$flop getName]] && $loads < $fewest } {
        set end    $flop
        set fewest $loads
      }
    }
    set order [concat [lsearch -all -inline -not -exact $order $end] [list $end]]

    # Scan input through its port buffer
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [scan_port_buffer $block $port_buffer scan_in_${chain}_buffer $in_port \
               [$in_port getNet]]
    puts $report [format "chain %d clock %s flops %d scan_out_inverted %d" \
                    $chain $clock [llength $order] [expr { [llength $order] % 2 }]]
    set position 0
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      puts $report [format "  %d %s %d" $position [$flop getName] [expr { $position % 2 }]]
      incr position
    }

    # Scan output through its port buffer
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    $out_port disconnect
    scan_prune $block $old

    # A tie net that still feeds logic keeps the port's name, which a
    # netlist written from the layout would join to the port again.
    if { [$block findNet "scan_out\[$chain\]"] ne "NULL" } {
      [$block findNet "scan_out\[$chain\]"] rename "scan_out_${chain}_tie"
    }
    set net [scan_port_buffer $block $port_buffer scan_out_${chain}_buffer $out_port $net]
    $out_port connect $net
    utl::report "Scan chain $chain on $clock: [llength $order] flops"
    incr part
  }
}

# Chains through partitions, as the netlist wires them
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if { ![regexp {^scan_in\[(\d+)\]$} $bterm -> chain] } {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        puts $report [format "chain %d through %s %s" $chain [$inst getName] \
                        [[$iterm getMTerm] getName]]
      } elseif { [regexp {^BUF} [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
}
close $report

# Port buffers of the chains join the supplies
global_connect
