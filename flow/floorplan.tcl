# Floorplan stage
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_verilog $::env(NETLIST)
link_design gironde_smu
source [file join $flow strict_sdc.tcl]
read_sdc $::env(SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, with every flop already counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_swap [$master getName]]} {
        set master [$db findMaster [dict get $scan_swap [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Site and row pitch
set site_width 0.054
set row_height [expr {double([[$db findMaster $tap_cell] getHeight]) / $dbu}]

# Outline fixed at RTL freeze
set m $core_margin

set die_polygon [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]
set core_polygon [list $m $m  [expr {$die_width - $m}] $m  [expr {$die_width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}]  [expr {$notch_x - $m}] [expr {$die_height - $m}]  $m [expr {$die_height - $m}]]
puts [format "outline: die %.3f x %.3f um, notch corner at (%.3f, %.3f), cells %.1f um2, macros %.1f um2" \
    $die_width $die_height $notch_x $notch_y $cell_area $macro_area]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

source [file join $flow scan_swap.tcl]
source [file join $flow macros.tcl]
source [file join $flow pins.tcl]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join $flow power_grid.tcl]

# Utilization of the L
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "utilization: %.2f%% of an L core of %.1f um2" [expr {100 * $placed_area / $core_area}] $core_area]

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
