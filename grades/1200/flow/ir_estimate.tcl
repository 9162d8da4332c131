# Static IR drop of the grid at the planned power, at the floorplan or at placement
# At the floorplan the cells are spread by a quick placement in this session only. Each
# cell draws the planned cell power in proportion to its area, and each SRAM the planned
# macro power, so the figure measures the grid rather than one workload.
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(DB)
read_sdc $::env(SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
    global_placement -skip_io -density $place_density -random_seed $place_seed
    detailed_placement
}

# Sheet resistance of the upper layers, which the platform leaves at zero
foreach {layer ohms} {M8 0.401 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macros 0
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set watts [expr {$plan_macro_power * 1e-3}]
        incr macros
    } elseif {[$master getType] eq "CORE"} {
        set watts [expr {$plan_cell_power * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
puts [format "planned power: %.1f mW, %d macros at %.1f mW each" [expr {$total * 1e3}] $macros $plan_macro_power]

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach supply {VDD VSS} {
    analyze_power_grid -net $supply -voltage_file $::env(STAGE_DIR)/$supply.voltage.csv
}
