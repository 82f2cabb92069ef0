# ============================================================================
# def_netlist.tcl    Verilog netlist of a placed or routed DEF
# ============================================================================

foreach name {NETLIST_DEF NETLIST_LEFS NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "def_netlist: $name is not set"
    exit 2
  }
}

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# A net that bears a port's name but is not on that port would be written
# as the port itself; such nets are renamed.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "def_netlist: $renamed nets renamed off port names"

# Taps and fillers have no function and no timing.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
