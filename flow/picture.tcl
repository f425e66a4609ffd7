# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# Show cells, macros and pins, without the supply nets
# A routed layout also hides its signal wires, which would cover the macros and cells.
set hidden {Nets/Power Nets/Ground}
if {[info exists ::env(FLOW_HIDE_SIGNALS)]} {
    lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image {*}$options -width $::env(FLOW_WIDTH) $::env(FLOW_IMAGE)
