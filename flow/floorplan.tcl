# Outline, rows and macros

source flow/common.tcl
read_lefs
read_corners slow

# Netlist and constraints
read_verilog $build/synth/$top.v
link_design $top
read_flow_sdc

# Outline from the plan
source $build/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the macros by master and index
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_plan {
    lassign $entry master index x y orient kind
    set inst [lindex [lsearch -index 0 -inline -integer [macros_of $master $kind] $index] 1]
    if {$inst eq ""} {
        error "no $master with index $index"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    puts [format "macro %-40s %s at %.3f %.3f" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Block rows beside macros that are too short for a tap
foreach box $row_blockages {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block {*}[lmap v [list $x1 $y1 $x2 $y2] { expr {round($v * $dbu)} }]
}
puts "floorplan: [llength $row_blockages] row blockages"

save_stage 2_floorplan
