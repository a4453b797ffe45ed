set top fit_tile
set sdc constraints/fit_tile/func.sdc
set extra_lefs {}
set extra_libs {SS {} TT {} FF {}}

# floorplan: outline, pins, taps and grid, in this order
set floorplan_scripts {flow/fit_tile/floorplan.tcl flow/pins.tcl flow/taps.tcl flow/fit_tile/grid.tcl}

# outline: the core holds the cells at 58%, and its shape closes the top at 2:1 with
# 12 um channels and the top's cells at 52% of its free area. The top's cell area
# comes from its synthesis in the same build; this one, of its last synthesis, stands in
# before there is one
set utilization 0.58
set core_margin 1.08
set top_cell_area 7576.7
set top_utilization 0.52
set top_edge 1.08
set sram_count 10
set sram_size {8.36 42.0}
set sram_halo 1.0
set channel_limit 12.0
set band_min 5.4
# core width over height; empty takes the derived one
set tile_aspect ""

# pins: all on the north edge, hit and config pins west of the clock, segment and
# statistics pins east of it, and the chains entering and leaving at the ends
set pin_length 0.240
set pin_groups {
    {N 0.00 0.49 M5 {scan_in[0] hit_valid hit_end hit_data* core_rst_n xing_strobe cfg_valid cfg_addr* cfg_data* scan_en scan_out[0]}}
    {N 0.49 0.51 M5 core_clk}
    {N 0.51 1.00 M5 {scan_in[1] seg_ready seg_valid seg_data* stat_* scan_out[1]}}
}

# power grid
set grid_pin_layer M6
set grid_m6_offset 1.0

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# global routing: room kept free on the crowded lower layers
set route_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# detailed routing and fill
set route_threads 8
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 1.0

# global placement
set place_density 0.68
set place_scripts {}

# scan
set scan_chains 2
set scan_strip 10.0
set scan_domains {core_clk {0 1}}
set scan_blocks {}
set scan_block_pins {}
set scan_sync_first {}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# resizing and timing repair
set setup_margin 0
set max_wire_length 0
set port_buffer_scripts {}

# clock tree: LVT buffers, clock wires estimated on M5, and skew held within the
# registers' port budget; hold is repaired 10 ps past zero, since a tile's hold reads
# some 5 ps worse in flat timing than alone
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
set clock_detached {}
set hold_margin 10
set hold_buffer_recovery 0
set hold_recovery_guard 2
set hold_recovery_macro_guard {}
set clock_balance {}
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_balance_margin 10
set buffer_tree_fanout 64

# reports
set slvt_limit 0.32
