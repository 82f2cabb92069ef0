# ============================================================================
# pin_groups.tcl    ports by name prefix, in bus order
# ============================================================================

proc ports_by_prefix { prefixes } {
  set names {}
  foreach prefix $prefixes {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match "${prefix}*" $name] && [lsearch -exact $names $name] < 0 } {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
