# Power of every instance in one run's window
foreach variable {LIBS NETLIST TOP SDC SPEF SCOPE VCD OUTPUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL: $variable is not set"
        exit 1
    }
}
foreach path [concat $::env(LIBS) [list $::env(NETLIST) $::env(SDC) $::env(SPEF) $::env(VCD)]] {
    if {![file readable $path]} {
        puts "FAIL: $path is missing"
        exit 1
    }
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
read_vcd -scope $::env(SCOPE) $::env(VCD)

# The group totals come first, for the check against the instances. The last line gives the
# instance count, so a report cut short can be told from a whole one.
set cells [get_cells *]
sta::redirect_file_begin $::env(OUTPUT).part
puts "netlist: $::env(NETLIST)"
puts "parasitics: $::env(SPEF)"
puts "activity: $::env(VCD)"
report_activity_annotation
report_power -digits 10
report_power -instances $cells -digits 10
puts "instances: [llength $cells]"
sta::redirect_file_end
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
