# A register that the tree builder hangs on a leaf buffer far away gets a slow edge at its clock pin,
# so each clock pin farther than the reach from its driver gets a buffer of its own beside it.
lassign $clock_reach reach reach_buffer
set units [$block getDefUnits]
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
    if {$distance > $reach} {
      lappend far_pins [list $iterm $x $y $distance]
    }
  }
}

foreach far $far_pins {
  lassign $far iterm x y distance
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set buffer [insert_buffer -buffer_cell $reach_buffer -load_pins [get_pins $pin] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name clkreach]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  puts "clock reach: $pin at [format %.1f $distance] um from its driver"
}
puts "clock reach: [llength $far_pins] clock pins buffered"
