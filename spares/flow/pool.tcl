# ECO hooks and the spare-cell pool

proc create_cell {name master_name} {
    upvar #0 block block db db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "can't create $name" }
    return $inst
}

proc create_net {name} {
    upvar #0 block block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "can't create net $name" }
    return $net
}

# Every reader of a kept pass bit moves to the hook's output
proc insert_hooks {} {
    upvar #0 block block hook_nets hook_nets hook_cell hook_cell hook_tie_cell hook_tie_cell
    set lane 0
    foreach name $hook_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no kept pass net $name" }
        set readers [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {![llength $readers]} { error "$name has no reader" }
        set hook [create_cell eco_hook_pass$lane $hook_cell]
        set tie [create_cell eco_hook_pass${lane}_tie $hook_tie_cell]
        set output [create_net eco_hook_pass${lane}_out]
        set low [create_net eco_hook_pass${lane}_low]
        foreach iterm $readers {
            $iterm disconnect
            $iterm connect $output
        }
        [$hook findITerm B] connect $net
        [$hook findITerm Y] connect $output
        [$hook findITerm A1] connect $low
        [$hook findITerm A2] connect $low
        [$tie findITerm L] connect $low
        $hook setDoNotTouch 1
        $tie setDoNotTouch 1
        puts "hook eco_hook_pass$lane on $name: [llength $readers] readers"
        incr lane
    }
}

# The pool's cells at the planned sites, locked, every input on the cluster's tie cells
proc insert_pool {plan} {
    upvar #0 block block db db
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $plan]
    gets $handle header
    if {$header ne "cluster\tkind\tinstance\tmaster\tx_um\ty_um"} { error "$plan: unexpected header" }
    set clusters {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] cluster kind name master x y
        dict lappend clusters $cluster [list $name $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    close $handle
    set rows {}
    foreach row [$block getRows] {
        dict set rows [[$row getBBox] yMin] [$row getOrient]
    }
    set count 0
    dict for {cluster cells} $clusters {
        set low [create_net spare_${cluster}_low]
        set high [create_net spare_${cluster}_high]
        set inputs {}
        foreach cell $cells {
            lassign $cell name master x y
            set inst [create_cell $name $master]
            if {![dict exists $rows $y]} { error "$name is not on a row" }
            $inst setOrient [dict get $rows $y]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            incr count
            switch -glob $master {
                TIELO* { [$inst findITerm L] connect $low; continue }
                TIEHI* { [$inst findITerm H] connect $high; continue }
            }
            # NOR, OR and OAI gates take their inputs high and the rest low; flops get clock,
            # data, scan input and scan enable low
            set level $low
            if {[string match NOR* $master] || [string match OR* $master] || [string match OAI* $master]} { set level $high }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $level }
            }
            if {![string match SDF* $master]} { $inst setDoNotTouch 1 }
        }
    }
    puts "spare pool: [dict size $clusters] clusters, $count cells"
}
