# Port registers in rows at their pins
# Each register that drives one of the ports (through buffers at most) goes to its pin's x
# in the first rows above the south edge, and stays there through the timing-driven
# placement. The placer and the legaliser then fit the rest around them.
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set matched 0
    foreach pattern $port_register_ports {
        if {[string match $pattern [$bterm getName]]} { set matched 1 }
    }
    if {!$matched} continue
    set register [port_register $bterm]
    if {$register eq ""} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend port_registers [list $register [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}

# Side by side in pin order, filling the rows from the edge up
set port_registers [lsort -integer -index 1 $port_registers]
set slot 0
foreach entry $port_registers {
    lassign $entry register pin_x
    set row [expr {$slot % $port_register_rows}]
    set master [$register getMaster]
    $register setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {[$core yMin] + $row * $row_height}]
    $register setPlacementStatus PLACED
    incr slot
}
detailed_placement
foreach entry $port_registers {
    [lindex $entry 0] setPlacementStatus FIRM
}
puts "port registers placed at their pins: [llength $port_registers]"
