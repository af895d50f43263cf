# slack, clock and limit reports of a stage, named after it
proc report_stage {stage} {
  set reports $::env(FLOW_OUT)
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/${stage}_hold.rpt
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%-3s setup wns %9.2f tns %11.2f   hold wns %9.2f tns %11.2f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary [join $lines "\n"]
  close $summary
  report_wns >> $reports/${stage}_summary.rpt
  report_tns >> $reports/${stage}_summary.rpt
  report_design_area >> $reports/${stage}_summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_summary.rpt

  # skew between registers that share a path, with derates
  report_clock_skew -setup -digits 1 > $reports/${stage}_clock.rpt
  report_clock_skew -hold -digits 1 >> $reports/${stage}_clock.rpt

  # latency without derates: at the clock pins, with the blocks' own trees, and at each block
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach corner $::corners {
    report_clock_latency -corner $corner -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_latency -corner $corner -digits 1 -include_internal_latency >> $reports/${stage}_clock.rpt
  }
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::blocks} continue
    set pin [get_pins [plain_name $inst]/clk]
    foreach corner $::corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
      if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        lappend lines "$corner [get_full_name $pin] latency $late"
      } else {
        lappend lines "$corner [get_full_name $pin] no rising arrival"
      }
    }
  }
  set latency [open $reports/${stage}_blocks.rpt w]
  puts $latency [join $lines "\n"]
  close $latency
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
