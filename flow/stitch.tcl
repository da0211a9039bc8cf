# Scan chains stitched by location. Chain 7 holds every cfg_clk flop, and
# the clk flops are cut into chains 0 to 6 along one serpentine path over the
# core, so that each chain covers a band of the die. A chain never ends on a
# synchronizer's first stage, whose output would then leave the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK
set configuration_flops [dict create]
foreach cell [all_registers -clock cfg_clk -edge_triggered -cells] {
  dict set configuration_flops [get_full_name $cell] 1
}
set compute_flops {}
set configuration {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  # Database names escape the brackets that timing names leave bare.
  if {[dict exists $configuration_flops [string map {\\ {}} [$inst getName]]]} {
    lappend configuration $inst
  } else {
    lappend compute_flops $inst
  }
}

# SERPENTINE ORDER
# Bands of 40 um run east in even bands and west in odd ones.
set band [expr {40 * $dbu}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set chains {}
set ordered [serpentine $compute_flops $band]
set count [llength $ordered]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [lrange $ordered $first $last]
}
lappend chains [serpentine $configuration $band]

# WIRING
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set enable [port_net scan_en]
set index 0
foreach chain $chains {
  # Move a synchronizer's first stage away from the end of the chain.
  while {[string match *first_stage* [[lindex $chain end] getName]] && [llength $chain] > 1} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $enable
    set previous [[$flop findITerm Q] getNet]
  }

  # The output was tied low until now: drop its tie driver and buffer.
  set output [$block findBTerm "scan_out\[$index\]"]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $previous
  puts [format "scan chain %d: %d flops, from %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
