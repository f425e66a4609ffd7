# Power grid and bump feed points

source flow/common.tcl
read_corners slow
open_stage 4_taps
source $build/bumps.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core
# M5 straps stand 2.7 um apart and M6 straps 10.8 um, because the thin M5 straps between two M6 straps carry
# the current of the rows beside them, and over a distance macro its 2.2 mW too. At 5.4 and 21.6 um the drop
# reached 5.6% at the top row of distance macros. M8 and M9 straps come in pairs centred under the bump rows and
# columns.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
# The M6 straps are centred in the core, so that the top and bottom rows lie as near one as the middle rows do.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {[[[ord::get_db_block] getCoreArea] dy] / double($dbu)}]
set m6_offset [format %.3f [expr {round(fmod($core_height - 2 * 0.288 - 0.096, 10.8) / 2.0 / 0.048) * 0.048}]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the via cuts above M6
# pdngen's own arrays break the V6 spacing rule between M6 and M7 and the wire rules between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macros -macro -cells [list $line_master $distance_master] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Feed points where a bump's pad covers an M9 strap of its own net
# The pad meets each strap under it along its whole length, so a point is put where each such strap crosses an
# M8 strap of the same net under the pad, not at the pad's centre alone.
set block [ord::get_db_block]
set half [expr {$bump_pad / 2.0}]
set feeds [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump name net bx by
    set columns {}
    set rows {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            set sx [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set sy [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            if {$layer eq "M9" && abs($sx - $bx) <= $half && [$wire yMin] <= $by * $dbu && $by * $dbu <= [$wire yMax]} {
                lappend columns $sx
            } elseif {$layer eq "M8" && abs($sy - $by) <= $half && [$wire xMin] <= $bx * $dbu && $bx * $dbu <= [$wire xMax]} {
                lappend rows $sy
            }
        }
    }
    if {[llength $rows] == 0} {
        set rows [list $by]
    }
    foreach sx [lsort -real -unique $columns] {
        foreach sy [lsort -real -unique $rows] {
            dict lappend feeds $net [format {["M9", %.3f, %.3f]} $sx $sy]
        }
    }
}
set handle [open $build/power_sources.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
    puts $handle "sources.$net = \[[join [dict get $feeds $net] {, }]\]"
    puts "grid: [llength [dict get $feeds $net]] feed points on $net"
}
close $handle

save_stage 5_grid
