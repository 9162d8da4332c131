# ECO 1 on the released layout: GREATER and GEQUAL depth functions
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(START_DB)
source [file join $flow strict_sdc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join $flow corner_slack.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
source [file join $flow pin_access.tcl]
source [file join $flow eco_timing.tcl]
source [file join $flow eco1_procs.tcl]

# Start cells, without fillers, which are placed anew
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
puts "eco1: [dict size $start_cells] start cells"

# Netlist edit
global_route -start_incremental
source $::env(EDIT_PLAN)
set touched {}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco1: net $name is already in the design" }
    odb::dbNet_create $block $name
}
set added {}
foreach entry $eco_cells {
    lassign $entry name master pins
    if {[$block findInst $name] ne "NULL"} { error "eco1: cell $name is already in the design" }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco1: no net $net_name for $name $pin" }
        [$inst findITerm $pin] connect $net
        dict set touched $net_name 1
    }
    lappend added $inst
}
foreach entry $eco_rewires {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "eco1: cannot move $name $pin to $net_name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set touched [$old getName] 1 }
    $iterm disconnect
    $iterm connect $net
    dict set touched $net_name 1
}
puts "eco1: [llength $added] cells added, [llength $eco_rewires] pins moved, [dict size $touched] nets touched"

# The wires of every net whose pins changed are routed again
set unwired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco1: wires of $unwired nets removed"

# New cells go into free sites near the cells they connect to, with every start cell locked
place_near_connections $added
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose

# Incremental route
global_route -end_incremental
set strips [block_pin_vias]
detailed_route -output_drc $::env(STAGE_DIR)/drc_edit.rpt -verbose 1
unblock_pin_vias $strips
filler_placement $filler_cells
global_connect
check_placement -verbose

# Timing of the edited layout, from our own extraction
read_extraction $::env(STAGE_DIR)/edited.spef
corner_slack "eco1 edited"
set found [violations]
puts "eco1: $found path groups and limits failing or under the margins"

# Repair round. Start cells stay locked, so that none of them moves while the repair adds
# buffers and sizes cells.
if {$found} {
    remove_fillers
    global_route -start_incremental
    lock_start_cells
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal

    # Hold is repaired only when an end is under the margin. The repair also pads every end
    # that meets hold narrowly, which would spend hundreds of buffers of the ECO's cell budget.
    if {[worst_slack min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement
    unlock_start_cells
    check_placement -verbose
    global_route -end_incremental
    set strips [block_pin_vias]
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
    unblock_pin_vias $strips
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# Scan chains, in the placement log's form
log_scan_chains [expr {$scan_chains_core + $scan_chains_cfg}]

# Saved before extraction, which drops the router's patches
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

read_extraction $::env(STAGE_DIR)/extracted.spef
corner_slack "eco1 end"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(STAGE_DIR)/limits.txt
report_design_area
