# ECO stage on the routed database
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]

# The stage always starts from the routed database and reads nothing of a later run, so it
# gives the same layout wherever and whenever it is rebuilt
read_db $::env(ROUTE_DB)
source [file join $flow strict_sdc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join $flow corner_slack.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source [file join $flow pin_access.tcl]

# Parasitics of the layout as it stands
source [file join $flow eco_timing.tcl]
set spef $::env(STAGE_DIR)/extracted.spef

proc write_result {} {
    write_db $::env(STAGE_DIR)/$::env(TOP).odb
    write_def $::env(STAGE_DIR)/$::env(TOP).def
    write_verilog $::env(STAGE_DIR)/$::env(TOP).v
}

read_extraction $spef
corner_slack "eco start"
set found [violations]
puts "eco: $found path groups and limits failing or under the margins"

# Repair rounds, each timed again with its own extraction
set round 0
set rounds_allowed 3
while {$found && $round < $rounds_allowed} {
    incr round
    remove_fillers
    global_route -start_incremental

    # Standing cells are locked while new and resized cells are legalised. They are kept by
    # name, because the setup repair may remove buffers.
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing [list [$inst getName] [[$inst getMaster] getName]] }
    }
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $eco_hold_margin
    set resized 0
    set locked {}
    foreach entry $standing {
        lassign $entry name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr resized
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: round $round, $resized cells resized"

    global_route -end_incremental
    set strips [block_pin_vias]
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
    unblock_pin_vias $strips
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    # Saved before extraction, which drops the router's patches
    write_result
    read_extraction $spef
    corner_slack "eco round $round"
    set found [violations]
    puts "eco: round $round leaves $found path groups and limits failing or under the margins"
}
if {!$round} {
    write_result
}
if {$found} {
    puts "eco: $found path groups and limits still failing or under the margins after $round rounds"
}

report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(STAGE_DIR)/limits.txt
report_design_area
