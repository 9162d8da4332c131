# Setup slack at SS of the derivative's new paths: the tag compare in S2 from the compare register, the read data out of
# the cache macros through the half select, and the addresses and enables into them
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(DB)
if {$::env(TIMING_STAGE) ne "placed"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(TIMING_STAGE) eq "placed"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    global_route
    estimate_parasitics -global_routing
}

set cache_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $cache_macros] != 8} { error "expected eight cache macros, found [llength $cache_macros]" }

proc path_slack {label args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} { error "no path for $label" }
    set path [lindex $paths 0]
    puts [format "path %-22s slack %7.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max {*}$args -fields {fanout capacitance slew} -digits 1
}

set compare_register [get_cells -hierarchical u_sampler.u_issue.compare_blocks*]
if {![llength $compare_register]} { error "no compare register in S2" }
# The compare register's worst path runs through the tag read and compare into the miss register
path_slack tag_compare -from $compare_register
path_slack macro_read_data -from $cache_macros
path_slack macro_inputs -to $cache_macros
