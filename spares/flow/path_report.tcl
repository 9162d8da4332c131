# Worst slack of the paths through the ECO hooks and the register bits that an edit touches, on
# a routed layout with one corner's libraries and parasitics: setup (max) or hold (min)
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(DB)
source [file join $flow strict_sdc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "max"}]
proc worst {label args} {
    with_output_to_variable text { report_checks -path_delay $::side {*}$args -digits 1 }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no path for $label"
    }
    regexp -line {^Startpoint: (\S+)} $text -> start
    regexp -line {^Endpoint: (\S+)} $text -> end
    puts [format "%-34s %7.1f ps  %s -> %s" $label $slack $start $end]
    return $slack
}

puts "worst [expr {$side eq "max" ? "setup" : "hold"}] slack at $::env(CORNER)"
for {set lane 0} {$lane < 4} {incr lane} {
    worst "pass bit $lane" -through [get_nets "u_depth.u_test.pass\[$lane\]"]
    worst "hook $lane, output" -through [get_pins eco_hook_pass$lane/Y]
    foreach pin {A1 A2} {
        set net [get_nets -of_objects [get_pins eco_hook_pass$lane/$pin]]
        if {![string match *_low [get_full_name $net]]} {
            worst "hook $lane, $pin" -through [get_pins eco_hook_pass$lane/$pin]
        }
    }
}
worst "register read-back" -to [get_pins {u_regs.read_hold*/D}]
worst "register load, control bits" -to [get_pins [concat {u_regs.cfg_depth_leq*/D u_regs.cfg_depth_greater*/D} $::env(CONTROL_FLOPS)]]
worst "register load, all" -to [get_pins {u_regs.cfg_*/D}]
