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

# global placement
set place_density 0.55

# scan: chain k through tile k's two chains and its share of the core_clk flops,
# chain 8 through the axi_clk flops
set scan_chains 9
set scan_strip 10.0
set scan_domains {core_clk {0 1 2 3 4 5 6 7} axi_clk {8}}
set scan_blocks {0 u_tile0 1 u_tile1 2 u_tile2 3 u_tile3 4 u_tile4 5 u_tile5 6 u_tile6 7 u_tile7}
set scan_block_pins {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
set scan_sync_first {*u_sync.first*}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# resizing and timing repair
set setup_margin 0

# reports
set slvt_limit 0.32
