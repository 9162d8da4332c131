# Pins copied from release 1.1's final layout
# Every signal pin takes the layer, shape and place that it has there, so the grade drops
# into the chip in release 1.1's place. The supply pins come from the power grid.
set release_def $::env(G1200_RELEASE_DEF)
set handle [open $release_def]
set text [read $handle]
close $handle
if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units]} { error "$release_def has no units" }
if {![regexp {\nPINS [0-9]+ ;\n(.*?)\nEND PINS} $text -> pins_text]} { error "$release_def has no pins" }

set released {}
foreach entry [regexp -all -inline {\- [^;]*;} $pins_text] {
    if {![regexp {^- (\S+) \+ NET \S+ .*\+ USE (\S+)} $entry -> name use]} { error "can't read pin: $entry" }
    if {$use in {POWER GROUND}} continue
    if {[regexp -all {\+ LAYER} $entry] != 1} { error "pin $name has more than one shape" }
    if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x0 y0 x1 y1]} {
        error "can't read the shape of pin $name"
    }
    if {![regexp {\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} $entry -> x y]} {
        error "pin $name is not placed facing north"
    }
    dict set released $name [list $layer \
        [expr {($x + ($x0 + $x1) / 2.0) / $def_units}] [expr {($y + ($y0 + $y1) / 2.0) / $def_units}] \
        [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
}

set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $released $name]} { error "port $name has no pin in release 1.1's layout" }
    lassign [dict get $released $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict unset released $name
    incr placed
}
if {[dict size $released]} { error "release 1.1's pins [dict keys $released] have no port" }
puts "pins copied from release 1.1's layout: $placed"
