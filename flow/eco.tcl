# ECO stage on the routed database
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]

# A round starts from the routed database, or from the last round's result when a sign-off
# run has extracted that result since, from the same routed database. Only then do the
# sign-off SPEF files describe the layout that the round edits.
set final $::env(STAGE_DIR)/$::env(TOP).odb
set source_record $::env(STAGE_DIR)/source.txt
set route_digest [lindex [exec sha256sum $::env(ROUTE_DB)] 0]
set spef_files {}
foreach corner {ss ff} variable {SPEF_SS SPEF_FF} {
    if {[info exists ::env($variable)] && [file exists $::env($variable)]} { dict set spef_files $corner $::env($variable) }
}
set start $::env(ROUTE_DB)
if {[dict size $spef_files] == 2 && [file exists $final] && [file exists $source_record]} {
    set record [open $source_record]
    set recorded [string trim [read $record]]
    close $record
    set fresh 1
    dict for {corner path} $spef_files {
        if {[file mtime $path] <= [file mtime $final]} { set fresh 0 }
    }
    if {$recorded eq $route_digest && $fresh} { set start $final }
}
if {$start eq $::env(ROUTE_DB)} {
    set spef_files {}
    set round_start "the routed database"
} else {
    file copy -force $final $::env(STAGE_DIR)/previous.odb
    set start $::env(STAGE_DIR)/previous.odb
    set round_start "the last round's result"
}
puts "eco: round on $round_start"
read_db $start
source [file join $flow strict_sdc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join $flow corner_slack.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source [file join $flow pin_access.tcl]
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

# Parasitics: the sign-off run's SPEF of each corner, if it holds exactly the routed nets
# of the database, else our own extraction
proc spef_nets {path} {
    set names {}
    set map {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
            dict set map $key $name
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            if {[dict exists $map $name]} { set name [dict get $map $name] }
            dict set names [string map {\\ {}} $name] 1
        }
    }
    close $file
    return $names
}
proc same_nets {path} {
    upvar #0 block block
    set routed {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set routed [string map {\\ {}} [$net getName]] 1
    }
    set extracted [spef_nets $path]
    foreach name [dict keys $extracted] {
        if {![dict exists $routed $name]} { return 0 }
    }
    foreach name [dict keys $routed] {
        if {![dict exists $extracted $name]} { return 0 }
    }
    return 1
}
set signoff_spef {}
dict for {corner path} $spef_files {
    if {[same_nets $path]} {
        dict set signoff_spef $corner $path
    } else {
        puts "eco: $path was extracted from other nets, so it is not read"
    }
}
proc read_parasitics {} {
    upvar #0 rules rules signoff_spef signoff_spef
    if {[dict size $signoff_spef] == 2} {
        dict for {corner path} $signoff_spef {
            read_spef -corner $corner $path
            puts "eco: parasitics at $corner from $path"
        }
    } else {
        # The extraction reaches the timer only through a SPEF read back, at both corners
        set spef $::env(STAGE_DIR)/extracted.spef
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        foreach corner {ss ff} {
            read_spef -corner $corner $spef
        }
        puts "eco: parasitics from our own extraction"
    }
}
read_parasitics
corner_slack "eco start"

# Failing limits, and path groups under the margins that the round repairs to
proc violations {} {
    upvar #0 eco_setup_margin setup_margin eco_hold_margin hold_margin
    set count 0
    foreach kind {-max_slew -max_capacitance -max_fanout} {
        with_output_to_variable text { report_check_types $kind -violators }
        incr count [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
    }
    foreach {side margin} [list max $setup_margin min $hold_margin] {
        with_output_to_variable text { report_checks -path_delay $side -format slack_only }
        foreach {line slack} [regexp -all -inline -line {^\S.*?\s+(-?[0-9.]+)$} $text] {
            if {$slack < $margin} { incr count }
        }
    }
    return $count
}
set found [violations]
puts "eco: $found path groups and limits failing or under the margins"

if {$found} {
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
    puts "eco: $resized cells resized"

    global_route -end_incremental
    set strips [block_pin_vias]
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
    unblock_pin_vias $strips
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# Saved before extraction, which drops the router's patches
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v
set record [open $source_record w]
puts $record $route_digest
close $record

if {$found} {
    set signoff_spef {}
    read_parasitics
    corner_slack "eco end"
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(STAGE_DIR)/limits.txt
report_design_area
