# Placement stage of the spare-cell base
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
source [file join $flow pool.tcl]

# Hooks go in before placement, so that placement and every repair see them
insert_hooks

global_placement -skip_io -density $place_density -random_seed $place_seed
source [file join $flow scan_stitch.tcl]

# Spares after the stitch, which would stop on a flop whose clock reaches no port
write_def $::env(STAGE_DIR)/stitched.def
exec $::env(PYTHON) $::env(POOL_PLANNER) --def $::env(STAGE_DIR)/stitched.def --lef {*}$::env(CELL_LEFS) \
    --spec $::env(POOL_SPEC) --tile-pairs {*}$spare_tile_pairs --output $::env(STAGE_DIR)/pool.tsv >@ stdout
insert_pool $::env(STAGE_DIR)/pool.tsv

global_placement -timing_driven -density $place_density -random_seed $place_seed
detailed_placement
check_placement -verbose

# Every endpoint constrained but the spare flops, whose clock is tied low; every supply joined
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set spare_clocks 0
set kept {}
foreach line [split $gaps \n] {
    if {[regexp {^\s*spare_c\d+_\d+/CLK\s*$} $line]} {
        incr spare_clocks
    } elseif {[string trim $line] ne ""} {
        lappend kept $line
    }
}
if {[llength $kept] == 1 && [regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $kept 0] -> count]
        && $count == $spare_clocks} {
    set kept {}
}
puts "check_setup: $spare_clocks spare flop clocks tied low, left out"
if {[llength $kept]} {
    puts [join $kept \n]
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

# Timing at SS in func
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $::env(STAGE_DIR)/paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/hold.txt
report_checks -path_delay max -through [get_pins eco_hook_pass*/Y] -group_path_count 4 -digits 1 > $::env(STAGE_DIR)/hooks.txt

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v
