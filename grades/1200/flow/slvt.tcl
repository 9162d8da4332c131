# SLVT for one repair pass
proc open_slvt {} {
    upvar #0 dont_use dont_use slvt_cells slvt_cells slvt_barred slvt_barred
    unset_dont_use $slvt_cells
    set_dont_use [concat [lsearch -all -inline -not -exact $dont_use $slvt_cells] $slvt_barred]
}

proc close_slvt {} {
    upvar #0 slvt_cells slvt_cells
    set_dont_use $slvt_cells
}

# SLVT share of the placed logic cells
proc slvt_share {label} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    puts [format "%s: %d of %d cells SLVT (%.2f%%)" $label $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
