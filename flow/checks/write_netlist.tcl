# Netlist of a placed database

read_db $::env(DATABASE)

# Leave out taps and fill. They have no timing view and would be read as black boxes.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "wrote $::env(NETLIST) without [llength $physical] physical cell types"
