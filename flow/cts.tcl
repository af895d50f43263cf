set corners {ss ff}
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/libraries.tcl
source flow/names.tcl
source flow/reports.tcl
source tools/layout_hooks.tcl
read_db $::env(FLOW_OUT)/3_place.odb
read_sdc constraints/$design/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
limit_repairs
set block [ord::get_db_block]

# regions end with placement: clock and repair buffers join no group, so the legalizer would keep
# them out of a region and string the lane FIFOs' leaves and hold buffers from its edge
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# one tree a clock, the SRAM clock pins balanced with the registers
build_clock_tree $clock_buffers $clock_root $clock_skew
# a level whose two trees its parent balances through the view's insertion delays gets them equal here
if {[info exists clock_balance]} {
  source flow/clock_balance.tcl
}
if {[info exists clock_reach]} {
  source flow/clock_reach.tcl
}
estimate_parasitics -placement
report_stage cts_tree

# port budgets against the tree
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]

# repair both corners on the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# straps at the row ends, once every cell stands where routing will find it
if {[info exists row_end_straps]} {
  source flow/grid.tcl
  source flow/row_end_straps.tcl
  check_power_grid -net VDD
  check_power_grid -net VSS
}

estimate_parasitics -placement
report_stage cts

write_db $::env(FLOW_OUT)/4_cts.odb
write_def $::env(FLOW_OUT)/4_cts.def
