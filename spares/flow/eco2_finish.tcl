# ECO 2, in metal only: the spliced layout, checked, timed and saved
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_def $::env(SPLICED_DEF)
source [file join $flow strict_sdc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join $flow corner_slack.tcl]
source [file join $flow eco_timing.tcl]
source [file join $flow eco1_procs.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Markers and opens of the whole layout, routing nothing
detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
puts "eco2: [check_wiring] wiring faults"

# Scan chains, in the placement log's form
log_scan_chains [expr {$scan_chains_core + $scan_chains_cfg}]

write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

read_extraction $::env(STAGE_DIR)/extracted.spef
corner_slack "eco2 end"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/hold.txt
report_checks -path_delay max -through [get_pins eco_hook_pass*/Y] -group_path_count 8 -digits 1 > $::env(STAGE_DIR)/hooks.txt
report_checks -path_delay min -through [get_pins eco_hook_pass*/Y] -group_path_count 8 -digits 1 >> $::env(STAGE_DIR)/hooks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(STAGE_DIR)/limits.txt
