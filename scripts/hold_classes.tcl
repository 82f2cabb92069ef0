# ============================================================================
# hold_classes.tcl    hold misses and hold buffers by path class
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_STAGE).odb $::env(HOLD_STAGE).sdc
if { [string match 5_* $::env(HOLD_STAGE)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc pin_class { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set master [get_property [get_property $pin instance] ref_name]
  if { [string match srs_* $master] } {
    return partition
  }
  return top
}

# Ends under the flow's hold margin, one path each
set margin [expr { $::env(HOLD_SLACK_MARGIN) * 1e-12 }]
foreach scene { slow fast } {
  set classes [dict create]
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set key [format "%s to %s, %s to %s" [pin_class [$path startpoint]] [pin_class [$path pin]] \
               [get_name [$path startpoint_clock]] [get_name [$path endpoint_clock]]]
    dict lappend classes $key [expr { [$path slack] * 1e12 }]
  }
  dict for { key slacks } $classes {
    puts [format "HOLD %-5s %-42s ends %5d  worst %7.1f ps" $scene $key [llength $slacks] \
            [tcl::mathfunc::min {*}$slacks]]
  }
}

# Hold buffers by the pin that each chain ends on
set block [ord::get_db_block]
set sinks [dict create]
set masters [dict create]
set count 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  incr count
  dict incr masters [[$inst getMaster] getName]
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && ![string match hold* [$load getName]] } {
      regsub {[.\[].*} [$load getName] {} group
      dict incr sinks "$group/[[$iterm getMTerm] getName]"
    }
  }
}
puts "HOLD buffers $count"
dict for { key value } $masters {
  puts [format "HOLD cells %-28s %5d" $key $value]
}
dict for { key value } $sinks {
  puts [format "HOLD chain ends at %-28s %5d" $key $value]
}

# Hold cells by the start and end of their chain, each bus as one
proc cell_group { name } {
  if { [string match u_* $name] } {
    return [regsub {[.\[].*} $name {}]
  }
  return "top logic"
}

# Back through hold cells and buffers to the port or cell that starts a chain
proc chain_start { inst } {
  while { [string match hold* [$inst getName]]
          || [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
    set driver NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
        break
      }
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      regsub {\[.*} [[lindex $bterms 0] getName] {} port
      return "port $port"
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return "undriven"
    }
    set inst [$driver getInst]
  }
  return "[cell_group [$inst getName]]/[regsub {\[.*} [[$driver getMTerm] getName] {}]"
}
set pairs [dict create]
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set start [chain_start $inst]
  set ends {}
  set front [list $inst]
  while { [llength $front] } {
    set next {}
    foreach cell $front {
      set net [[$cell getFirstOutput] getNet]
      foreach bterm [$net getBTerms] {
        lappend ends "port [regsub {\[.*} [$bterm getName] {}]"
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [string match hold* [$load getName]] } {
          lappend next $load
        } else {
          lappend ends "[cell_group [$load getName]]/[regsub {\[.*} [[$iterm getMTerm] getName] {}]"
        }
      }
    }
    set front $next
  }
  dict incr pairs "$start -> [lindex [lsort -unique $ends] 0]"
}
set ranked {}
dict for { key value } $pairs {
  lappend ranked [list $key $value]
}
foreach pair [lsort -index 1 -integer -decreasing $ranked] {
  puts [format "HOLD class %-60s %5d" [lindex $pair 0] [lindex $pair 1]]
}
