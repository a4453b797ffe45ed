source flow/open.tcl

# regions come after the scan swap, which makes its flops anew and so drops them from any group
foreach script $place_scripts {
    source $script
}

global_placement -timing_driven -density $place_density

# partial blockages of the placement scripts go, since the taps under them fail the placement checks
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

check_supplies 0
save_stage
