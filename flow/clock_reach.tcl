# A register that the tree builder hangs on a leaf buffer far away gets a slow edge at its clock pin,
# so each clock pin farther than the reach from its driver moves to the nearest leaf net of the same
# tree (the tree builder names them clknet_leaf_N_ROOT). That keeps its latency with the other
# registers', where a buffer of its own would add to it after the tree stage has balanced the wrapper
# tree to the core tree. A pin with no leaf of its tree within the reach still gets a buffer beside it.
lassign $clock_reach reach reach_buffer
set units [$block getDefUnits]
set leaves {}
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
  set registers 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    incr registers
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
    if {$distance > $reach} {
      lappend far_pins [list $iterm $net $x $y $distance]
    }
  }
  if {$registers && [regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} {
    lappend leaves [list $net $driver_x $driver_y $tree]
  }
}

foreach far $far_pins {
  lassign $far iterm net x y distance
  set clock ""
  regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> clock
  set best ""
  set best_distance $distance
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_x leaf_y leaf_clock
    if {$clock eq "" || $leaf_clock ne $clock} continue
    set leaf_distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($units)}]
    if {$leaf_distance < $best_distance} {
      set best $leaf_net
      set best_distance $leaf_distance
    }
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best ne "" && $best_distance <= $reach} {
    $iterm disconnect
    $iterm connect $best
    puts "clock reach: $pin moved from [format %.1f $distance] um to [format %.1f $best_distance] um, onto [$best getName]"
  } else {
    set buffer [insert_buffer -buffer_cell $reach_buffer -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name clkreach]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    puts "clock reach: $pin at [format %.1f $distance] um from its driver, buffered"
  }
}
puts "clock reach: [llength $far_pins] far clock pins"
