# Timing of an ECO round

# The extraction reaches the timer only through a SPEF read back, at both corners
proc read_extraction {spef} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Failing limits, and path groups under the margins that a round repairs to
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
