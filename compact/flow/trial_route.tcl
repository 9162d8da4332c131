# Short detailed route of the global routes, for the violations it leaves in the pin
# channels and the corner
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
source [file join $flow pin_access.tcl]
set strips [block_pin_vias]
detailed_route -droute_end_iter $trial_route_iterations -drc_report_iter_step 1 -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
