# In shift each slice's clk pin takes tck through the core tree and its wrck pin takes tck on the test
# clock tree. The two trees share only the port, so the tree builder never compares them, and the
# slices nearest the TAP get wrck earlier against clk than the rest. On the routed top each such
# slice gets buffers on its wrck pin, so that its gap comes to that of the latest slice and the
# slice's own balance (clock_balance) sets where the gaps sit (Clocking, Shift). The gaps are read on
# extracted wires, where placement estimates put them twice as far apart.
#
# wrck_balance in the level's settings: {pin cell step}, the slice pin on the test clock tree, the
# buffer and the delay that one buffer adds at SS, in ps.

lassign $wrck_balance wrck_pin wrck_cell wrck_step
set wrck_report [open $::env(FLOW_OUT)/${stage}_wrck_balance.rpt w]
set_mode shift

# wrck less clk at each slice's pins, latest rising arrival over the mode's corners
set gaps {}
foreach macro [get_cells -filter "ref_name == pcd_slice"] {
  set name [get_full_name $macro]
  set wrck [get_property [get_pins $name/$wrck_pin] arrival_max_rise]
  set clk [get_property [get_pins $name/clk] arrival_max_rise]
  dict set gaps $name [expr {$wrck - $clk}]
}
set latest [tcl::mathfunc::max {*}[dict values $gaps]]

dict for {name gap} $gaps {
  set count [expr {int(($latest - $gap) / $wrck_step + 0.5)}]
  puts $wrck_report [format "%s gap %.2f ps, %.2f ps before the latest, %d buffers" $name $gap [expr {$latest - $gap}] $count]

  # the chain stands beside the pin, between the pin and the rest of its net
  set iterm [[ord::get_db_block] findITerm "$name/$wrck_pin"]
  lassign [$iterm getAvgXY] found x y
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell $wrck_cell -load_pins [get_pins $name/$wrck_pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name wrck_balance -net_name wrck_balance
  }
}
close $wrck_report
