# Levers of the 1.5 GHz grade

# Repair setup harder
# High effort adds to setup repair and places again around new logic. On the global routes of the first
# layout at 666.6 ps it took the worst setup slack from +7.7 to +18.4 ps.
set_effort high

# Put the pins where release 1.2 has them
# The pin placer spreads the pins in their regions by the netlist it reads, so the grade's own netlist would
# move them. Each pin takes release 1.2's layer, shape and place instead.
proc grade_pins {} {
    source $::build/pin_places.tcl
}

# Keep every port's buffer
# At high effort setup repair takes out buffers that do not pay, and on the second layout it took the one behind
# trst_n, which sign-off wants at every port that switches. The setting is kept in the database.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Keep a fifth of the slew and load limits in hand
# With scan_en held low no timing repair buffers its tree, which then stands at the slew limit: sign-off's
# extraction of the first layout read 23 scan enable pins up to 0.330 ns against 0.32. The port's nets under
# case analysis are buffered too.
proc grade_design {} {
    repair_design -slew_margin 20 -cap_margin 20 -case_ports
    keep_port_buffers
}

# Clock the lanes later
# At 666.6 ps the paths into the lanes fail, from the window spine into the width registers and from the
# active configuration into the bias lanes, while every path out of the lanes, into the distance macros and the
# framer, keeps over 120 ps. The lanes' registers sit behind the four lane group clock gates, so one buffer behind
# each gate delays all of them alike and moves no path inside a lane. Each gate takes the kit's buffer that
# gives the least delay of lane_clock_delay_ps or more at SS, and the latest lane register must stay under
# lane_clock_latest_ps, which leaves room under the 380 ps insertion limit for routing and the ECO's repairs.
set lane_clock_delay_ps 25.0
set lane_clock_latest_ps 355.0
set lane_clock_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
    BUFx4_ASAP7_75t_L}

# Lane registers' latest arrival at SS, over every register whose name starts with g_group
proc lane_latest {} {
    set latest ""
    foreach pin [get_pins -hierarchical g_group*/CLK] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_sequential]} continue
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
    }
    return $latest
}

proc grade_cts {} {
    global lane_clock_delay_ps lane_clock_latest_ps lane_clock_masters
    set block [ord::get_db_block]
    set before [lane_latest]
    set index 0
    foreach gate [$block getInsts] {
        if {![string match {g_group*.u_clock_gate.u_cell} [$gate getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        set loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            error "grade: lane clock gate [$gate getName] drives nothing"
        }

        # Buffer the gate's output in front of its tree
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $lane_clock_masters 0]] \
            lane_clock_delay_$index]
        set net [odb::dbNet_create $block lane_clock_$index]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        set box [$gate getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED

        # Take the buffer with the least delay over the aim
        set delays {}
        foreach name $lane_clock_masters {
            $buffer swapMaster [[ord::get_db] findMaster $name]
            estimate_parasitics -placement
            set arrive_in [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
            set arrive_out [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
            lappend delays [list $name [expr {$arrive_out - $arrive_in}]]
        }
        set meeting [lmap entry [lsort -real -index 1 $delays] {
            expr {[lindex $entry 1] >= $lane_clock_delay_ps ? $entry : [continue]}
        }]
        set pick [expr {[llength $meeting] ? [lindex $meeting 0] : [lindex [lsort -real -index 1 $delays] end]}]
        $buffer swapMaster [[ord::get_db] findMaster [lindex $pick 0]]
        puts [format "grade: %s behind %s, %.1f ps at SS" [lindex $pick 0] [$gate getName] [lindex $pick 1]]
        incr index
    }
    if {$index != 4} {
        error "grade: found $index lane group clock gates, not 4"
    }
    detailed_placement
    estimate_parasitics -placement
    set after [lane_latest]
    puts [format "grade: latest lane register clock at SS %.1f ps before, %.1f ps after" $before $after]
    if {$after > $lane_clock_latest_ps} {
        error [format "grade: the latest lane register is clocked at %.1f ps, over %.1f" $after $lane_clock_latest_ps]
    }
}
