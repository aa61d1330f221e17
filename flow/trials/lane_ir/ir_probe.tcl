# Lane IR probe

# Environment: DB (database to analyze), NET (VDD or VSS), SETUP (folder written by
# signoff_setup.py), OUT (folder for the results), SPICE (1 to write the grid's resistors too).
set out $::env(OUT)
file mkdir $out
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(NET)]

# set the layer resistances of sign-off
set handle [open $::env(SETUP)/ohms.txt]
foreach {layer ohms} [read $handle] {
  [$tech findLayer $layer] setResistance $ohms
}
close $handle

# set the supplies
set handle [open $::env(SETUP)/volts.txt]
set volts [string trim [read $handle]]
close $handle
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
  }
}

# set every instance's power
set handle [open $::env(SETUP)/power.txt]
set power [dict create {*}[read $handle]]
close $handle
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
    incr powered
  }
}
puts "power set on $powered instances"

# Turn the supply pins into plain wires and put one source pin over their M5 shapes. The
# rails' M1 and M2 pins at the lane's edges are wires only, because the top feeds the lane
# from M6 onto its M5 straps and nowhere else.
set source_layer [$tech findLayer M5]
set pin_shapes {}
set straps [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $source_layer} {
        lappend pin_shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set source [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach shape $pin_shapes {
  odb::dbBox_create $source {*}$shape
}
$source setPlacementStatus FIRM
puts "sources: [llength $pin_shapes] pin shapes of $::env(NET)"

# list the source shapes for layer_drop.py
set handle [open $out/$::env(NET).sources.txt w]
foreach shape $pin_shapes {
  puts $handle "[[lindex $shape 0] getName] [lrange $shape 1 end]"
}
close $handle

# solve
set stem $out/$::env(NET)
analyze_power_grid -net $::env(NET) -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
# Write the grid's resistors for layer_drop.py. The command fails after the resistors on
# its current sinks (map::at), so the sinks are taken from the power file instead.
if {[info exists ::env(SPICE)] && $::env(SPICE)} {
  catch {write_pg_spice -net $::env(NET) $stem.sp} message
  puts "resistors written to $stem.sp ($message)"
}
puts "probe done: $::env(NET) on $::env(DB)"
