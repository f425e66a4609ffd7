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
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 1.2
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

# M5 pairs at the ends of the rows in the channels between macros
# The rows in a 4 um channel between two macros are about 3 um long, and their rails end at the halos, so a rail
# there is fed only by the M5 pairs that cross it inside the channel: one in most channels, wherever the 2.7 um
# pitch puts it. Clock buffers in the channels drew their current along up to 2 um of 18 nm rails and through
# one via stack, and made the worst drop of both rails. A pair is added at each end of a channel's rows where
# no regular pair lies within 1 um of that end, so no point of those rails is over 1 um from a via stack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair [expr {2 * $m5_width + $m5_spacing}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v / double($dbu)} }]
}
set channels {}
foreach left $macro_boxes {
    foreach right $macro_boxes {
        lassign $left ax0 ay0 ax1 ay1
        lassign $right bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        set overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$gap > 0 && $gap < 6 && $overlap > 1} {
            lappend channels [list [format %.3f $ax1] [format %.3f $bx0]]
        }
    }
}
set channel_pairs {}
foreach channel [lsort -unique -real -index 0 $channels] {
    lassign $channel cx0 cx1
    # Span of the rows in the channel
    set low Inf
    set high -Inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rx0 [expr {[$box xMin] / double($dbu)}]
        set rx1 [expr {[$box xMax] / double($dbu)}]
        if {$rx0 >= $cx0 - 0.001 && $rx1 <= $cx1 + 0.001} {
            set low [expr {min($low, $rx0)}]
            set high [expr {max($high, $rx1)}]
        }
    }
    if {$low == Inf} continue
    # Regular pairs wholly over the rows: power strap centre c, ground strap centre c + width + spacing
    set regular {}
    for {set c [expr {$core_x0 + $m5_offset}]} {$c < $cx1} {set c [expr {$c + $m5_pitch}]} {
        if {$c - $m5_width / 2 >= $low && $c - $m5_width / 2 + $pair <= $high} {
            lappend regular $c
        }
    }
    set added {}
    set ends [list [expr {$low + $m5_width / 2}] [expr {$high - $pair + $m5_width / 2}]]
    foreach end $ends side {left right} {
        set near [expr {[llength $regular] > 0 &&
            [tcl::mathfunc::min {*}[lmap c $regular { expr {abs($c - $end)} }]] <= 1.0}]
        if {$near} continue
        # Keep 0.2 um clear of every regular pair, also of one over a halo, by moving inwards
        set step [expr {$side eq "left" ? 1 : -1}]
        for {set c [expr {$core_x0 + $m5_offset}]} {$c < $cx1 + $m5_pitch} {set c [expr {$c + $m5_pitch}]} {
            if {abs($c - $end) < $pair + 0.1} {
                set end [expr {$c + $step * ($pair + 0.2)}]
            }
        }
        if {$end - $m5_width / 2 < $low || $end - $m5_width / 2 + $pair > $high} continue
        set clear 1
        for {set c [expr {$core_x0 + $m5_offset}]} {$c < $cx1 + $m5_pitch} {set c [expr {$c + $m5_pitch}]} {
            if {abs($c - $end) < $pair + 0.1 - 0.0005} { set clear 0 }
        }
        if {!$clear} continue
        lappend added $end
        add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
            -offset [format %.3f [expr {$end - $core_x0}]] -number_of_straps 1
    }
    lappend channel_pairs {*}$added
    puts "grid: channel $cx0 to $cx1 um, rows $low to $high, regular pairs at\
        [lmap c $regular { format %.3f $c }], added at [lmap c $added { format %.3f $c }]"
}
puts "grid: [llength $channel_pairs] M5 pairs added in [llength [lsort -unique $channels]] channels"
# The M6 straps are centred in the core, so that the top and bottom rows lie as near one as the middle rows do.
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
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every added M5 pair must stand in the grid: the generator drops a strap that it finds too near another
# without a message (it dropped one 0.1 um from a regular pair)
set m5_straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            if {[$wire getDX] >= [$wire getDY]} continue
            dict lappend m5_straps $net [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
}
foreach centre $channel_pairs {
    foreach net {VDD VSS} offset [list 0 [expr {$m5_width + $m5_spacing}]] {
        set want [expr {$centre + $offset}]
        if {![llength [lsearch -all -inline -real -exact [lmap x [dict get $m5_straps $net] { format %.3f $x }] \
                [format %.3f $want]]]} {
            error "grid: the $net M5 strap of the pair added at [format %.3f $centre] um is missing from the grid"
        }
    }
}
puts "grid: all [llength $channel_pairs] added M5 pairs stand in the grid"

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
