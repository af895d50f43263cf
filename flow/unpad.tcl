# Hold buffers on setup-tight ends, taken out or made faster where hold keeps its margin.
#
# Hold repair before detailed routing times the wires by estimate, and the buffers that it adds stay
# when the routed wires give the path its hold delay anyway. On the top's return-lane ports this
# left paths with two hold buffers and 25 ps of hold slack at FF in every mode, which missed setup at
# SS by 4.7 ps at sign-off where the flow read them as met (run unpad-1). For each end whose setup
# slack in any mode is under the limit, the hold buffers on its worst setup path (the repair's
# "hold*" cells) are taken in turn, nearest the end first, until the end's setup reaches the limit.
# A buffer is taken out where the worst hold slack through its output, less its own delay on that
# path, keeps the hold margin; else it is swapped to each faster threshold flavour of the same size
# while hold keeps the margin. Every change is timed again through the buffer's loads, and one that
# broke the margin after all is undone. Returns the names of the buffers taken out.
proc unpad_setup_ends {limit hold_margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set removed {}
  foreach end [lsort -unique $ends] {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $end]] 0]
    if {$path eq ""} continue
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {![string match hold* [get_name $inst]]} continue
      if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} continue
      lappend candidates [get_name $inst]
    }
    foreach name [lreverse $candidates] {
      set inst [get_cells -quiet $name]
      if {[llength $inst] != 1} continue
      if {[get_property [lindex [find_timing_paths -path_delay max -to [get_pins $end]] 0] slack] >= $limit} break
      set out [get_pins -of_objects $inst -filter "direction == output"]
      set in [get_pins -of_objects $inst -filter "direction == input"]
      set hold [lindex [find_timing_paths -path_delay min -through $out] 0]
      if {$hold eq ""} continue
      set arrivals {}
      foreach point [get_property $hold points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] in [list [get_full_name $in] [get_full_name $out]]} {
          dict set arrivals [get_full_name $pin] [get_property $point arrival]
        }
      }
      if {[dict size $arrivals] != 2} continue
      set delay [expr {[dict get $arrivals [get_full_name $out]] - [dict get $arrivals [get_full_name $in]]}]
      set loads {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $out]] {
        if {[get_property $pin direction] eq "input"} {
          lappend loads [get_full_name $pin]
        }
      }
      set master [get_name [get_lib_cells -of_objects $inst]]
      if {[get_property $hold slack] - $delay < $hold_margin} {
        unpad_faster $inst $master $loads $hold_margin $end
        continue
      }
      remove_buffers $inst
      set worst [unpad_hold $loads]
      if {$worst ne "" && $worst < $hold_margin} {
        insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -buffer_name hold_back -net_name hold_back
        puts "unpad: $name put back, hold would be [format %.2f $worst] ps"
        continue
      }
      lappend removed $name
      puts "unpad: $name ($master, [format %.2f $delay] ps on the hold path) taken out before $end"
    }
  }
  return $removed
}

