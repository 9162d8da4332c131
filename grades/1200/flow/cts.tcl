# Clock tree stage of speed grade 1200
# Release 1.1's stage runs first, with LVT cells. The registers that rsv_ready enables sit in
# rows at their pins near the clock root, so the tree may clock them before its mean, while
# the input's fixed 550 ps budget counts from that mean. Leaf nets of such registers that
# miss get buffers until they are clocked just after the mean, and the repair runs again,
# with SLVT only for what LVT leaves.

# The tree builder alone sees the SLVT libraries: with them barred it built a tree two levels
# deeper and 30 ps later than release 1.1's, though it places only the LVT buffers it is given
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    unset_dont_use $::slvt_cells
    set_dont_use [lsearch -all -inline -not -exact $::dont_use $::slvt_cells]
    build_clock_tree {*}$args
    set_dont_use $::slvt_cells
}
source [file join [file dirname [info script]] release_cts.tcl]
source [file join $flow slvt.tcl]

# The chip balances its tree to release 1.1's insertion delay, so a buffer at the root
# makes up what this tree lacks of it
set root_net [[$block findBTerm core_clk] getNet]
set root_loads [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? [iterm_name $iterm] : [continue]} }]
set before [rise_arrival [lindex $root_loads 0]]
if {$mean < $clock_insertion_target - $clock_insertion_tolerance} {
    insert_buffer -net [$root_net getName] -buffer_cell $clock_root_delay_buffer -buffer_name clock_root_delay \
        -net_name clock_root_delay
    estimate_parasitics -placement
    set shift [expr {[rise_arrival [lindex $root_loads 0]] - $before}]
    set mean [expr {$mean + $shift}]
    puts [format "root delay: %s adds %.1f ps, mean register latency %.1f ps at SS against %.1f ps" \
        $clock_root_delay_buffer $shift $mean $clock_insertion_target]
}

# Registers at the end of rsv_ready's paths that are short of the margin
set lagged {}
foreach path [find_timing_paths -from [get_ports rsv_ready] -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_margin] {
    set pin [get_property $path endpoint]
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    dict set lagged [$inst getName] [$inst findITerm CLK]
}
set groups {}
dict for {name clock_pin} $lagged {
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
}
puts "registers behind rsv_ready short of the margin: [dict size $lagged], on [dict size $groups] leaf nets"

# A buffer in front of each group clocked before the mean plus the lag: the larger one for a
# group before the mean, the smaller one for a group already past it
proc group_arrival {clock_pins} {
    set arrivals [lmap pin $clock_pins { rise_arrival [iterm_name $pin] }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set lag_buffers 0
dict for {net_name clock_pins} $groups {
    set arrival [group_arrival $clock_pins]
    if {$arrival >= $mean + $port_register_clock_lag} continue
    set cell [expr {$arrival < $mean ? $port_register_clock_buffer : $port_register_clock_small_buffer}]
    set x 0
    set y 0
    foreach pin $clock_pins {
        lassign [centre [$pin getInst]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set location [list [expr {double($x) / [llength $clock_pins] / $dbu}] [expr {double($y) / [llength $clock_pins] / $dbu}]]
    insert_buffer -buffer_cell $cell -location $location -load_pins [lmap pin $clock_pins { iterm_name $pin }] \
        -buffer_name port_clock -net_name port_clock
    incr lag_buffers
}
estimate_parasitics -placement
dict for {net_name clock_pins} $groups {
    puts [format "port registers of leaf %s: %d at %.1f ps at SS, the mean at %.1f ps" $net_name \
        [llength $clock_pins] [group_arrival $clock_pins] $mean]
}
puts "lag buffers: $lag_buffers"
detailed_placement

# Repair again with the new latencies
estimate_parasitics -placement
corner_slack "after port register lag"
repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_vt_swap
open_slvt
repair_timing -setup -setup_margin $setup_margin -skip_remap
close_slvt

# SLVT cells on paths with slack to spare go back to LVT
repair_timing -recover_power 100 -skip_size_down -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
corner_slack "after second repair"
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $::env(STAGE_DIR)/paths.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/hold.txt
set port_paths $::env(STAGE_DIR)/port_paths.txt
file delete $port_paths
foreach {direction port} {-from rsv_ready -from scan_en -from core_rst_n -to rsv_valid} {
    report_checks -path_delay max $direction [get_ports $port] -format full_clock_expanded -digits 1 >> $port_paths
}

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def
