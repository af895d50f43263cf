# gatesyn script, run from the project's root as
#   gatesyn tools/synth.tcl TOP FILELIST SDC OUTDIR THREADS [keep=MODULE ..] [BLOCK=LIBERTY ..]
# a kept module keeps its border, and its cells carry its path; a BLOCK is a hardened module, kept as an
# instance and timed by its view

lassign $argv top file_list sdc out_dir threads
set kept {pcd_sync}
set blocks {}
foreach word [lrange $argv 5 end] {
  if {[regexp {^keep=(.+)$} $word -> module]} {
    lappend kept $module
  } else {
    lappend blocks $word
  }
}

set kit $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $threads

# ss libraries, three thresholds
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $kit/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$stamp.lib.gz
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# macros last
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram7_256x32.lib
foreach block $blocks {
  read_liberty [lindex [split $block =] 1]
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the sub-1x cells crowd the pins.
# Scan flops and clock gates come only from the RTL and the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

set files [lsearch -all -inline -not [split [string trim [read [open $file_list]]] "\n"] {}]
set box_options {}
foreach block $blocks {
  lappend box_options -blackbox [lindex [split $block =] 0]
}
read_rtl -top $top -ignore_assertions {*}$box_options {*}$files

# synchronizers stay whole, so that their stages can be found in the netlist
set_keep_hierarchy -ports $kept
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_sdc -read_dir /opt/signoff $sdc

# the scan stitcher rewires the chain stubs, whose outputs the RTL leaves unread
set chain_stubs [get_cells -quiet {u_chain_head* u_chain_tail*}]
if {[llength $chain_stubs]} {
  set_dont_touch $chain_stubs
}
# Inner stages guide the equivalence check and leave the netlist as it is. The checker can't read
# stages that instance a hardened block, so a level with blocks writes none.
set stage_options {}
if {![llength $blocks]} {
  file delete -force $out_dir/stages
  set stage_options [list -stages $out_dir/stages]
}
synthesize -effort medium {*}$stage_options

report_results > $out_dir/synth.rpt
report_cell_usage > $out_dir/cells.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/synth_modules.v

# synchronizer stages, for the scan step: registers of the pcd_sync instances in the kept netlist
set sync_instances {}
foreach {match instance} [regexp -all -inline -line {^\s*pcd_sync\S*\s+\\?(\S+)\s+\(} [read [open $out_dir/synth_modules.v]]] {
  lappend sync_instances $instance
}
set stages [open $out_dir/sync_stages.txt w]
foreach line [split [read [open $out_dir/registers.tsv]] "\n"] {
  lassign [split $line "\t"] source fate instance
  if {$fate ne "kept"} {
    continue
  }
  foreach sync $sync_instances {
    if {[string first "$sync/" $source] == 0} {
      puts $stages $instance
    }
  }
}
close $stages
write_netlist -flat -paths $out_dir/synth.v
