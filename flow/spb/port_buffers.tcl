set block [ord::get_db_block]
set band_bottom [[[$block findInst u_tile0] getBBox] yMax]
set band_top [[[$block findInst u_tile4] getBBox] yMin]
set step [[[lindex [$block getRows] 0] getSite] getHeight]

# the pins on the south and north edges stand over the tiles, where no row is, so their buffers
# were legalized into the channels beside the SRAMs and drew every stream wire along the edge
# strips and up the channels. Each goes to the band edge straight above or below its pin instead,
# and its pin wire runs over the tile on M7, unbuffered.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] <= $band_bottom} {
        set y [expr {$band_bottom + $step}]
    } elseif {[$box yMin] >= $band_top} {
        set y [expr {$band_top - 2 * $step}]
    } else {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        $inst setLocation $x $y
        incr moved
    }
    # repair would cut this wire where no row is, so it stays as it is
    set_dont_touch [get_nets [$net getName]]
}
puts "port buffers: $moved moved to the band edge, their pin wires kept whole"
