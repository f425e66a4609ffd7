# Abstract and pin order

source flow/common.tcl
read_corners slow
open_stage 13_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $build/views
file mkdir $views

# Abstract with every used layer blocked over the die but the pins
write_abstract_lef -bloat_occupied_layers $views/ebe.lef

# Pin order along each edge
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [dict create left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
                bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
            set along [expr {$edge in {left right} ? $y : $x}]
            lappend pins [list $edge $along [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}
set handle [open $views/ebe_pins.csv w]
puts $handle "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {left top right bottom} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $handle [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr order] $name [string tolower $direction] $layer $x $y]
    }
    puts "abstract: $order pins on the $edge edge"
}
close $handle
