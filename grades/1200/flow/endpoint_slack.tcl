# Setup slack of every endpoint and of the port paths, at SS in func
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(DB)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted wires on a routed layout, estimated ones before
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    set_propagated_clock [all_clocks]
    set spef $::env(STAGE_DIR)/extracted.spef
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# One line per endpoint
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(STAGE_DIR)/endpoint_slack.txt

# Port paths of the speed grade's review
set port_paths $::env(STAGE_DIR)/port_paths.txt
file delete $port_paths
foreach {direction port} {-from rsv_ready -from scan_en -from core_rst_n -to rsv_valid} {
    report_checks -path_delay max $direction [get_ports $port] -fields {fanout capacitance slew} -digits 1 >> $port_paths
}
report_worst_slack -max -digits 1
report_tns -digits 1
