# Clock tree stage of the spare-cell base
# The tree builder balances a sampler lane's branch behind its unit clock gate coarsely, and
# that lane's registers came 32 ps after the mean, its small groups up to 40. A unit gate whose
# registers arrive more than clock_late_gate_limit after the mean at SS is therefore fed one
# buffer earlier, from that buffer's input, before the release's stage repairs the design.
set flow [file dirname [info script]]
source [file join $flow settings.tcl]

# Rising-edge arrival at a pin at SS, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene ss -digits 2 $pin }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc is_clock_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Register clock pins behind a gate's output, through buffers, and through other gates when
# asked
proc gate_registers {net {through_gates 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[gate_registers [$output getNet] $through_gates]
                }
            }
        } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} { lappend found {*}[gate_registers $output 1] }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
            lappend found "[$inst getName]/CLK"
        }
    }
    return $found
}

proc retap_late_gates {limit} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock"] {
        if {[string match spare_* [get_full_name $pin]]} continue
        set total [expr {$total + [clock_arrival $pin]}]
        incr count
    }
    set mean [expr {$total / $count}]

    # Only gates that feed other gates, judged by every register behind them. The small groups
    # below such a gate are within the port window once its branch is on time.
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set pins [gate_registers $output 1]
        if {[llength $pins] == [llength [gate_registers $output]]} continue
        set sum 0.0
        foreach name $pins { set sum [expr {$sum + [clock_arrival [get_pins $name]]}] }
        set late [expr {$sum / [llength $pins] - $mean}]
        if {$late <= $limit} continue
        set input [$inst findITerm CLK]
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_clock_buffer $driver]} continue
        set upper [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $upper
        puts [format "clock gate %s (%d registers, %.1f ps after the mean of %.1f ps) fed from %s" \
            [$inst getName] [llength $pins] $late $mean [$upper getName]]
        incr moved
    }
    puts "late clock gates fed one buffer earlier: $moved"
}

# Once the tree stands with its macro clocks, and the constraints are read again for it
rename clock_tree_synthesis release_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    release_clock_tree_synthesis {*}$args
    set ::retap_pending 1
}
set ::retap_pending 0
rename repair_design release_repair_design
proc repair_design {args} {
    if {$::retap_pending} {
        set ::retap_pending 0
        retap_late_gates $::clock_late_gate_limit
    }
    release_repair_design {*}$args
}

source [file join $flow release_cts.tcl]
