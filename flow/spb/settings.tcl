set top spb_top
set sdc constraints/spb/func.sdc
set tile_views $::env(FLOW_TILE_VIEWS)
set extra_lefs [list $::env(FLOW_SRAM_LEF) $tile_views/fit_tile.lef]
set extra_libs [dict create \
    SS [list $::env(FLOW_SRAM_LIB) $tile_views/fit_tile_SS.lib] \
    TT [list $::env(FLOW_SRAM_LIB) $tile_views/fit_tile_TT.lib] \
    FF [list $::env(FLOW_SRAM_LIB) $tile_views/fit_tile_FF.lib]]

# floorplan: outline, tiles, SRAMs and taps, then the grid, then the pins clear of its straps
set floorplan_scripts {flow/spb/floorplan.tcl flow/spb/pdn.tcl flow/spb/pins.tcl}

# routing: M7 only over the tiles
set signal_layers M2-M7
set clock_layers M4-M7

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# global placement. The regions script can fence the shared units at the band's centre, each
# tile's counters and collector beside it, and the pin registers along the band's edges. At 52%
# the fences of the counters and pin registers made global route worse (density 0, no fence),
# and the channels' mouths are held to 60% during global placement instead. Unfenced, the
# shared matcher drifted 60 to 130 um east of the centre (1,875 of its cells over x = 325 to
# 400 um), so that both halves' transports crossed to it and detailed routing stopped with
# 2,375 violations there, 2,088 of them on M2 and M4. Fenced at the centre, the shared units
# (14,475 cells with their logic) overflowed global route at the fence's edge, and the matcher
# alone (11,248) by 158 tracks, so no unit is fenced: the matcher's cells instead keep one free
# site on each side in global placement, which spreads its dense compare and select logic
set centre_units {{^u_matcher\.}}
set pad_cells {u_matcher\..*}
set pad_sites 1
set place_density 0.55
set place_scripts {flow/spb/regions.tcl}
set region_density 0
set centre_density 0
set edge_rows 6
set mouth_density 0.6
set mouth_reach 6.0

# scan: chain k through tile k's two chains and its share of the core_clk flops,
# chain 8 through the axi_clk flops
set scan_chains 9
set scan_strip 10.0
set scan_domains {core_clk {0 1 2 3 4 5 6 7} axi_clk {8}}
set scan_blocks {0 u_tile0 1 u_tile1 2 u_tile2 3 u_tile3 4 u_tile4 5 u_tile5 6 u_tile6 7 u_tile7}
set scan_block_pins {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
set scan_sync_first {*u_sync.first*}
# chains are walked along the clock leaves once the tree stands, so that few links join two leaves
set scan_leaf_order 1
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# resizing and timing repair
set setup_margin 0
# core_clk's input paths keep 15 ps more hold and its output paths 15 ps more setup, the
# difference between the top's reference and the whole block's (specification, Pipeline and
# timing); the views keep the specification's budgets
set port_margin {15 15}
if {$stage ne "views"} {
    set ::env(FLOW_PORT_MARGIN) $port_margin
}
# a pin over a tile reaches the band by up to 120 um of M7, which stays one wire: a repeater
# halfway would stand in a channel, far from the band; the pins' buffers move to the band
set max_wire_length 200
set port_buffer_scripts {flow/spb/port_buffers.tcl}

# clock tree: LVT buffers, clock wires estimated on M5; the SRAMs' clock pins join the
# register tree once it stands, and hold is repaired 10 ps past zero; the ECO stage mends what
# routing takes. At 20 ps the top took 22,815 hold buffers, 1.6 for each register
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
set clock_detached {fakeram7_256x32 clk}
set hold_margin 10
# hold buffers that the repair put past the margin come out again, down to 2 ps over it
set hold_buffer_recovery 1
set hold_recovery_guard 2
# at an SRAM's pin the sign-off timer read hold 8.4 ps below this flow's (the clock pin's long
# wire), so buffers that end there keep 10 ps more
set hold_recovery_macro_guard {fakeram7_256x32 10}
set clock_balance {axi_clk core_clk}
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_balance_margin 10
set buffer_tree_fanout 64

# the extracted wires of the routed top take some 25 ps of setup from global route's estimate
# (27.6 ps at the worst end of top-route-9), so the repair on global route keeps that much
set route_setup_margin 25

# global routing: no room held back. At 52% a 5% hold-back on M2 left the band 29 tracks short,
# one track on each of 29 gcell edges, in two columns under tile 2 where the east half's segment,
# counter and configuration wires cross
set route_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# detailed routing and fill
set route_threads 8
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# reports
set slvt_limit 0.32
