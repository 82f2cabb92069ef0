# ============================================================================
# list_cone.tcl    cells of the strongest-bin list update
# ============================================================================

# The list registers and the logic that feeds their data pins, walked back
# through the database to other registers, memories and ports. Outside the
# tracker the list is empty.
proc list_cone_cells { } {
  set block [ord::get_db_block]
  set found [dict create]
  set nets  {}
  foreach inst [$block getInsts] {
    if { [string match "u_list.list_*" [$inst getName]] } {
      dict set found [$inst getName] $inst
      set data [$inst findITerm D]
      if { $data ne "NULL" && [$data getNet] ne "NULL" } {
        lappend nets [$data getNet]
      }
    }
  }
  while { [llength $nets] > 0 } {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [dict exists $found [$inst getName]] || [$master isBlock] ||
           [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] } {
        continue
      }
      dict set found [$inst getName] $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $found]
}
