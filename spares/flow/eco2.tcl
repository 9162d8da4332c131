# ECO 2 on the spare-cell base, in metal only: the netlist edit
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(START_DB)
source [file join $flow strict_sdc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

# Connections only
source $::env(EDIT_PLAN)
set touched {}
# Spares and hooks are kept from every repair, so they are freed for the edit
set freed {}
foreach entry $eco_rewires {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set freed [$inst getName] 1
    }
}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco2: net $name is already in the design" }
    odb::dbNet_create $block $name
}
if {[llength $eco_cells]} { error "eco2: the edit would add cells" }
foreach entry $eco_rewires {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "eco2: cannot move $name $pin to $net_name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        dict set losing [$old getName] 1
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched $net_name 1
}
foreach name [dict keys $freed] {
    if {$name ni $eco_spares} { [$block findInst $name] setDoNotTouch 1 }
}
puts "eco2: [llength $eco_spares] spares used, [llength $eco_rewires] pins moved, [dict size $touched] nets touched"
set handle [open $::env(STAGE_DIR)/touched.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# A net that lost a pin is routed anew, so that no stub of its old wire stays. One that only
# gained pins keeps its wire, which the router extends, and so keeps its upper layers.
set unwired 0
foreach name [dict keys $losing] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco2: wires of $unwired nets removed"

write_db $::env(STAGE_DIR)/edited.odb
write_def $::env(STAGE_DIR)/edited.def
set handle [open $::env(STAGE_DIR)/rerouted.txt w]
puts $handle [join [lsort [concat $eco_nets [dict keys $losing]]] \n]
close $handle
