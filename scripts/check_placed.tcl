# ============================================================================
# check_placed.tcl    placed design: constraints, macros and supplies
# ============================================================================

foreach name {PLACED_DEF PLACED_SDC PLACED_LEFS PLACED_LIBS} {
  if {![info exists ::env($name)]} {
    puts "check_placed: $name is not set"
    exit 2
  }
}

set faults      0
set shown_limit 10

# One line for each of the first faults of a class, then only the count
proc fault {class text} {
  global faults shown shown_limit
  incr faults
  if {![info exists shown($class)]} {
    set shown($class) 0
  }
  incr shown($class)
  if {$shown($class) <= $shown_limit} {
    puts "FAULT $class: $text"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(PLACED_LEFS) {
  read_lef $lef
}
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A get_ports or get_pins that matches nothing is only a warning when the
# SDC is read, and the constraint then silently applies to nothing.
set sdc_log ""
if {[catch {tee -variable sdc_log [list read_sdc $::env(PLACED_SDC)]} message]} {
  fault sdc "the constraints could not be read: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning} $line] && [regexp -nocase {not found} $line]} {
    fault unmatched [string trim $line]
  }
}

# A clock gate whose test enable is held high passes no clock edge in this
# timer, which leaves every register behind it unclocked in the shift mode
# (the sign-off command times them). The test enables are set low here, so
# that the clock passes each gate while its enable is live.
set test_enables {}
foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -quiet -of_objects $gate] {
    if {[string match {*/SE} [get_full_name $pin]]} {
      lappend test_enables $pin
    }
  }
}
if {[llength $test_enables]} {
  set_case_analysis 0 $test_enables
}
puts "check_placed: [llength $test_enables] clock gate test enables held low"

# check_setup only warns of unconstrained endpoints, then lists them.
set setup_log ""
set command   [list check_setup -unconstrained_endpoints -verbose]
set listing   0
tee -variable setup_log $command
foreach line [split $setup_log "\n"] {
  if {[regexp -nocase {unconstrained endpoint} $line]} {
    fault unconstrained [string trim $line]
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> endpoint]} {
    fault unconstrained "$endpoint has no required time"
  } else {
    set listing 0
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set grid   [$tech getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set box    [$inst getBBox]

  if {$status ni {PLACED FIRM LOCKED}} {
    fault macro "$name is $status"
    continue
  }
  if {$orient ni {R0 MX MY R180}} {
    fault macro "$name is turned to $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$grid > 0 && $value % $grid != 0} {
      fault macro "$name is off the manufacturing grid of $grid"
      break
    }
  }
}

# Pairs that share area; touching edges are legal
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fault macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $kind} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}

set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  set name [$net getName]
  if {[llength [$net getBTerms]] == 0} {
    fault supply "$name has no pin"
  }
  if {[llength [$net getSWires]] == 0} {
    fault supply "$name has no grid"
    continue
  }
  if {[catch {check_power_grid -net $name} message] || $message == 0} {
    fault supply "$name grid is not connected: $message"
  }
}
if {$supplies < 2} {
  fault supply "$supplies supply nets, where power and ground are needed"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach class [lsort [array names shown]] {
  if {$shown($class) > $shown_limit} {
    puts "FAULT $class: [expr {$shown($class) - $shown_limit}] more"
  }
}
puts [format "check_placed: %d macros, %d supply nets, %d faults" \
  [llength $macros] $supplies $faults]
exit [expr {$faults > 0}]
