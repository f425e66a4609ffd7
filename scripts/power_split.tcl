# Power of every instance of a sign-off run, with the registers' clock-pin share split off
#
# Loads the inputs that a sign-off run's power check read (its libraries, final database, slow-corner
# parasitics, port loads and the activity of the workload, as named in the run's power folder), computes each
# instance's power as that check does, then sets every pin of each register but its clock pin to no activity
# and computes the registers again (registers and clock gates by their cell names, the clock pin as CLK). The second figure is what the register draws for its clock alone.
#
#   openroad -exit -no_splash -threads 1 scripts/power_split.tcl   with POWER_RUN=<run folder> POWER_OUT=<file.tsv>
#
# A run folder without these inputs, or an instance that gives no power, stops the script with an error.

proc fail {message} {
    puts "power_split: FAIL $message"
    exit 1
}

set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
set script "$run/power/power.tcl"
if {![file exists $script]} { fail "$script is missing" }
set text [read [open $script]]
foreach {key name} {libs ::so::libs odb ::so::odb spef ::so::spef annotate ::so::annotate} {
    if {![regexp "set $name (\\\[list \[^\n\]*\\\]|\"\[^\"\n\]*\")" $text -> value]} { fail "$script does not set $name" }
    set inputs($key) [subst [string trim $value \"]]
}
foreach lib $inputs(libs) {
    if {![file exists $lib]} { fail "library $lib is missing" }
    read_liberty $lib
}
read_db $inputs(odb)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $inputs(spef)] 1]
read_spef $inputs(spef)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $inputs(annotate)

set scene [sta::cmd_scene]
set registers {}
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    set name [string map {\\ {}} [get_full_name $inst]]
    if {$cell eq "NULL"} {
        set power($name) [list [get_property $inst ref_name] 0 0 0 0]
        continue
    }
    set values [sta::instance_power $inst $scene]
    if {[llength $values] != 4} { fail "no power for $name" }
    set power($name) [list [get_property $inst ref_name] {*}$values]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $inst ref_name]]} {
        lappend registers $inst
    }
}

# Quiet every pin of each register but its clock pin
set clock_pins 0
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"} continue
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            incr clock_pins
            continue
        }
        sta::set_power_pin_activity $pin 0 0
    }
}
if {$clock_pins == 0} { fail "no register clock pin found" }
foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    set quiet($name) [lindex [sta::instance_power $inst $scene] 0]
}

set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
foreach name [lsort [array names power]] {
    set clock [expr {[info exists quiet($name)] ? $quiet($name) : ""}]
    puts $table [join [list $name {*}$power($name) $clock] \t]
}
close $table
puts "power_split: [array size power] instances, [llength $registers] registers, $clock_pins clock pins, written to $out"
