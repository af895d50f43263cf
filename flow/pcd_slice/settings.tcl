set design pcd_slice
set blocks {}

# floorplan
# sizes are derived in doc/floorplan.rst
set core_margin 1.08
set edge_gap 2.16
set back_gap 2.16
# free rows between the columns and the core edge, on the spine side and at the far side
set bottom_gap 5.4
set top_gap 6.48
# the channels take what the cells need at the target utilization; scan flops, taps, the tree and
# repair buffers grow the synthesized cell area by the growth factor (measured, run route-2)
set utilization 0.63
set placement_growth 1.24
set column_width 16.72
# macros of a column stand five M4 tracks apart, so the lowest pin of each is clear of the one below
set macro_pitch 42.24

# macro columns from west to east, each with its orientation and its macros from the port edge up
set columns {
  {MY {u_table_store.g_bank[0].u_bank.u_macro u_table_store.g_bank[1].u_bank.u_macro
       u_table_store.g_bank[2].u_bank.u_macro u_table_store.g_bank[3].u_bank.u_macro}}
  {R0 {u_table_store.g_bank[4].u_bank.u_macro u_table_store.g_bank[5].u_bank.u_macro
       u_table_store.g_bank[6].u_bank.u_macro u_table_store.g_bank[7].u_bank.u_macro}}
  {MY {u_table_store.g_bank[8].u_bank.u_macro u_table_store.g_bank[9].u_bank.u_macro
       u_table_store.g_bank[10].u_bank.u_macro u_table_store.g_bank[11].u_bank.u_macro}}
  {R0 {u_table_store.g_bank[12].u_bank.u_macro u_table_store.g_bank[13].u_bank.u_macro
       u_table_store.g_bank[14].u_bank.u_macro u_table_store.g_bank[15].u_bank.u_macro}}
  {MY {g_slot[0].u_desc_store.u_macro g_slot[0].g_lmap[0].u_lit_map.u_macro
       g_slot[0].g_lmap[1].u_lit_map.u_macro g_slot[0].u_dist_map.u_macro}}
  {R0 {g_slot[1].u_desc_store.u_macro g_slot[1].g_lmap[0].u_lit_map.u_macro
       g_slot[1].g_lmap[1].u_lit_map.u_macro g_slot[1].u_dist_map.u_macro}}
}
# the code-length buffer stands at the far end of the third channel, in its middle, pins facing west
set channel_end_macro u_builder.u_cl_buf.u_macro

# halos and rows
set macro_halo 2.16
set tap_distance 25

# pins: every signal on the port edge, at the mouths of the channels, none under a column
set pin_edge bottom
set pin_column_clearance 1.08
set pin_layers_horizontal M4
set pin_layers_vertical M5

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
set rail_width 0.018
set straps {
  {M5 0.12 4.32 1.08}
  {M6 0.288 4.32 2.16}
}
# the M5 straps stop at the core, because the port pins on M5 at the die edge break end-of-line
# spacing to straps that reach it
set boundary_straps {M6}
set strap_connects {{M1 M2} {M2 M5} {M5 M6}}
set supply_pin_layers M6
# the SRAMs' supply pins are on M4, under the M5 straps
set macro_grids {
  {sram {fakeram_256x64 fakeram7_256x32} {{M4 M5}}}
}
# a row end farther than the reach from a strap of its net gets a strap of that net: layer, width,
# reach; at a quarter of the strap pitch a cell at a row end drops no more on its rails than a cell
# midway between two straps; the tree stage adds them (flow/row_end_straps.tcl)
set row_end_straps {M5 0.12 1.08}

# placement
set place_density 0.68
set port_buffer BUFx4_ASAP7_75t_R
# the scan enable is held by case analysis in every mode, so its tree is repaired with the case lifted
set scan_enable scan_en
# inputs under case analysis in the functional SDC
set case_inputs {scan_en}

# scan
set scan_chains 2
set scan_heads {u_chain_head0 u_chain_head1}
set scan_tails {u_chain_tail0 u_chain_tail1}
set scan_keep_out {u_wsp.*}

# clock tree
# sizes and margins are derived in Clocking
set clock_rc_layer M5
set clock_buffers {BUFx12_ASAP7_75t_SL}
set clock_root BUFx12_ASAP7_75t_SL
set clock_skew 30
set hold_margin 8
# the wrapper tree (tck on wrck) gets buffers at its root until its insertion meets the core tree's
# (clk) within 10 ps at SS and FF, so that the top, which balances registers through the view, reaches
# the two pins together (Clocking, Shift)
set clock_balance {tck clk wrck BUFx2_ASAP7_75t_SL 10}
# a clock pin farther than this from its driver (um) moves to the nearest leaf of its tree, or gets a
# buffer beside it where no leaf lies within this reach
set clock_reach {30.0 BUFx4_ASAP7_75t_SL}
# ends that repair leaves short of hold get a buffer each where setup has this much to spare
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_pad_setup 25
# on the routed layout the pads of ends that repair leaves short, slowest first, and the setup that
# each must leave at its input
set routed_pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set routed_pad_setup 5
# setup that the closing repair aims at above zero, for the gap between the flow's timing and
# sign-off's on the same layout
set setup_guard 0

# routing
set route_adjustments {{M2-M6 0.25}}
# the slice has about 10,000 um2 free at global route, so repair there may spend more area on the
# last per cent of the period
set repair_area_price 10

# final repair: an SRAM on a leaf of its own whose reads miss may get a stronger leaf
set macro_clock_pin clk
set macro_leaf_cell BUFx16f_ASAP7_75t_SL
set macro_skew_margin 5.0
