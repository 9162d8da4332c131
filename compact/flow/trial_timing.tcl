# Setup slack of every endpoint and of the tightest port paths, at SS in func
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(DB)
set stage $::env(TIMING_STAGE)
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted wires on a routed layout, global routes after the tree, estimates before it
switch $stage {
    routed {
        set_propagated_clock [all_clocks]
        set spef $::env(STAGE_DIR)/extracted.spef
        extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
        write_spef $spef
        read_spef $spef
    }
    global_route {
        set_propagated_clock [all_clocks]
        global_route
        estimate_parasitics -global_routing
    }
    placed {
        estimate_parasitics -placement
    }
    default { error "unknown stage $stage" }
}

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(STAGE_DIR)/endpoint_slack.txt

set port_paths $::env(STAGE_DIR)/port_paths.txt
file delete $port_paths
foreach port $trial_ports {
    report_checks -path_delay max -from [get_ports $port] -fields {fanout capacitance slew} -digits 1 >> $port_paths
}
report_worst_slack -max -digits 1
report_tns -digits 1

# Registers of the resolve link, for their clock arrival against the port skew window
set handle [open $::env(STAGE_DIR)/resolve_registers.txt w]
set registers [concat [get_fanout -from [get_ports rsv_* -filter "direction == input"] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports rsv_* -filter "direction == output"] -startpoints_only -only_cells]]
set names [lsort -unique [lmap register $registers { get_full_name $register }]]
foreach name $names {
    if {$name ne ""} { puts $handle $name }
}
close $handle
