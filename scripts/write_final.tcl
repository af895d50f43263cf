# one corner a session, because the extraction takes the one corner that is loaded
set corner $::env(FLOW_CORNER)
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/libraries.tcl
source tools/layout_hooks.tcl
read_db $::env(FLOW_OUT)/6_final.odb

extract_wires $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final_$corner.spef

# the netlist as routed, with the scan chains as stitched; taps and fill carry no logic and have no
# timing view
if {$corner eq "ss"} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} \
    $::env(FLOW_OUT)/final.v
}
