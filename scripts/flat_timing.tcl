# one corner and one mode a session: with several corners loaded, one view's parasitics and latencies
# mix into the other's
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set slice_views $::env(FLOW_BLOCKS)
set top_views $::env(FLOW_TOP)
set reports $::env(FLOW_OUT)
set prefix $reports/${mode}_$corner
source flow/pcd_top/settings.tcl

# the timer links from Liberty alone, so the layout's LEF is passed over, and the slice is read from
# its netlist, never from its timing view
if {[info commands read_lef] eq ""} {
  proc read_lef {file} {}
}
set blocks {}
source flow/libraries.tcl

# netlists, linked with the slice as a module of its own
read_verilog $slice_views/final.v
read_verilog $top_views/final.v
link_design pcd_top

set slices [get_cells -quiet $slice_pattern]
if {[llength $slices] != $::env(FLOW_SLICES)} {
  error "[llength $slices] pcd_slice instances linked, $::env(FLOW_SLICES) expected"
}
foreach inst $slices {
  if {![get_property $inst is_hierarchical] || [get_property $inst ref_name] ne "pcd_slice"} {
    error "[get_full_name $inst] is linked as a cell, not as the slice netlist"
  }
}
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  # a cell that no library holds is linked as an empty box, with no timing view
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] in {"" NULL}} {
    lappend unlinked [get_full_name $inst]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no timing view, first [lindex $unlinked 0]"
}

# parasitics: the top's own, then the slice's once for each instance
read_spef $top_views/final_$corner.spef
foreach inst $slices {
  # the path is given as the netlist escapes it
  set path [string map {[ \\[ ] \\]} [get_full_name $inst]]
  read_spef -path $path $slice_views/final_$corner.spef
}
report_parasitic_annotation -report_unannotated > $prefix.parasitics.rpt

# an output that drives nothing has no wire, so only drivers with a load count as missing
set missing {}
set report [open $prefix.parasitics.rpt]
foreach line [split [read $report] "\n"] {
  if {![string match " *" $line]} continue
  set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -of_objects $net]] > 1} {
    lappend missing [string trim $line]
  }
}
close $report
set report [open $prefix.parasitics.rpt a]
puts $report "drivers without parasitics that drive a load: [llength $missing]"
foreach driver $missing {
  puts $report "  $driver"
}
close $report
if {[llength $missing]} {
  error "[llength $missing] drivers with a load have no parasitics, first [lindex $missing 0]"
}

# constraints of the top, as at sign-off of the routed top
set ::clock_tree_built 1
read_sdc constraints/pcd_top/$mode.sdc
set_propagated_clock [all_clocks]

# the slice's own constraints, which its timing view carried at the top and which the top's SDC
# therefore never names
proc slice_pins {pattern} {
  set found {}
  foreach inst $::slices {
    set pins [get_pins -quiet [get_full_name $inst]/$pattern]
    if {![llength $pins]} {
      error "no pin $pattern in [get_full_name $inst]"
    }
    lappend found {*}$pins
  }
  return $found
}

# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

if {$mode ne "shift"} {
  # the chain ends carry no data outside shift
  set_case_analysis 0 [slice_pins u_chain_head0/A]
  set_case_analysis 0 [slice_pins u_chain_head1/A]
  set_case_analysis 0 [slice_pins u_chain_tail1/Y]

  # clk and tck are asynchronous: each crossing passes a pcd_sync stage or is qualified by one, so it
  # is bound to one core period and has no hold check
  set clk_period [get_property [get_clocks clk] period]
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
}
if {$mode eq "mbist"} {
  # bist_active is held high, so every SRAM wrapper selects its BIST inputs
  set_case_analysis 0 [slice_pins u_mbist.active_q*/QN]
}

# slack, over all ends and between registers alone
set lines {}
lappend lines "mode $mode corner $corner"
lappend lines [format "setup wns %.2f tns %.2f" [worst_slack -max] [total_negative_slack -max]]
lappend lines [format "hold wns %.2f tns %.2f" [worst_slack -min] [total_negative_slack -min]]
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    error "no $check path between registers"
  }
  lappend lines [format "register $check wns %.2f" [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $prefix.hold.rpt

# paths across the slice border
set border [get_pins -of_objects $slices]
report_checks -path_delay max -through $border -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $prefix.border_setup.rpt
report_checks -path_delay min -through $border -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $prefix.border_hold.rpt

# unclocked and unconstrained ends
check_setup -verbose -no_clock -unconstrained_endpoints > $prefix.endpoints.rpt

# clock arrival at every sink of the core tree, without derates, from the clock port
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set core_clock [expr {$mode eq "shift" ? "tck" : "clk"}]
set sinks {}
set srams {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory == 1" *]] {
  dict set srams [get_full_name $pin] 1
}
set gates {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate == 1" *]] {
  dict set gates [get_full_name $pin] 1
}
foreach pin [all_registers -rise_clock $core_clock -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $gates $name]} continue
  set level [expr {[string match {g_slice\[*} $name] ? "slice" : "top"}]
  set kind [expr {[dict exists $srams $name] ? "sram" : "register"}]
  dict lappend sinks "$level $kind" [list [get_property $pin arrival_max_rise] $name]
}
set latency [open $prefix.skew.rpt w]
puts $latency "clock $core_clock"
set all {}
dict for {group pins} $sinks {
  set pins [lsort -real -index 0 $pins]
  lappend all {*}$pins
  lassign [lindex $pins 0] early early_pin
  lassign [lindex $pins end] late late_pin
  puts $latency [format "sinks %-14s count %6d min %7.1f max %7.1f spread %6.1f first %s last %s" \
    [join $group _] [llength $pins] $early $late [expr {$late - $early}] $early_pin $late_pin]
}
set all [lsort -real -index 0 $all]
puts $latency [format "skew all count %d min %.1f max %.1f spread %.1f" [llength $all] \
  [lindex $all 0 0] [lindex $all end 0] [expr {[lindex $all end 0] - [lindex $all 0 0]}]]
close $latency

set summary [open $prefix.summary.rpt w]
puts $summary [join $lines "\n"]
close $summary
