set design pcd_top
set blocks {pcd_slice}

# floorplan
# sizes are derived in doc/floorplan.rst
set core_margin 1.08
set edge_channel 10.0
# the gap between two slices of a row is at least this, and the step then rounds up to the M7 pitch
set slice_gap_min 5.9
set spine 41.04
set slice_pattern {g_slice[*].u_slice}
# the lane FIFOs and the return lanes' port registers stand at the east end, next to their pins
set lane_pattern {g_lane[*].u_lane_fifo.* slice_ret_*}
set lane_region 90.0

# halos and rows
set macro_halo 1.08
set tap_distance 25

# pins: host stream, TAP, scan and static inputs on the west edge, copy-engine lanes on the east edge,
# all beside the spine
set west_ports {s_axis_* tap_* scan_* test_mode clk rst_n}
set east_ports {sym_* ret_*}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid: rails on M1 and M2 and straps on M5 and M6 over the spine and channels; over the whole
# die, sparse M7 straps that cross the slices' M6 straps and a mesh of M8 and M9 that meets the bumps
set rail_width 0.018
set straps {
  {M5 0.12 4.32 1.08}
  {M6 0.288 4.32 2.16}
  {M7 0.544 6.048 1.512}
  {M8 2.0 7.0 1.75}
  {M9 1.6 7.0 1.75}
}
# the M6 straps stop at the core, because the port pins on M6 at the die edge break end-of-line
# spacing to straps that reach it
set boundary_straps {M5 M7 M8 M9}
# pdngen's default via arrays on V6 and V8 break the cut spacing
set strap_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set supply_pin_layers {}
# Sign-off feeds a slice's current into its supply pins at their ends, and a VSS pin ran 3.4 um
# (west) and 5.7 um (east) on M6 to its first M7 landing. Local M7 straps along each column of slices
# bring a landing of each net within 1.7 um of both ends: layer, width, offset from the slice's west
# edge, net.
set macro_grids {
  {slice pcd_slice {{M6 M7 0.078}} {{M7 0.544 1.44 VSS} {M7 0.544 231.3 VSS} {M7 0.544 232.25 VDD}}}
}
set bump_pitch 50.0
set bump_pad 16.0

# placement
set place_density 0.5
set port_buffer BUFx4_ASAP7_75t_R
# the scan enable is held by case analysis in every mode, so its tree is repaired with the case lifted
set scan_enable scan_en
# inputs under case analysis in the functional SDC
set case_inputs {scan_en test_mode}

# scan
set scan_chains 2
set scan_heads {u_chain_head0 u_chain_head1}
set scan_tails {u_chain_tail0 u_chain_tail1}
set scan_keep_out {u_tap.*}

# clock tree
# sizes and margins are derived in Clocking
set clock_rc_layer M5
set clock_buffers {BUFx12_ASAP7_75t_SL}
set clock_root BUFx12_ASAP7_75t_SL
set clock_skew 30
set hold_margin 4
# ends that repair leaves short of hold get a buffer each where setup has this much to spare
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_pad_setup 25
# on the routed layout the pads of ends that repair leaves short, slowest first, and the setup that
# each must leave at its input
set routed_pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set routed_pad_setup 5
# setup that the closing repair aims at above zero, for the gap between the flow's timing and
# sign-off's on the same layout
# signoff read the top's port paths up to 10.1 ps worse than the flow (run ports-1), and up to 8.1 ps
# in run clock-balance-1, where hold pads had taken the flow's setup at those ends down to 5 ps
set setup_guard 10
# slices whose wrck pin the test clock tree reaches early against their clk pin in shift get a
# buffer on it for each 18 ps (one buffer's delay at SS) by which they lead the latest slice
set wrck_balance {wrck BUFx2_ASAP7_75t_SL 18}
# ends whose setup slack in the flow is under this lose the hold buffers that they can do without
# (flow/unpad.tcl): sign-off read port paths up to 10.1 ps worse than the flow (run ports-1)
set unpad_setup 10

# routing
set route_adjustments {{M2-M7 0.25}}
set repair_area_price 1.2
