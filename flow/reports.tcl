# Timing and structure reports shared by the stages after placement. Each
# stage sets report_prefix before sourcing this file.

# SUMMARY
proc summary {line} {
  set handle [open $::report_prefix.summary.txt a]
  puts $handle $line
  close $handle
  puts $line
}

# EVALUATOR STAGES
# Each stage is named by the registers that capture it. The first stage of a
# level ends in the partial compression rows, the second in the level's result.
set evaluator_stages {
  transport        {evaluator.transport* evaluator.*level2_operands* evaluator.*level3_operands*}
  level1_first     {evaluator.*u_level1_*.row*}
  level1_second    {evaluator.*.a\[* evaluator.*.b\[* evaluator.*.c\[*}
  level2_first     {evaluator.*u_level2_*.row*}
  level2_second    {evaluator.*.a2\[* evaluator.*.b2\[*}
  level3_first     {evaluator.*u_level3*.row*}
  level3_second    {evaluator.eval_x* evaluator.eval_y*}
}

proc stage_endpoints {patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern/D]
  }
  return $pins
}

proc report_stages {} {
  set handle [open $::report_prefix.stages.txt w]
  close $handle
  set slowest -1e9
  set fastest 1e9
  foreach {stage patterns} $::evaluator_stages {
    set pins [stage_endpoints $patterns]
    if {$pins eq ""} {
      summary [format "stage %-14s no endpoints" $stage]
      continue
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -corner slow] 0]
    set slack [get_property $path slack]
    summary [format "stage %-14s slack %7.3f ns  endpoints %4d  from %s to %s" $stage $slack [llength $pins] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -to $pins -path_delay max -corner slow -format full_clock_expanded -digits 3 >> $::report_prefix.stages.txt
  }
}

# HIGH-FANOUT REGISTERS
# Fanout is counted before repair, so that a driver's whole load is seen
# however repair has buffered it since.
proc register_fanouts {threshold} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [[$q getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        incr loads
      }
    }
    set loads [expr {$loads + [llength [[$q getNet] getBTerms]]}]
    if {$loads >= $threshold} {
      lappend found [list [$inst getName] $loads]
    }
  }
  return [lsort -integer -decreasing -index 1 $found]
}

proc report_fanouts {drivers} {
  set handle [open $::report_prefix.fanout.txt w]
  puts $handle [format "%-60s %7s %9s" register fanout slack_ns]
  foreach entry $drivers {
    lassign $entry name loads
    set pin [get_pins -quiet "$name/Q"]
    set slack [expr {$pin eq "" ? "" : [format %.3f [get_property $pin slack_max]]}]
    puts $handle [format "%-60s %7d %9s" $name $loads $slack]
  }
  close $handle
}

# TIMING
proc report_timing_summary {stage} {
  summary [format "%s setup WNS %.3f ns  TNS %.3f ns (func, slow)" $stage \
    [expr {[worst_slack -max -corner slow]}] [expr {[total_negative_slack -max -corner slow]}]]
  if {"fast" in $::corners} {
    summary [format "%s hold  WNS %.3f ns (func, fast)" $stage [expr {[worst_slack -min -corner fast]}]]
    report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $::report_prefix.hold.txt
  }
  report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 -format full_clock_expanded \
    > $::report_prefix.setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_prefix.electrical.txt
}
