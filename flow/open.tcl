set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set out $::env(FLOW_OUT)
source flow/$level/settings.tcl
source flow/checks.tcl
source flow/hold_buffers.tcl

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
# the slow corner alone unless a stage asks for others; the first corner named leads
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach each $corners {
    foreach lib [concat $::env(FLOW_${each}_LIBS) [dict get $extra_libs $each]] {
        if {[llength $corners] > 1} {
            read_liberty -corner $each $lib
        } else {
            read_liberty $lib
        }
    }
}

if {[string match *.v $::env(FLOW_IN)]} {
    read_verilog $::env(FLOW_IN)
    link_design $top
} else {
    read_db $::env(FLOW_IN)
}

# behind the tree, port budgets count from the registers' mean clock arrival
if {[info exists ::env(FLOW_TREE_BUILT)]} {
    set ::clock_tree_built 1
    # the timing graph is built here, so that the kit's library warnings come before the constraints
    sta::worst_slack -max
}
read_constraints $sdc
if {[info exists ::env(FLOW_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
