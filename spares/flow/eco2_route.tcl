# ECO 2, in metal only: the edit's nets routed in a scratch design whose other wires are held
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
source [file join $flow pin_access.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Nets routed anew keep below M6, so that M6 to M9 and their vias stay the base's. Nets that
# only gained pins keep their wire, which the router extends.
set rerouted {}
set handle [open $::env(REROUTED)]
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco2: no net $name in the scratch design" }
    lappend rerouted $name
}
close $handle
set_net_routing -layers M2-M5 [get_nets $rerouted]

global_route
set strips [block_pin_vias]
detailed_route -output_drc $::env(STAGE_DIR)/drc_scratch.rpt -verbose 1
unblock_pin_vias $strips
write_def $::env(STAGE_DIR)/scratch_routed.def
