# two chains by location, after a first global placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {\\ {} . _ / _ [ _ ] _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# chains split the flops west to east, and each runs up and down stripes of equal count
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set report [open $::env(FLOW_OUT)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $flops $first $last]
  set stripes [expr {2 * max(1, round(sqrt([llength $members] / 200.0)))}]
  set ordered {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $members [expr {$stripe * [llength $members] / $stripes}] [expr {($stripe + 1) * [llength $members] / $stripes - 1}]]
    set part [lsort -real -index 2 $part]
    if {$stripe % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
  }

  # the chain ends on its last register with a synchronous reset, so that scan_out is known from
  # reset on in functional mode
  set end [lsearch -glob -all [lmap member $ordered {[lindex $member 0] getName}] {*$_SDFF*}]
  if {$end eq ""} {
    error "scan chain $chain has no register with a reset to end on"
  }
  set end [lindex $end end]
  set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]

  set head [find_instance [lindex $scan_heads $chain]]
  set tail [find_instance [lindex $scan_tails $chain]]
  $head setDoNotTouch 0
  set previous [net_of $head Y]
  $head setDoNotTouch 1
  foreach member $ordered {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }
  $tail setDoNotTouch 0
  set tail_input [$tail findITerm A]
  set tie [$tail_input getNet]
  $tail_input disconnect
  $tail_input connect $previous
  $tail setDoNotTouch 1
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }

  puts $report "chain $chain length [llength $ordered] head [plain_name $head] tail [plain_name $tail]"
  foreach member $ordered {
    puts $report "  [plain_name [lindex $member 0]]"
  }
  puts "scan chain $chain: [llength $ordered] flops"
}
close $report
