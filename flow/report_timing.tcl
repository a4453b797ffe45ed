source flow/open.tcl

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set flavours [dict create R 0 L 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set lines [list \
    [format "wns_ps %.1f" [sta::worst_slack -max]] \
    [format "tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ps %.1f" [sta::worst_slack -min]] \
    "cells $cells" \
    [format "cell_area_um2 %.1f" $area] \
    [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    [format "utilization_pct %.1f" [expr {100 * $area / $core_area}]]]
dict for {flavour count} $flavours {
    lappend lines [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
}
set summary [open $out/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

if {[dict get $flavours SL] > $slvt_limit * $cells} {
    error "SLVT cells exceed [expr {100 * $slvt_limit}]% of the tile"
}
