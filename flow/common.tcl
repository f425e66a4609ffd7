# Views shared by the layout stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set top ebe
set line_master fakeram7_128x64
set distance_master fakeregfile_128x64
if {[info exists ::env(FLOW_DISTANCE_MASTER)] && $::env(FLOW_DISTANCE_MASTER) ne ""} {
    set distance_master $::env(FLOW_DISTANCE_MASTER)
}
set macro_masters [lsort -unique [list $line_master $distance_master]]

# Read technology, cells and macros
proc read_lefs {} {
    global platform macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Read the Liberty of each corner
# SS is the slow corner and FF the fast one. The macros have a typical view only, which the constraints derate.
proc read_corners {corners} {
    global platform macro_masters
    set lib_dir $platform/lib/NLDM
    set names [dict create slow SS fast FF typical TT]
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {LVT RVT SLVT} {
            dict for {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
                read_liberty {*}$option $lib_dir/asap7sc7p5t_${group}_${vt}_[dict get $names $corner]_nldm_$date
            }
        }
        foreach master $macro_masters {
            read_liberty {*}$option $lib_dir/$master.lib
        }
    }
}

# Cells that no step may add
set dont_use_cells {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*
    ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
}

# Fillers of every threshold flavour, each with its own implant
set filler_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_masters ${cell}_ASAP7_75t_$vt
    }
}

# Wire values for estimates
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Read the flow's constraints, one file or several in order
proc read_flow_sdc {} {
    foreach file $::env(FLOW_SDC) {
        read_sdc $file
    }
}

# Open the database of an earlier stage with its constraints
proc open_stage {name} {
    global build
    read_db $build/$name.odb
    read_flow_sdc
    set_wire_values
}

# Save a stage as database and DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "stage $name: saved $build/$name.odb and $build/$name.def"
}

# Find the macros of one master, ordered by their index in the instance name
# Where the line and distance macros share a master, the kind (line or dist) picks them by name, and line is
# taken when none is given.
proc macros_of {master {kind ""}} {
    global line_master distance_master
    if {$kind eq "distance"} {
        set kind dist
    }
    if {$kind eq "" && $line_master eq $distance_master} {
        set kind line
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {(line|dist)(?:\\?\[)?(\d+)} [$inst getName] -> name_kind index]} {
            error "macro [$inst getName] has no index in its name"
        }
        if {$kind ne "" && $name_kind ne $kind} continue
        lappend found [list $index $inst]
    }
    return [lsort -integer -index 0 $found]
}

# Settings of a speed grade
# A grade's script defines procedures grade_STEP, which the stages call at named steps. Without a grade
# nothing is sourced, and every stage runs as written.
if {[info exists ::env(FLOW_GRADE_TCL)] && $::env(FLOW_GRADE_TCL) ne ""} {
    source $::env(FLOW_GRADE_TCL)
}
proc grade_step {step} {
    if {[info procs ::grade_$step] ne ""} {
        puts "grade: $step"
        ::grade_$step
    }
}

set_thread_count $::env(FLOW_THREADS)
