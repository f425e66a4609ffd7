# Late macro clock for the latency check

source flow/common.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stages 12

# Put a chain of small buffers in front of the first line macro's clock pin
set inst [lindex [macros_of $line_master] 0 1]
set pin [$inst findITerm clk]
set net [$pin getNet]
$pin disconnect
set box [$inst getBBox]
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master "late_clock_buffer_$stage"]
    set next [odb::dbNet_create $block "late_clock_$stage"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $next
}
$pin connect $net
puts "clock_latency_spoil: $stages buffers in front of [$inst getName]/clk"

write_db $::env(CHECK_SPOILED_DB)
