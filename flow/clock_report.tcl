# Clock arrival at every register and SRAM clock pin, at the one corner of LIBS
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Parasitics, from CLOCK_SPEF when given
# The extraction reaches the timer only through a SPEF, so it is written beside the table and
# read back. Timed straight after the extraction, the routed tree had no wire delay at all.
set output $::env(OUTPUT)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    set spef [file rootname $output].spef
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# Registers on port paths
# A flop counts when a port whose delay is set on the flop's own clock reaches it, or is reached
# from it, through as much logic as the timer follows. Paths between a port and a flop of the
# other clock are crossings, bounded without clock latency, so they don't count. A port tied to
# a constant reaches no register and is passed over.
set port_clocks [dict create]
set untimed {}
set constant 0
proc mark_port {port cells ends side} {
    upvar #0 port_clocks port_clocks untimed untimed constant constant
    set names {}
    foreach cell $cells {
        if {[get_full_name $cell] ne ""} { lappend names [[sta::sta_to_db_inst $cell] getName] }
    }
    if {![llength $names]} {
        incr constant
    } elseif {![llength $ends]} {
        lappend untimed [get_full_name $port]
    } else {
        set clock [get_full_name [get_property [lindex $ends 0] $side]]
        foreach name $names { dict lappend port_clocks $name $clock }
    }
}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    mark_port $port [get_fanout -from $port -endpoints_only -only_cells] \
        [find_timing_paths -from $port -path_delay max -group_path_count 1] startpoint_clock
}
foreach port [all_outputs] {
    mark_port $port [get_fanin -to $port -startpoints_only -only_cells] \
        [find_timing_paths -to $port -path_delay max -group_path_count 1] endpoint_clock
}

# One line a clock pin: rising arrival midway between early and late, which is the arrival
# without derates. A pin with no clock, or a port with no timed path, goes into the table too,
# and the judging script fails on it.
set out [open $output w]
foreach port $untimed {
    puts $out "# untimed port $port"
}
puts $out "clock\tpin\tkind\tarrival_ps\tport"
set count 0
set on_ports 0
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        set kind flop
        set pins [list "[$inst getName]/CLK"]
    } elseif {[[$inst getMaster] isBlock]} {
        set kind sram
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend pins "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    } else {
        continue
    }
    set clocks {}
    if {[dict exists $port_clocks [$inst getName]]} { set clocks [dict get $port_clocks [$inst getName]] }
    foreach pin $pins {
        with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
        if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
            set arrival [format %.3f [expr {($early + $late) / 2}]]
        } else {
            set clock none
            set arrival none
        }
        set port [expr {$clock in $clocks}]
        puts $out [join [list $clock $pin $kind $arrival $port] \t]
        incr count
        incr on_ports $port
    }
}
close $out
puts "clock report: $count clock pins, $on_ports on port paths, $constant constant ports, [llength $untimed] ports without a timed path"
