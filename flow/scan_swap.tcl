# muxed-D flops in place of plain ones, after the floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set sync_stages {}
foreach line [split [read [open $::env(FLOW_SYNC_STAGES)]] "\n"] {
  if {$line ne ""} {
    dict set sync_stages $line 1
  }
}

proc kept_out {name} {
  foreach pattern $::scan_keep_out {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Only flops without set or clear have a scan twin. Those with an asynchronous clear (the synchronizer
  # stages, the TAP and wrapper registers, and the top's host and lane port registers) stay plain.
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    if {[string match DFF* $master]} {
      lappend skipped "[plain_name $inst] $master"
    }
    continue
  }
  set name [plain_name $inst]
  if {[dict exists $sync_stages $name] || [kept_out $name]} {
    lappend skipped "$name $master"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set stored_name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $stored_name]
  # the twin joins the flop's placement group, which the new instance would otherwise lose
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $::env(FLOW_OUT)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $skipped]"
foreach line $skipped {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $skipped] kept plain"
