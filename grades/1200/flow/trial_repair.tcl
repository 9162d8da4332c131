# Setup repair of the trial placement with SLVT cells allowed, to measure the share it takes
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
# From the DEF, since a database keeps only the cell views it was written with
read_def $::env(DEF)
read_sdc $::env(SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source [file join $flow slvt.tcl]


estimate_parasitics -placement
slvt_share "before repair"
report_worst_slack -max -digits 1
repair_design
open_slvt
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
estimate_parasitics -placement
slvt_share "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(STAGE_DIR)/endpoint_slack.txt
set port_paths $::env(STAGE_DIR)/port_paths.txt
file delete $port_paths
foreach {direction port} {-from rsv_ready -from scan_en -from core_rst_n -to rsv_valid} {
    report_checks -path_delay max $direction [get_ports $port] -fields {fanout capacitance slew} -digits 1 >> $port_paths
}
write_db $::env(STAGE_DIR)/repaired.odb
write_verilog $::env(STAGE_DIR)/repaired.v
write_def $::env(STAGE_DIR)/repaired.def
