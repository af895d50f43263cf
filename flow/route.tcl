set corners {ss ff}
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/libraries.tcl
source flow/names.tcl
source flow/reports.tcl
source tools/layout_hooks.tcl
read_db $::env(FLOW_OUT)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
limit_repairs

# detailed route
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -verbose 1

# repair on extracted wires, routed again
repair_extracted $platform/rcx_patterns.rules $hold_margin $::env(FLOW_OUT)/route_drc.rpt

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# the kit's technology LEF has no antenna rules, so this only confirms that nothing is judged
check_antennas -report_file $::env(FLOW_OUT)/route_antenna.rpt

write_db $::env(FLOW_OUT)/5_route.odb
write_def $::env(FLOW_OUT)/5_route.def

extract_wires $platform/rcx_patterns.rules
report_stage route
