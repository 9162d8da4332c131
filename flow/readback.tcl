# Hand-off views read back at one corner, on the block's own netlist or through its Liberty model
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
file mkdir $out

read_lef $::env(TECH_LEF)
if {$::env(SIDE) eq "model"} {
    # One instance of the block's abstract and Liberty model in the parent
    read_lef $views/$top.lef
    read_liberty $views/${top}_$corner.lib
    read_verilog $::env(PARENT)
    link_design $::env(PARENT_TOP)

    # The neighbours' registers are clocked when the block's reference registers are, so
    # the budgets count from a virtual clock with that latency
    set mode func
    source [file join $constraints clocks.sdc]
    set latency [open $::env(LATENCY)]
    foreach clock {core_clk cfg_clk} {
        if {[gets $latency line] < 0 || [lindex $line 0] ne $clock} {
            error "readback: no latency of $clock in $::env(LATENCY)"
        }
        lassign $line name early late
        set period [get_property [get_clocks $clock] period]
        create_clock -name ${clock}_outside -period $period
        set_clock_latency -min $early [get_clocks ${clock}_outside]
        set_clock_latency -max $late [get_clocks ${clock}_outside]
    }
    close $latency

    # Read again for the virtual clocks' uncertainty. The model's delay arcs carry no
    # derate, so the parent derates them as the chip would.
    source [file join $constraints clocks.sdc]
    set core_outside [list -clock core_clk_outside]
    set cfg_outside [list -clock cfg_clk_outside]
    source [file join $constraints derates.sdc]
    set timing_view 1
    source [file join $constraints environment.sdc]
    foreach interface {rasterizer texture fabric registers test} {
        source [file join $constraints $interface.sdc]
    }
    set_propagated_clock [get_clocks {core_clk cfg_clk}]
} else {
    # The routed netlist with the corner's SPEF
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/${top}_$corner.spef
}

if {$::env(SIDE) eq "mode"} {
    # A mode's constraints view alone, which must stand without the project's own files
    read_sdc $views/${top}_$::env(MODE).sdc
    set report [open $out/paths.txt w]
    foreach side {max min} {
        puts $report "readback: worst $side"
        with_output_to_variable text { report_checks -path_delay $side -digits 2 }
        puts $report $text
    }
    close $report
    puts "readback: $::env(MODE) constraints at $corner"
    exit
}

if {$::env(SIDE) eq "block"} {
    # The functional constraints that the Liberty model was written from
    set ::clock_tree_built 1
    read_sdc [file join $constraints view.sdc]
    set_propagated_clock [all_clocks]

    # Drivers without parasitics, each with the number of loads on its net
    set report [open $out/annotation.txt w]
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    puts $report $text
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set net [get_nets -of_objects [get_pins $name]]
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        puts $report "loads $name $loads"
    }
    close $report

    # Clock arrival at each budget's reference register, early and late, for the parent
    set latency [open $out/latency.txt w]
    foreach clock {core_clk cfg_clk} {
        set reference [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text { report_arrival -digits 3 $reference }
        if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> found early late] || $found ne $clock} {
            error "readback: no arrival of $clock at [get_full_name $reference]"
        }
        puts $latency "$clock $early $late [get_full_name $reference]"
    }
    close $latency
}

# Port paths by interface, lane 0 and bit 0 where a port is a vector
set reported_inputs {
    rast_valid rast_depth[0] rast_last
    reg_req reg_wdata[0]
    tex_req_valid[0] tex_req_u[0] tex_req_ref[0]
    rsv_ready
    fill_req_ready fill_rsp_valid fill_rsp_data[0]
    core_rst_n cfg_rst_n
    scan_en scan_in[0] scan_in[8]
}
set reported_outputs {
    rast_ready
    reg_ack reg_rdata[0]
    tex_req_ready[0]
    tex_rsp_valid[0] tex_rsp_vis[0]
    rsv_valid rsv_data[0]
    fill_req_valid fill_req_addr[7]
    scan_out[0] scan_out[8]
}

# Worst setup and hold path of each, one a clock
set report [open $out/paths.txt w]
foreach side {max min} {
    foreach port $reported_inputs {
        puts $report "readback: $port $side"
        with_output_to_variable text { report_checks -from [get_ports $port] -path_delay $side -digits 2 }
        puts $report $text
    }
    foreach port $reported_outputs {
        puts $report "readback: $port $side"
        with_output_to_variable text { report_checks -to [get_ports $port] -path_delay $side -digits 2 }
        puts $report $text
    }
}
close $report
puts "readback: $::env(SIDE) at $corner, [expr {2 * ([llength $reported_inputs] + [llength $reported_outputs])}] paths"
