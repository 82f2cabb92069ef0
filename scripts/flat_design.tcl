# ============================================================================
# flat_design.tcl    top with its partitions, parasitics and constraints
# ============================================================================

# Sourced by the flat checks, each named in check_name. Settings come from
# the environment:
#   FLAT_NETLISTS   netlists of the partitions, then the top's
#   FLAT_TOP        top module
#   FLAT_MODE       mode name, FLAT_SDC its constraints
#   FLAT_SLOW_LIBS  Liberty of the slow corner, FLAT_FAST_LIBS of the fast
#   FLAT_SPEFS      INSTANCE=FILE for each partition copy, top=FILE for the
#                   top; "none" times the netlists without parasitics
#   FLAT_CLOCKS     propagated, or ideal before the tree is built
#   FLAT_LEVELS     partition instances
# A run that cannot be made exits with status 2.

proc stop {text} {
  puts "$::check_name: $text"
  exit 2
}

foreach name {FLAT_NETLISTS FLAT_TOP FLAT_MODE FLAT_SDC FLAT_SLOW_LIBS
              FLAT_FAST_LIBS FLAT_SPEFS FLAT_CLOCKS FLAT_LEVELS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

set mode       $::env(FLAT_MODE)
set levels     $::env(FLAT_LEVELS)
set corners    {slow fast}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
  set variable [string toupper "FLAT_${corner}_LIBS"]
  foreach lib $::env($variable) {
    if {![file readable $lib]} {
      stop "$lib is missing"
    }
    if {[catch {read_liberty -corner $corner $lib} message]} {
      stop "$lib: $message"
    }
  }
}

foreach netlist $::env(FLAT_NETLISTS) {
  if {![file readable $netlist]} {
    stop "$netlist is missing"
  }
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes $::env(FLAT_TOP)} message] || !$message} {
  stop "$::env(FLAT_TOP) does not link: $message"
}

foreach level $levels {
  if {[llength [get_cells -quiet $level]] != 1} {
    stop "partition instance $level is missing"
  }
}

# Parasitics, one set for both corners
set parasitics "none, pin loads only"
if {$::env(FLAT_SPEFS) ne "none"} {
  set parasitics {}
  foreach entry $::env(FLAT_SPEFS) {
    lassign [split $entry =] instance spef
    if {![file readable $spef]} {
      stop "$spef is missing"
    }
    foreach corner $corners {
      if {$instance eq "top"} {
        set status [catch {read_spef -corner $corner $spef} message]
      } else {
        set status [catch {read_spef -corner $corner -path $instance $spef} message]
      }
      if {$status} {
        stop "$spef: $message"
      }
    }
    lappend parasitics $instance
  }
  foreach instance [concat top $levels] {
    if {$instance ni $parasitics} {
      stop "no parasitics for $instance"
    }
  }
}

# Constraints
if {![file readable $::env(FLAT_SDC)]} {
  stop "$::env(FLAT_SDC) is missing"
}
switch $::env(FLAT_CLOCKS) {
  propagated { set ::clock_tree_built 1 }
  ideal      { set ::clock_tree_built 0 }
  default    { stop "FLAT_CLOCKS is $::env(FLAT_CLOCKS)" }
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  stop "$::env(FLAT_SDC): $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

puts "$::check_name: mode $mode, clocks $::env(FLAT_CLOCKS),\
  parasitics $parasitics"
