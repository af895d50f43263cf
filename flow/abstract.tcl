# one corner a session: with several loaded, every view takes the slow clock-to-output
set corner $::env(FLOW_CORNER)
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/libraries.tcl
set views $::env(FLOW_VIEWS)
set routed [expr {$::env(FLOW_STAGE) ne "3_place"}]
read_db $::env(FLOW_OUT)/$::env(FLOW_STAGE).odb

# without driving cells, which would count into every arc of the view
set abstract_view 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design/func.sdc
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  source tools/layout_hooks.tcl
  extract_wires $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
