# Placement picture of an ECO 3 layout with the new cells marked: registers and clock gates in
# one colour, the selectors, inverters and hold cells in another
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name "u_depth.u_input.entry_base_q*" -highlight 0
    select -type Inst -name "u_depth.u_input.eco3_clock_gate*" -highlight 0
    select -type Inst -name "u_depth.u_input.eco3_*_gate" -highlight 1
    save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] $::env(IMAGE)
} false
