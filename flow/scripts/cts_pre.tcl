# ============================================================================
# cts_pre.tcl    clock wires on M5, memories off the tree
# ============================================================================

# Clock wires are estimated on M5, whose resistance is a third of the
# platform's clock default.
set_wire_rc -clock -layer M5

# Memory clock pins
# The tree builder would give the memories a tree of their own, apart from
# the registers; they join the register tree after it is built. A memory
# behind its clock gate stays there, and the gate's clock pin is a sink of
# the register tree.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if { ![string match "fakeram*" [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set gated 0
  foreach driver [[$iterm getNet] getITerms] {
    if { [$driver isOutputSignal] && [string match "ICG*" [[[$driver getInst] getMaster] getName]] } {
      set gated 1
    }
  }
  if { $gated } {
    continue
  }
  lappend ::memory_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
utl::report "Memory clock pins off the tree: [llength $::memory_clock_pins]"
