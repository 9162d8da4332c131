# ECO stage of the power recovery
# The release's repair rounds run first. Cells on paths with more setup slack at SS than the
# limit then step down one size, each kept only if every path through it still has that
# much, and the changed cells are routed again in one more round.
set flow [file dirname [info script]]
source [file join $flow release_eco.tcl]

# Next smaller size of a cell, of the same function, threshold voltage and pins, no wider
proc smaller_master {master} {
    upvar #0 smaller_cache cache
    set name [$master getName]
    if {[info exists cache($name)]} { return $cache($name) }
    set cache($name) ""
    if {![regexp {^(.*?)x(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $name -> base whole fraction fast suffix]} { return "" }
    set size [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {![regexp {^(.*?)x(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $other_name -> other_base other_whole other_fraction - other_suffix]} continue
            if {$other_base ne $base || $other_suffix ne $suffix} continue
            set allowed 1
            foreach pattern $::dont_use {
                if {[string match $pattern $other_name]} { set allowed 0 }
            }
            if {!$allowed || [$other getWidth] > [$master getWidth]} continue
            if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
            set other_size [expr {$other_whole + ($other_fraction eq "" ? 0 : double("0.[string range $other_fraction 1 end]"))}]
            if {$other_size < $size && $other_size > $best_size} {
                set best $other
                set best_size $other_size
            }
        }
    }
    set cache($name) $best
    return $best
}

proc output_slack {inst {side max}} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_$side]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Registers, clock gates and the clock network keep their size, so the tree keeps its
# balance, as do macros, ties and fill
proc may_downsize {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} { return 0 }
    if {[$master findMTerm CLK] ne "NULL" || [string match TIE* [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

proc downsize {limit} {
    upvar #0 block block
    set swapped {}
    foreach inst [$block getInsts] {
        if {![may_downsize $inst]} continue
        set smaller [smaller_master [$inst getMaster]]
        if {$smaller eq ""} continue
        set slack [output_slack $inst]
        if {$slack eq "" || $slack <= $limit} continue
        set hold [output_slack $inst min]
        if {$hold eq "" || $hold < $::downsize_min_hold} continue
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster $smaller
    }
    set kept 0
    set reverted 0
    foreach entry $swapped {
        lassign $entry inst master
        set slack [output_slack $inst]
        if {$slack ne "" && $slack < $limit} {
            $inst swapMaster $master
            incr reverted
        } else {
            incr kept
        }
    }
    # Undoing a swap only speeds its paths up, so a second look finds the rest of the misses
    foreach entry $swapped {
        lassign $entry inst master
        if {[$inst getMaster] eq $master} continue
        set slack [output_slack $inst]
        if {$slack ne "" && $slack < $limit} {
            $inst swapMaster $master
            incr reverted
            incr kept -1
        }
    }
    return [list $kept $reverted]
}

proc limit_pins {} {
    set pins {}
    foreach kind {-max_slew -max_capacitance} {
        with_output_to_variable text { report_check_types $kind -violators }
        foreach {line pin} [regexp -all -inline -line {^(\S+)\s.*\(VIOLATED\)} $text] { lappend pins $pin }
    }
    return $pins
}

# One round: size down, put back what breaks a slew or load limit, route the changes
set before [limit_pins]
remove_fillers
global_route -start_incremental
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing [list $inst [[$inst getMaster] getName]] }
}
lassign [downsize $downsize_min_slack] kept reverted
set broken 0
foreach pin [limit_pins] {
    if {$pin in $before} continue
    set inst [$block findInst [regsub {/[^/]+$} $pin ""]]
    if {$inst eq "NULL"} continue
    foreach entry $standing {
        lassign $entry other master
        if {$other eq $inst && [[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr broken
            incr kept -1
        }
    }
}
puts "downsize: $kept cells a size smaller, $reverted put back for slack, $broken for a slew or load limit"
set locked {}
foreach entry $standing {
    lassign $entry inst master
    if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
set strips [block_pin_vias]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
unblock_pin_vias $strips
filler_placement $filler_cells
global_connect
check_placement -verbose
write_result
read_extraction $spef
corner_slack "eco downsize"
set found [violations]
puts "eco: downsizing leaves $found path groups and limits failing or under the margins"

# A last repair round where the new sizes moved hold or a limit under its margin. Hold repair
# runs only for a hold path under the margin, because it pads every endpoint that meets hold
# narrowly, and a slew or load limit takes the design repair alone.
proc hold_short {} {
    with_output_to_variable text { report_checks -path_delay min -format slack_only }
    foreach {line slack} [regexp -all -inline -line {^\S.*?\s+(-?[0-9.]+)$} $text] {
        if {$slack < $::eco_hold_margin} { return 1 }
    }
    return 0
}

if {$found} {
    remove_fillers
    global_route -start_incremental
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing [list [$inst getName] [[$inst getMaster] getName]] }
    }
    repair_design
    if {[hold_short]} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set locked {}
    foreach entry $standing {
        lassign $entry name master
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    set strips [block_pin_vias]
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
    unblock_pin_vias $strips
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    write_result
    read_extraction $spef
    corner_slack "eco after downsizing"
    set found [violations]
    puts "eco: the repair after downsizing leaves $found path groups and limits failing or under the margins"
}

report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(STAGE_DIR)/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(STAGE_DIR)/limits.txt
report_design_area
