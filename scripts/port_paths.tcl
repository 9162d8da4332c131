# Worst setup and hold slack from each group of input ports, at SS and FF on a layout's own
# extraction, and the worst setup path of the listed ports
source [file join $::env(FLOW) settings.tcl]
source [file join $::env(FLOW) read_design.tcl]
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}

proc worst {side pattern} {
    with_output_to_variable text {
        report_checks -path_delay $side -from [get_ports $pattern] -format slack_only -digits 1
    }
    set worst ""
    foreach {line slack} [regexp -all -inline -line {^\S.*?\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

puts [format "%-18s %10s %10s" group "setup ss" "hold ff"]
foreach pattern $::env(PORT_GROUPS) {
    puts [format "%-18s %10s %10s" $pattern [worst max $pattern] [worst min $pattern]]
}

foreach port $::env(PATH_PORTS) {
    report_checks -path_delay max -from [get_ports $port] -fields {fanout capacitance slew} -digits 1
}
