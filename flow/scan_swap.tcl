source flow/open.tcl

# each plain flop is rebuilt as its scan twin under the same name; scan inputs stay
# open until the chains are stitched by location.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_(?:R|L|SL))$} [[$inst getMaster] getName] -> kind flavour]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_swap $kind]$flavour]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"

check_supplies 0
save_stage
