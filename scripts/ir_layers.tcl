# Static drop of one supply net, with chosen layers taken as ideal conductors
# Run by scripts/ir_layers.py, which sets the environment: IR_ODB (layout), IR_NET, IR_SUPPLY (volts of the
# power net), IR_OHMS (layer and sheet or cut resistance, in pairs), IR_IDEAL (layers whose resistance is set
# to 1e-5 ohm), IR_POWER (script of instance powers), IR_VSRC (feed points), IR_VOLTAGE and IR_CURRENT (outputs;
# IR_CURRENT may be empty).

read_db $::env(IR_ODB)

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(IR_OHMS) {
    set handle [$tech findLayer $layer]
    if {$handle eq "NULL" || $handle eq ""} {
        puts "ir_layers: ERROR no layer $layer"
        exit 1
    }
    if {$layer in $::env(IR_IDEAL)} {
        set ohms 1e-5
    }
    $handle setResistance $ohms
}

foreach net [[ord::get_db_block] getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_SUPPLY) }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}
source $::env(IR_POWER)

set options [list -net $::env(IR_NET) -vsrc $::env(IR_VSRC) -voltage_file $::env(IR_VOLTAGE)]
if {$::env(IR_CURRENT) ne ""} {
    lappend options -enable_em -em_outfile $::env(IR_CURRENT)
}
analyze_power_grid {*}$options
puts "ir_layers: solved $::env(IR_NET) with ideal layers {$::env(IR_IDEAL)}"
