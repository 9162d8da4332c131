# Pins
# Every signal pin keeps the edge, the order along it, the layer and the shape that release
# 1.1's final layout gives it, so the chip's netlist and bus order stay as they are. Only the
# positions change: each edge of the smaller L is release 1.1's edge scaled to its length,
# and each pin is then put on the nearest free track of its layer, in order.
set release_def $::env(COMPACT_RELEASE_DEF)
set handle [open $release_def]
set text [read $handle]
close $handle
if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units]} { error "$release_def has no units" }
if {![regexp {\nDIEAREA ([^;]*);} $text -> die_text]} { error "$release_def has no die area" }
if {![regexp {\nPINS [0-9]+ ;\n(.*?)\nEND PINS} $text -> pins_text]} { error "$release_def has no pins" }

# Release 1.1's corners, in the order the floorplan draws the L
set release_corners [lmap value [regexp -all -inline {\-?[0-9]+} $die_text] { expr {double($value) / $def_units} }]
if {[llength $release_corners] != 12} { error "release 1.1's die is not an L: $release_corners" }

# The same corners on the smaller L, in release 1.1's order
set release_xs [lsort -real -unique [lmap {x y} $release_corners { set x }]]
set release_ys [lsort -real -unique [lmap {x y} $release_corners { set y }]]
if {[llength $release_xs] != 3 || [llength $release_ys] != 3} { error "release 1.1's die is not an L: $release_corners" }
set corners {}
foreach {x y} $release_corners {
    lappend corners [lindex [list 0 $notch_x $die_width] [lsearch -real $release_xs $x]] \
        [lindex [list 0 $notch_y $die_height] [lsearch -real $release_ys $y]]
}

# Edge of a pin centre on an outline, as the index of its first corner, or -1
proc edge_of {outline x y} {
    set count [expr {[llength $outline] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lrange $outline [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
        set next [expr {($index + 1) % $count}]
        lassign [lrange $outline [expr {2 * $next}] [expr {2 * $next + 1}]] x1 y1
        if {$x0 == $x1 && abs($x - $x0) < 0.5 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} { return $index }
        if {$y0 == $y1 && abs($y - $y0) < 0.5 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} { return $index }
    }
    return -1
}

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
    set cx [expr {($x + ($x0 + $x1) / 2.0) / $def_units}]
    set cy [expr {($y + ($y0 + $y1) / 2.0) / $def_units}]
    set width [expr {double($x1 - $x0) / $def_units}]
    set height [expr {double($y1 - $y0) / $def_units}]
    set edge [edge_of $release_corners $cx $cy]
    if {$edge < 0} { error "pin $name of release 1.1 is on no edge of its die" }
    dict set released $name [list $edge $layer $cx $cy $width $height]
}

# Track positions of a layer across its own direction, in um
proc track_positions {layer_name} {
    upvar #0 block block dbu dbu
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    lmap position $positions { expr {double($position) / $dbu} }
}

# Scale each edge, then take tracks in order along it: a pin never shares or passes its
# neighbour's track
set placed 0
set count [expr {[llength $corners] / 2}]
for {set edge 0} {$edge < $count} {incr edge} {
    set next [expr {($edge + 1) % $count}]
    lassign [lrange $release_corners [expr {2 * $edge}] [expr {2 * $edge + 1}]] rx0 ry0
    lassign [lrange $release_corners [expr {2 * $next}] [expr {2 * $next + 1}]] rx1 ry1
    lassign [lrange $corners [expr {2 * $edge}] [expr {2 * $edge + 1}]] x0 y0
    lassign [lrange $corners [expr {2 * $next}] [expr {2 * $next + 1}]] x1 y1
    set vertical [expr {$rx0 == $rx1}]

    set members {}
    dict for {name pin} $released {
        lassign $pin pin_edge layer cx cy
        if {$pin_edge != $edge} continue
        if {$vertical} {
            set along [expr {$y0 + ($cy - $ry0) * ($y1 - $y0) / ($ry1 - $ry0)}]
        } else {
            set along [expr {$x0 + ($cx - $rx0) * ($x1 - $x0) / ($rx1 - $rx0)}]
        }
        lappend members [list $along $name]
    }
    if {![llength $members]} continue
    set members [lsort -real -index 0 $members]

    set last {}
    foreach member $members {
        lassign $member along name
        lassign [dict get $released $name] pin_edge layer cx cy width height
        if {![info exists tracks($layer)]} { set tracks($layer) [track_positions $layer] }
        set best {}
        foreach track $tracks($layer) {
            if {[dict exists $last $layer] && $track <= [dict get $last $layer] + 1e-6} continue
            if {$best eq "" || abs($track - $along) < abs($best - $along)} { set best $track }
            if {$track > $along} break
        }
        if {$best eq ""} { error "no track left for pin $name on $layer" }
        dict set last $layer $best
        if {$vertical} {
            set x [expr {$x0 + ($cx - $rx0)}]
            set y $best
        } else {
            set x $best
            set y [expr {$y0 + ($cy - $ry0)}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict unset released $name
        incr placed
    }
}
if {[dict size $released]} { error "pins [dict keys $released] were not placed" }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin in release 1.1's layout" }
}
puts "pins respread from release 1.1's layout: $placed"
