# Detailed route stage
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(GLOBAL_ROUTE_DB)
source [file join $flow strict_sdc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join $flow corner_slack.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
source [file join $flow pin_access.tcl]
set strips [block_pin_vias]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
unblock_pin_vias $strips

# Fillers in every gap of the rows, after routing so that no wire has to avoid them
filler_placement $filler_cells
global_connect
check_placement -verbose

# Saved before extraction, which drops the router's patches
write_db $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def

# The extraction reaches the timer only through a SPEF read back, at both corners
set spef $::env(STAGE_DIR)/extracted.spef
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
corner_slack "routed"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/hold.txt
