# Hold paths through the hold cells

source flow/common.tcl
set layout $::env(HOLD_LAYOUT)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set out_file $::env(HOLD_OUT)
set sdc_files $::env(HOLD_SDC)
set corner_name [dict get {slow SS fast FF} $corner]
puts "hold_buffers: $mode mode at $corner_name, layout $layout"

# Copy the sequential Liberty without the conditions on the clock gates' clock arcs
# With scan_en tied to 1 and the condition (ENA) + (!ENA * SE) on the ICG's CLK to GCLK arc, the timer passes only
# a falling edge through the gates, and the lane flops lose their hold paths in scan shift.
set lib_dir $platform/lib/NLDM
set copy_dir [file dirname $out_file]/lib
file mkdir $copy_dir
set libs {}
foreach vt {LVT RVT SLVT} {
    set name asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
    set source [open $lib_dir/$name]
    set text [read $source]
    close $source
    set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {$dropped == 0} {
        error "no clock gate condition found in $name"
    }
    set copy [open $copy_dir/$name w]
    puts -nonewline $copy $text
    close $copy
    lappend libs $copy_dir/$name
    foreach {group date} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_$date
    }
}
foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
}

# Read the final layout with its parasitics and the constraints of the mode
read_lefs
foreach lib $libs {
    read_liberty $lib
}
read_def $layout/13_final.def
read_spef $layout/final/ebe.spef
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "hold_buffers: worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Leaf buffer that drives the clock pin of a startpoint's or endpoint's instance
proc clock_leaf {inst} {
    foreach clock_pin {CLK clk rclk wclk} {
        set pins [get_pins -quiet $inst/$clock_pin]
        if {[llength $pins] == 0} continue
        set nets [get_nets -quiet -of_objects [lindex $pins 0]]
        if {[llength $nets] == 0} {
            return ""
        }
        foreach driver [get_pins -quiet -of_objects [lindex $nets 0] -filter "direction == output"] {
            return [get_full_name [$driver instance]]
        }
    }
    return ""
}

# Clock arrival at the clock pin of a startpoint or endpoint, early or late
proc clock_arrival {pin_name which} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    set inst [string range $pin_name 0 $slash-1]
    foreach clock_pin {CLK clk rclk wclk} {
        set pins [get_pins -quiet $inst/$clock_pin]
        if {[llength $pins] == 0} continue
        set time [get_property [lindex $pins 0] [expr {$which eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]]
        if {$time ne "" && abs($time) < 1e6} {
            return [format %.2f $time]
        }
    }
    return ""
}

# Worst hold path through each hold cell
set block [ord::get_db_block]
set output [open $out_file w]
puts $output [join {cell master mode corner found slack startpoint endpoint start_clock end_clock
    launch_clock capture_clock start_arrival end_arrival required library_hold launch_leaf capture_leaf
    hold_cells hold_delays} \t]
set cells 0
set found 0
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![regexp {^hold\d+$} $inst]} continue
    set master [[[$block findInst $inst] getMaster] getName]
    if {[incr cells] % 100 == 0} {
        puts "hold_buffers: $cells hold cells timed"
    }
    set ends [find_timing_paths -path_delay min -through [get_pins $inst/Y] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts $output [join [list $inst $master $mode $corner_name 0] \t]
        continue
    }
    incr found

    # Take everything from the path before the next query, which frees it
    set end [lindex $ends 0]
    set slack [format %.2f [get_property $end slack]]
    set start_pin [get_full_name [get_property $end startpoint]]
    set end_pin [get_full_name [get_property $end endpoint]]
    set start_clock [get_full_name [get_property $end startpoint_clock]]
    set end_clock [get_full_name [get_property $end endpoint_clock]]
    set required [format %.2f [expr {[$end data_required_time] * 1e12}]]
    set capture_time [format %.2f [expr {[$end target_clk_delay] * 1e12}]]
    set library_hold [format %.2f [expr {[$end margin] * 1e12}]]
    set hold_names {}
    set hold_delays {}
    set previous ""
    set arrivals {}
    foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        lappend arrivals $arrival
        if {[regexp {^(hold\d+)/Y$} $pin -> name] && $previous ne ""} {
            lappend hold_names $name
            lappend hold_delays [format %.2f [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    set start_arrival [format %.2f [lindex $arrivals 0]]
    set end_arrival [format %.2f [lindex $arrivals end]]

    # Clock pins of the startpoint's and endpoint's instances
    set start_inst [expr {[string first / $start_pin] >= 0 ? [string range $start_pin 0 [string last / $start_pin]-1] : ""}]
    set end_inst [expr {[string first / $end_pin] >= 0 ? [string range $end_pin 0 [string last / $end_pin]-1] : ""}]
    puts $output [join [list $inst $master $mode $corner_name 1 $slack $start_pin $end_pin $start_clock $end_clock \
        [clock_arrival $start_pin early] $capture_time $start_arrival $end_arrival $required $library_hold \
        [clock_leaf $start_inst] [clock_leaf $end_inst] [join $hold_names ,] [join $hold_delays ,]] \t]
}
close $output
puts "hold_buffers: $cells hold cells, $found with a hold path in $mode mode at $corner_name, written to $out_file"
