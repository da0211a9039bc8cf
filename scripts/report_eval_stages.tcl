proc fail {message} {
  puts "FAIL report_eval_stages: $message"
  exit 1
}

# INPUTS
# ODB is a placed or routed database. SPEF, when given, is read at the slow
# corner; otherwise parasitics are estimated from placement.
if {![info exists ::env(ODB)]} {
  fail "ODB not set"
}
set sdc constraints/coconut_dcu_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set stage_table flow/reports.tcl
if {[info exists ::env(STAGE_TABLE)]} {
  set stage_table $::env(STAGE_TABLE)
}
foreach path [concat $::env(ODB) $sdc $spef flow/kit.tcl $stage_table] {
  if {![file isfile $path]} {
    fail "$path not found"
  }
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}

read_db $::env(ODB)
source flow/kit.tcl

# The budgets in the SDC count from the tree's mean arrival once it is built.
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
if {$clock_tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef -corner slow $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# STAGE TABLE
# The flow's reports name each stage by the registers that capture it.
source $stage_table
if {![info exists evaluator_stages] || [llength $evaluator_stages] < 2} {
  fail "$stage_table gives no evaluator stage table"
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set period [get_property [get_clocks clk] period]
set limit [expr {0.25 * $period}]

puts [format "%-14s %9s %9s %9s %9s  %s" stage endpoints delay_ns arrival slack "worst path"]
set slowest ""
set fastest ""
set empty {}
foreach {stage patterns} $evaluator_stages {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
      }
    }
  }
  if {$pins eq ""} {
    puts [format "%-14s %9d  no register matches %s" $stage 0 $patterns]
    lappend empty $stage
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -corner slow] 0]
  if {$path eq ""} {
    fail "no timed path into stage $stage"
  }

  # Path delay leaves out the launch clock's insertion delay.
  set arrival [expr {[$path data_arrival_time] * 1e9}]
  set delay [expr {$arrival - [$path source_clk_latency] * 1e9}]
  set slack [expr {[$path slack] * 1e9}]
  puts [format "%-14s %9d %9.3f %9.3f %9.3f  %s -> %s" $stage [llength $pins] $delay $arrival $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

  # The transport stage carries the record and the recoded operands across
  # the core and holds no multiply-add, so it is listed but not balanced.
  if {![string match level* $stage]} {
    puts [format "%-14s not counted in the balance: no multiply-add" $stage]
    continue
  }
  if {$slowest eq "" || $delay > [lindex $slowest 1]} {
    set slowest [list $stage $delay]
  }
  if {$fastest eq "" || $delay < [lindex $fastest 1]} {
    set fastest [list $stage $delay]
  }
}

# RESULT
if {$empty ne ""} {
  fail "stages without registers: $empty"
}
set spread [expr {[lindex $slowest 1] - [lindex $fastest 1]}]
set summary [format "slowest %s %.3f ns, fastest %s %.3f ns, spread %.3f ns against %.3f ns (25%% of %.2f ns), slow corner, %s" \
  [lindex $slowest 0] [lindex $slowest 1] [lindex $fastest 0] [lindex $fastest 1] $spread $limit $period $parasitics]
if {$spread > $limit} {
  fail $summary
}
puts "PASS report_eval_stages: $summary"
