# Macros
# Each cache bank is two macros, its halves, found by bank and half from the instance name
set tile_banks {}
set cache_halves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    switch [$master getName] {
        fakeregfile_128x64 {
            if {![regexp {u_tile_ram_(\d)\D*u_macro$} $name -> bank]} { error "tile bank $name has no number" }
            dict set tile_banks $bank $inst
        }
        fakeram_256x64 {
            if {![regexp {u_cache_ram_(\d)\D*u_macro_(\d)$} $name -> bank half]} { error "cache macro $name has no bank and half" }
            dict set cache_halves $bank$half $inst
        }
        default { error "unexpected macro [$master getName]" }
    }
}
if {[dict size $tile_banks] != 4 || [dict size $cache_halves] != 8} {
    error "expected four tile banks and eight cache macros, found [dict size $tile_banks] and [dict size $cache_halves]"
}

# The rows and the M4 tracks meet only every 2.16 um, so a macro whose pins miss their
# tracks is refused rather than moved: its place is a planned figure
proc pins_off_tracks {inst} {
    upvar #0 block block
    set missed 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                set grid [$block findTrackGrid $layer]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    set tracks [$grid getGridY]
                } else {
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                    set tracks [$grid getGridX]
                }
                if {$centre ni $tracks} { incr missed }
            }
        }
    }
    return $missed
}

# A facing pair from its lower left corner: the west macro mirrored, so that its pins face
# the channel, and the east macro in R0, on the next site at the channel's width or more
proc put_pair {west east corner} {
    upvar #0 dbu dbu macro_halo_pin halo macro_channel channel core_margin margin site_width site
    lassign $corner x y
    set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
    set sites [expr {int(ceil(($x + $width + 2 * $halo + $channel - $margin) / $site - 1e-6))}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$margin + $sites * $site}] $y] -orientation R0 -exact
    foreach inst [list $west $east] {
        set missed [pins_off_tracks $inst]
        if {$missed} { error "[$inst getName] at $corner has $missed pins off their tracks" }
        $inst setPlacementStatus FIRM
    }
}

# A cache bank's halves face each other, so the half select sits in their channel
foreach {bank corner} $cache_pairs {
    put_pair [dict get $cache_halves ${bank}0] [dict get $cache_halves ${bank}1] $corner
}
put_pair [dict get $tile_banks 0] [dict get $tile_banks 1] [lindex $tile_pairs 0]
put_pair [dict get $tile_banks 2] [dict get $tile_banks 3] [lindex $tile_pairs 1]

# Halos: the pin side keeps the channel's 2 um, the other sides 1 um
set side [expr {round($macro_halo * $dbu)}]
set pin_side [expr {round($macro_halo_pin * $dbu)}]
set macros [concat [dict values $tile_banks] [dict values $cache_halves]]
foreach inst $macros {
    if {[$inst getOrient] eq "MY"} {
        odb::dbBox_create $inst $side $side $pin_side $side
    } else {
        odb::dbBox_create $inst $pin_side $side $side $side
    }
}

# The placer keeps cells out of rows, not out of halos, and the rows are cut at 1 um round
# each macro: a placement blockage covers the rest of each pin-side halo
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $side}]
        set x1 [expr {[$box xMax] + $pin_side}]
    } else {
        set x0 [expr {[$box xMin] - $pin_side}]
        set x1 [expr {[$box xMin] - $side}]
    }
    odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $side}] $x1 [expr {[$box yMax] + $side}]
}

# No macro may reach into another's halo, nor its halo out of the core
proc halo_box {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
}
foreach first $macros {
    lassign [halo_box $first] x0 y0 x1 y1
    foreach second $macros {
        if {$first eq $second} continue
        set box [$second getBBox]
        if {$x1 > [$box xMin] && [$box xMax] > $x0 && $y1 > [$box yMin] && [$box yMax] > $y0} {
            error "macro [$second getName] reaches into the halo of [$first getName]"
        }
    }
}
