# Static drop of one supply net with chosen layers made ideal
#
# Reads the top's final database, the cell powers, layer resistances and
# feed points that the sign-off run used (IR_DATA, written by
# scripts/ir_breakdown.py from that run's ir folder), sets the resistance of
# the layers in IR_IDEAL to almost nothing and writes the instance voltages.
# The drop that a layer takes away when it is ideal is its share of the drop.

set data $::env(IR_DATA)
set net_name $::env(IR_NET)
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : {}}]
set out $::env(IR_OUT)
source $data

if {[info exists ::env(IR_DEF)]} {
  foreach lef $::env(IR_LEFS) { read_lef $lef }
  read_def $::env(IR_DEF)
} else {
  read_db $::env(IR_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# layer resistances
foreach {layer ohms} $layer_ohms {
  if {$layer in $ideal} { set ohms 1e-6 }
  [$tech findLayer $layer] setResistance $ohms
}

# supplies and cell powers
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $supply_volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}
set powers [dict create {*}$cell_watts]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
  }
}

# feed points
# The solver feeds a net at its pins, so the net's own pins are turned into
# plain wires and the bump feed points become its only pin.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net feed] }
set pin [odb::dbBPin_create $port]
foreach point [dict get $feed_points $net_name] {
  odb::dbBox_create $pin [$tech findLayer [lindex $point 0]] {*}[lindex $point 1]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out
