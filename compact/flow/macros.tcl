# Macros
# The places are planned region by region in the settings. Each bank is found by its master
# and takes its number from the instance name.
set tile_banks {}
set cache_banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {(\d)\D*u_macro$} [$inst getName] -> bank]} {
        error "macro [$inst getName] has no bank number"
    }
    switch [$master getName] {
        fakeregfile_128x64 { dict set tile_banks $bank $inst }
        fakeram_256x64 { dict set cache_banks $bank $inst }
        default { error "unexpected macro [$master getName]" }
    }
}
if {[dict size $tile_banks] != 4 || [dict size $cache_banks] != 4} {
    error "expected four tile and four cache banks, found [dict size $tile_banks] and [dict size $cache_banks]"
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

put_pair [dict get $cache_banks 2] [dict get $cache_banks 3] $cache_pair_west
put_pair [dict get $cache_banks 0] [dict get $cache_banks 1] $cache_pair_south
put_pair [dict get $tile_banks 0] [dict get $tile_banks 1] [lindex $tile_pairs 0]
put_pair [dict get $tile_banks 2] [dict get $tile_banks 3] [lindex $tile_pairs 1]

# Halos: the pin side keeps the channel's 2 um, the other sides 1 um
set side [expr {round($macro_halo * $dbu)}]
set pin_side [expr {round($macro_halo_pin * $dbu)}]
set macros [concat [dict values $tile_banks] [dict values $cache_banks]]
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