# the worst hold slack through any of the pins, or "" where none is timed
proc unpad_hold {loads} {
  set worst ""
  foreach load $loads {
    set check [lindex [find_timing_paths -path_delay min -through [get_pins $load]] 0]
    if {$check eq ""} continue
    set slack [get_property $check slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# each faster flavour of the buffer's size in turn, kept while hold through its loads keeps the margin
proc unpad_faster {inst master loads hold_margin end} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return
  }
  set faster [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end]
  set kept $master
  foreach next $faster {
    replace_cell $inst $stem$next
    set worst [unpad_hold $loads]
    if {$worst ne "" && $worst < $hold_margin} {
      replace_cell $inst $kept
      break
    }
    set kept $stem$next
  }
  if {$kept ne $master} {
    puts "unpad: [get_name $inst] $master made $kept before $end"
  }
}

# Registers at setup-tight ends, made a faster threshold flavour of the same size.
#
# The top's lane FIFO registers that capture the sym_ready ports were left 1 to 5.5 ps short of setup
# at SS after the repair, which sizes gates and buffers but kept each register's flavour (run
# clock-balance-1). A faster register has a shorter setup time and clock-to-output delay: from R to L
# it gave those ends 1.2 to 7.5 ps, with hold at its data input better and hold through its output 9
# to 11 ps less. For each end whose setup slack in any mode is under the limit, the register takes
# each faster flavour in turn, slowest first, until the end reaches the limit. A flavour is kept only
# where the worst hold slack at the register's inputs keeps the margin or gets no worse, the worst hold
# slack through its outputs stays at or above out_hold_floor, and the setup of its output paths stays
# at or above the limit or where it was. Where the ECO's hold pads come next, they bring output paths
# that end under the margin back to it where their setup allows, and the floor may be lower. The
# flavours share their footprint and pins, so nothing moves. Returns the registers changed.
proc faster_setup_registers {limit hold_margin out_hold_floor} {
  set changed {}
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    lappend ends [get_full_name $end]
  }
  foreach end [lsort -unique $ends] {
    set inst [get_cells -of_objects [get_pins $end]]
    set cell [get_lib_cells -of_objects $inst]
    if {![get_property $cell is_sequential]} continue
    set master [get_name $cell]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} continue
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set output_setup [register_worst max $outputs]
    set input_hold [register_worst min $inputs]
    set kept $master
    foreach next [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
      if {[register_worst max [get_pins $end]] >= $limit} break
      if {![llength [get_lib_cells -quiet */$stem$next]]} break
      replace_cell $inst $stem$next
      set hold [register_worst min $inputs]
      set out_hold [register_worst min $outputs]
      set setup [register_worst max $outputs]
      if {($hold ne "" && $hold < $hold_margin && ($input_hold eq "" || $hold < $input_hold))
          || ($out_hold ne "" && $out_hold < $out_hold_floor)
          || ($setup ne "" && $setup < $limit && $output_setup ne "" && $setup < $output_setup)} {
        replace_cell $inst $kept
        break
      }
      set kept $stem$next
    }
    if {$kept ne $master} {
      lappend changed [get_name $inst]
      puts "faster register: [get_name $inst] $master made $kept, setup at $end [format %.2f [register_worst max [get_pins $end]]] ps"
    }
  }
  return $changed
}

# the worst slack of the paths to each input pin or through each output pin, or "" where none is timed
proc register_worst {delay pins} {
  set worst ""
  foreach pin $pins {
    set how [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
    set path [lindex [find_timing_paths -path_delay $delay $how $pin] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A scan register's hold time differs between its sizes and flavours by several ps (SDFHx4 needs the
# least), so a register whose inputs keep less than hold_margin of hold where no pad fits takes the
# variant of its family with the most hold at its inputs that keeps setup_floor of setup at its inputs
# and outputs, or what these had where it was less, and leaves its output paths out_hold_floor of hold,
# or what they had.
proc hold_registers {hold_margin setup_floor out_hold_floor} {
  set changed {}
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    lappend ends [get_full_name $end]
  }
  foreach end [lsort -unique $ends] {
    set inst [get_cells -of_objects [get_pins $end]]
    set master [get_name [get_lib_cells -of_objects $inst]]
    if {![regexp {^SDFHx[1-4](_ASAP7_75t_)(R|L|SL)$} $master]} continue
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set input_setup [register_worst max $inputs]
    set output_setup [register_worst max $outputs]
    set output_hold [register_worst min $outputs]
    set best $master
    set best_hold [register_worst min $inputs]
    foreach size {1 2 3 4} {
      foreach flavour {R L SL} {
        set candidate SDFHx${size}_ASAP7_75t_$flavour
        if {$candidate eq $master || ![llength [get_lib_cells -quiet */$candidate]]} continue
        replace_cell $inst $candidate
        set hold [register_worst min $inputs]
        set setup [register_worst max $inputs]
        set out_setup [register_worst max $outputs]
        set out_hold [register_worst min $outputs]
        if {$hold > $best_hold
            && $setup >= min($setup_floor, $input_setup)
            && ($out_setup eq "" || $out_setup >= min($setup_floor, $output_setup))
            && ($out_hold eq "" || $out_hold >= min($out_hold_floor, $output_hold))} {
          set best $candidate
          set best_hold $hold
        }
      }
    }
    replace_cell $inst $best
    if {$best ne $master} {
      lappend changed [get_name $inst]
      puts "hold register: [get_name $inst] $master made $best, hold at $end [format %.2f $best_hold] ps"
    }
  }
  return $changed
}
