# ============================================================================
# patch_timing.tcl    arrival and required times at a patch's ports
# ============================================================================

# Each line of PATCH_PORTS names a port of the patch module: an input with
# the base net it reads, or an output with the base pins it will drive.
# Times are the base layout's at the slow corner, in ps.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/patch_timing.spef
read_spef $::env(RESULTS_DIR)/patch_timing.spef

proc pin_of { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    regsub {^(.*)/([^/]+)$} $name {\1} inst
    regsub {^(.*)/([^/]+)$} $name {\2} term
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/$term"]
  }
  return $pin
}

set ports [open $::env(PATCH_PORTS)]
set times [open $::env(PATCH_TIMES) w]
foreach line [split [read $ports] \n] {
  if { $line eq "" } {
    continue
  }
  set words [split $line]
  set port [lindex $words 0]
  set direction [lindex $words 1]
  if { $direction eq "input" } {
    set net [get_nets -quiet [lindex $words 2]]
    set arrival ""
    if { $net ne "" } {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set arrival [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
      }
    }
    puts $times "$port input [expr { $arrival eq "" ? "none" : $arrival }]"
  } else {
    set required ""
    foreach name [lrange $words 2 end] {
      set pin [pin_of $name]
      if { $pin eq "" } {
        continue
      }
      foreach edge {rise fall} {
        set value [get_property $pin required_max_$edge]
        if { $value ne "" && ($required eq "" || $value < $required) } {
          set required $value
        }
      }
    }
    puts $times "$port output [expr { $required eq "" ? "none" : $required }]"
  }
}
close $ports
close $times
