set modes $::env(FLOW_MODE)
set corners {ss ff}
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/libraries.tcl
source flow/names.tcl
source flow/reports.tcl
source tools/layout_hooks.tcl
read_db $::env(FLOW_OUT)/$::env(FLOW_FROM).odb
set ::clock_tree_built 1

# Every mode is timed in one session, so that hold repair for the test modes sees the functional setup
# paths that share its nets. The first mode takes the corners' scenes, each later mode gets a scene a
# corner from the same libraries.
proc corner_libraries {view} {
  set tag [string toupper $view]
  set files {}
  foreach library [get_libs *] {
    set file [get_property $library filename]
    set name [file tail $file]
    if {[string match *_${tag}_* $name] || [string match *_$view.lib $name] || [string match fakeram* $name]} {
      lappend files $file
    }
  }
  return [lsort -unique $files]
}

# The port budgets' reference register is ranked over every scene loaded so far, so the modes are read
# in the order of the list, which ends with shift: its tck reaches every register, and read earlier it
# would move the reference of tck in the other modes onto registers that tck does not clock there.
foreach mode $modes {
  if {$mode ne [lindex $modes 0]} {
    set_mode $mode
    foreach view $corners {
      define_scene ${mode}_$view -mode $mode -liberty [corner_libraries $view]
    }
  }
  read_sdc -mode $mode constraints/$design/$mode.sdc
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# each reference register must be clocked by its clock in its own mode
foreach mode $modes {
  set_mode $mode
  set scene [get_name [lindex [get_scenes -modes $mode] 0]]
  set constraints $::env(FLOW_OUT)/$::env(FLOW_TO)_$mode.sdc
  write_sdc -mode $mode $constraints
  set file [open $constraints]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {![regexp {get_clocks \{(\S+)\}.*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} continue
    if {[info exists checked($mode,$clock,$pin)]} continue
    set checked($mode,$clock,$pin) 1
    with_output_to_variable arrival {report_arrival -scene $scene [get_pins $pin]}
    if {[string first "($clock ^)" $arrival] < 0} {
      error "$mode: the port reference $pin is not clocked by $clock"
    }
  }
}

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
limit_repairs
set stage $::env(FLOW_TO)

# reports cover every scene
set corners [lmap scene [get_scenes] {get_name $scene}]

# repair on extracted wires, routed again, then fill
extract_wires $platform/rcx_patterns.rules
report_stage ${stage}_before
remove_fillers
if {"func" in $modes && [info exists macro_leaf_cell]} {
  source flow/macro_clocks.tcl
}
repair_closing $platform/rcx_patterns.rules $hold_margin $::env(FLOW_OUT)/${stage}_drc.rpt $setup_guard

# Hold repair leaves ends short whose nets also carry setup paths that meet by a few ps, such as the
# port paths into the top's lane FIFOs. Each such end gets a buffer on the branch nearest to it, the
# slowest of routed_pad_cells that leaves routed_pad_setup of setup at its input in every mode, or
# setup_guard where that is more. A pad gives 10 to 15 ps at FF, and the lane FIFOs' credit
# registers lacked up to 21 ps, so an end may get a pad in each of four rounds.
set pad_setup [expr {max($routed_pad_setup, $setup_guard)}]
extract_wires $platform/rcx_patterns.rules
global_route -start_incremental
# a level that holds slices balances their wrck pins against their clk pins in shift
if {"shift" in $modes && [info exists wrck_balance]} {
  source flow/wrck_balance.tcl
}
# registers at setup-tight ends take a faster flavour first, and the pads below mend the hold of their
# output paths (flow/unpad.tcl)
if {[info exists unpad_setup]} {
  source flow/unpad.tcl
  faster_setup_registers $unpad_setup $hold_margin 0
}
foreach round {1 2 3 4} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach end $ends {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $end] -slack_max $hold_margin] 0]
    if {$path eq ""} continue
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
      if {[get_property $pin slack_max] < $pad_setup} continue
      # a port net is kept from repair, which would take its buffer away; a pad in front of that
      # buffer keeps a buffer at the port, so the net is opened for the pad alone
      set net [get_nets -of_objects $pin]
      set port_net [llength [get_ports -quiet -of_objects $net]]
      if {$port_net} {
        unset_dont_touch $net
      }
      set pad [get_name [insert_buffer -buffer_cell [lindex $routed_pad_cells 0] -load_pins $pin \
        -buffer_name hold_pad -net_name hold_pad]]
      foreach cell [lrange $routed_pad_cells 1 end] {
        if {[get_property [get_pins $pad/A] slack_max] >= $pad_setup} break
        replace_cell [get_cells $pad] $cell
      }
      set kept [expr {[get_property [get_pins $pad/A] slack_max] >= $pad_setup}]
      if {!$kept} {
        # with no instance given, remove_buffers would take out every buffer
        set cells [get_cells $pad]
        if {[llength $cells] == 1} {
          remove_buffers $cells
        }
      }
      if {$port_net} {
        set_dont_touch $net
      }
      if {$kept} break
    }
  }
}

# hold buffers that the routed wires no longer need, on ends whose setup is tight (flow/unpad.tcl)
if {[info exists unpad_setup]} {
  source flow/unpad.tcl
  unpad_setup_ends $unpad_setup $hold_margin
  # the pads keep only pad_setup at their inputs, so ends that they left tight get a faster register
  # too, where no pad follows to mend its output paths
  faster_setup_registers $unpad_setup $hold_margin $hold_margin
  # ends that no pad could mend take the register variant that needs the least hold
  hold_registers $hold_margin $setup_guard $hold_margin
}
detailed_placement
global_route -end_incremental

# the pads, the nets of the buffers taken out and the cells that they moved are routed here, since
# the repair below may undo every round it makes and would then leave their nets open
detailed_route -output_drc $::env(FLOW_OUT)/${stage}_pads_drc.rpt -verbose 1
repair_closing $platform/rcx_patterns.rules $hold_margin $::env(FLOW_OUT)/${stage}_drc.rpt $setup_guard
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_antennas -report_file $::env(FLOW_OUT)/${stage}_antenna.rpt

write_db $::env(FLOW_OUT)/$stage.odb
write_def $::env(FLOW_OUT)/$stage.def

extract_wires $platform/rcx_patterns.rules
report_stage $stage
