set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set out $::env(FLOW_OUT)
source flow/$level/settings.tcl
source flow/checks.tcl

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
# one corner a session, the slow one unless a stage asks for another
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
foreach lib $::env(FLOW_${corner}_LIBS) {
    read_liberty $lib
}
foreach lib [dict get $extra_libs $corner] {
    read_liberty $lib
}

if {[string match *.v $::env(FLOW_IN)]} {
    read_verilog $::env(FLOW_IN)
    link_design $top
} else {
    read_db $::env(FLOW_IN)
}

read_constraints $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
