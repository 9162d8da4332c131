# Hand-off views of the final database
set flow [file dirname [info script]]
source [file join $flow settings.tcl]
source [file join $flow read_design.tcl]
read_db $::env(DB)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set top $::env(TOP)
set out $::env(OUT_DIR)
set constraints [file normalize [file join $flow .. constraints]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The die outline as rectangles in um, one per vertical slab between the vertices' x
proc outline_rectangles {} {
    upvar #0 block block dbu dbu
    set points [[$block getDieAreaPolygon] getPoints]
    set edges [lmap a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] { list {*}$a {*}$b }]
    set xs [lsort -real -unique [lmap point $points { lindex $point 0 }]]
    set rectangles {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set middle [expr {($x0 + $x1) / 2.0}]
        set ys {}
        foreach edge $edges {
            lassign $edge ax ay bx by
            if {$ay == $by && $middle > min($ax, $bx) && $middle < max($ax, $bx)} { lappend ys $ay }
        }
        foreach {y0 y1} [lsort -real $ys] {
            lappend rectangles [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }]
        }
    }
    return $rectangles
}

# Parasitics reach the timer only through a SPEF that is read back
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
}

switch $::env(VIEW) {
    abstract {
        # The abstract writer blocks every layer over the notch, which would keep the texture
        # pipe's wires from the notch pins. We clip each obstruction to the L instead.
        set raw $out/$top.lef.raw
        write_abstract_lef $raw
        set outline [outline_rectangles]
        set source [open $raw]
        set lef [open $out/$top.lef.part w]
        set in_obstruction 0
        set layer_line ""
        while {[gets $source line] >= 0} {
            if {[string match "  OBS*" $line]} {
                set in_obstruction 1
            } elseif {$in_obstruction && [string trim $line] eq "END"} {
                set in_obstruction 0
            } elseif {$in_obstruction && [regexp {^\s*LAYER } $line]} {
                set layer_line $line
                continue
            } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
                foreach piece $outline {
                    lassign $piece px0 py0 px1 py1
                    set cx0 [expr {max($x0, $px0)}]
                    set cy0 [expr {max($y0, $py0)}]
                    set cx1 [expr {min($x1, $px1)}]
                    set cy1 [expr {min($y1, $py1)}]
                    if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
                    if {$layer_line ne ""} {
                        puts $lef $layer_line
                        set layer_line ""
                    }
                    puts $lef [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $cx0 $cy0 $cx1 $cy1]
                }
                continue
            } elseif {$in_obstruction} {
                error "views: unexpected line in the abstract's obstructions: $line"
            }
            puts $lef $line
        }
        close $source
        close $lef
        file rename -force $out/$top.lef.part $out/$top.lef
        file delete $raw
    }
    constraints {
        # The reference pins of the port budgets are chosen with the routed clock tree's wires
        set ::clock_tree_built 1
        read_spef $::env(SPEF)
        read_sdc [file join $constraints $::env(MODE).sdc]
        set_propagated_clock [all_clocks]
        write_sdc -map_hpins $out/${top}_$::env(MODE).sdc
    }
    timing {
        # One corner's libraries only. A parent reads the model with its own drivers, so the
        # view's constraints set none.
        if {![llength $::env(LIBS)]} { error "views: no libraries for corner $::env(CORNER)" }
        extract_for_timing $out/${top}_$::env(CORNER).spef
        report_parasitic_annotation
        set ::clock_tree_built 1
        read_sdc [file join $constraints view.sdc]
        set_propagated_clock [all_clocks]
        write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $out/${top}_$::env(CORNER).lib
    }
    default {
        error "views: unknown view $::env(VIEW)"
    }
}
