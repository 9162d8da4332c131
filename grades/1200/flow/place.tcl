# Placement stage of speed grade 1200
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(FLOORPLAN_DB)
source [file join $flow strict_sdc.tcl]
read_sdc $::env(SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $flow slvt.tcl]

global_placement -skip_io -density $place_density -random_seed $place_seed
source [file join $flow port_registers.tcl]
source [file join $flow scan_stitch.tcl]

global_placement -timing_driven -density $place_density -random_seed $place_seed
detailed_placement
check_placement -verbose

# Every endpoint constrained, every supply joined
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "constraints leave gaps"
}
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { error "$open_supplies supply pins on no net" }
foreach supply {VDD VSS} {
    check_power_grid -net $supply
}


# Timing at SS in func, with the port paths checked against the period less their budgets
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::env(STAGE_DIR)/endpoints_placed.txt

# Repair with LVT, then with SLVT on the paths that still miss
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_vt_swap
estimate_parasitics -placement
report_worst_slack -max -digits 1
open_slvt
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
close_slvt

# SLVT cells on paths with slack to spare go back to LVT
repair_timing -recover_power 100 -skip_size_down -setup_margin $setup_margin
detailed_placement
check_placement -verbose
foreach entry $port_registers {
    [lindex $entry 0] setPlacementStatus PLACED
}

estimate_parasitics -placement
slvt_share "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $::env(STAGE_DIR)/paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/hold.txt
set port_paths $::env(STAGE_DIR)/port_paths.txt
file delete $port_paths
foreach {direction port} {-from rsv_ready -from scan_en -from core_rst_n -to rsv_valid} {
    report_checks -path_delay max $direction [get_ports $port] -fields {fanout capacitance slew} -digits 1 >> $port_paths
}

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v
