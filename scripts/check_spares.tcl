set failures {}

proc item {name ok figures} {
  if {$ok} {
    puts "PASS $name: $figures"
  } else {
    lappend ::failures $name
    puts "FAIL $name: $figures"
  }
}

# The first ten names of a list, in parentheses
proc examples {names} {
  if {$names eq ""} {
    return ""
  }
  return " ([join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? ", ..." : ""}])"
}

proc fail {message} {
  puts "FAIL check_spares: $message"
  exit 1
}

# INPUTS
if {![info exists ::env(SPARE_ODB)]} {
  fail "SPARE_ODB not set"
}
set odb_path $::env(SPARE_ODB)
if {![file isfile $odb_path]} {
  fail "$odb_path not found"
}
if {[info exists ::env(SPARE_LIST)]} {
  file delete $::env(SPARE_LIST)
}
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bound 200.0
set kinds {
  flop  {^sg13g2_sdfrbpq_}
  nand2 {^sg13g2_nand2_}
  nor2  {^sg13g2_nor2_}
  inv   {^sg13g2_inv_}
  mux2  {^sg13g2_mux2_}
  aoi   {^sg13g2_a\d+oi_}
  buf   {^sg13g2_buf_}
}

proc is_tie {inst} {
  return [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driven by a tie cell and nothing else
proc tied {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }]
  return [expr {[llength $drivers] == 1 && [is_tie [[lindex $drivers 0] getInst]]}]
}

proc open_output {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

# SPARES BY GROUP
# A cell whose outputs are all open and whose data inputs are all tied is a
# spare by its wiring, and must carry the name.
set groups [dict create]
set spares {}
set misnamed {}
set unnamed {}
set cell_area 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
    if {[regexp {^spare_(\d+)_\w+$} $name -> group]} {
      dict lappend groups $group $inst
    } else {
      lappend misnamed $name
    }
    continue
  }
  if {[is_tie $inst]} {
    continue
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ne "CLOCK"} {
      lappend inputs $iterm
    }
  }
  if {$outputs eq "" || [lsearch -exact [lmap iterm $outputs {open_output $iterm}] 0] >= 0} {
    continue
  }
  if {[lsearch -exact [lmap iterm $inputs {tied [$iterm getNet]}] 0] < 0} {
    lappend unnamed $name
  }
}
set group_count [dict size $groups]
item names [expr {$misnamed eq "" && $unnamed eq ""}] \
  "cells named spare_* [llength $spares], without a group number [llength $misnamed][examples $misnamed], wired as spares but not named [llength $unnamed][examples $unnamed]"
if {$group_count == 0} {
  fail "no spare groups in $odb_path"
}

# COMPLETE GROUPS
set incomplete {}
dict for {group insts} $groups {
  set masters [lmap inst $insts {[$inst getMaster] getName}]
  foreach {kind pattern} $kinds {
    if {[lsearch -regexp $masters $pattern] < 0} {
      lappend incomplete "$group: no $kind"
    }
  }
}
item groups [expr {$incomplete eq ""}] \
  "groups $group_count, each to hold [join [dict keys $kinds] {, }], kinds missing [llength $incomplete][examples $incomplete]"

# TIED INPUTS AND OPEN OUTPUTS
# A flop's clock may be tied or on a clock net.
set loose {}
set driving {}
set clocked 0
set tied_clocks 0
foreach inst $spares {
  if {[is_tie $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin "[$inst getName]/[$mterm getName]"
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {![open_output $iterm]} {
        lappend driving $pin
      }
    } elseif {[tied [$iterm getNet]]} {
      incr tied_clocks [expr {[$mterm getSigType] eq "CLOCK"}]
    } elseif {[$mterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clocked
    } else {
      lappend loose $pin
    }
  }
}
item inputs [expr {$loose eq ""}] \
  "spare inputs neither tied nor a clock [llength $loose][examples $loose], flop clocks on a clock net $clocked, tied $tied_clocks"
item outputs [expr {$driving eq ""}] "spare outputs with a load [llength $driving][examples $driving]"

# SCAN CHAINS
set chained {}
set flops 0
foreach inst $spares {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  incr flops
  if {![tied [[$inst findITerm SCD] getNet]] || ![tied [[$inst findITerm SCE] getNet]] || ![open_output [$inst findITerm Q]]} {
    lappend chained [$inst getName]
  }
}
item scan [expr {$flops > 0 && $chained eq ""}] \
  "spare scan flops $flops, with SCD or SCE not tied or Q in use [llength $chained][examples $chained]"

# DISTANCE TO THE NEAREST GROUP
# From each cell's centre to the centre of the nearest cell of a group, in x
# plus y. Each bin of the bound's size lists the spares in it and in the
# eight bins around it, which are all that a cell in it can reach.
set bin [expr {round($bound * $dbu)}]
set near [dict create]
set members {}
dict for {group insts} $groups {
  foreach inst $insts {
    lassign [centre $inst] x y
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        dict lappend near "[expr {$x / $bin + $i}] [expr {$y / $bin + $j}]" $x $y
      }
    }
    lappend members $x $y
  }
}
set worst 0
set worst_cell none
set far {}
set measured 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} ||
      ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr measured
  lassign [centre $inst] x y
  set key "[expr {$x / $bin}] [expr {$y / $bin}]"
  set nearest ""
  if {[dict exists $near $key]} {
    set nearest [tcl::mathfunc::min {*}[lmap {mx my} [dict get $near $key] {expr {abs($mx - $x) + abs($my - $y)}}]]
  }
  if {$nearest eq "" || $nearest > $bin} {
    set nearest [tcl::mathfunc::min {*}[lmap {mx my} $members {expr {abs($mx - $x) + abs($my - $y)}}]]
    lappend far [format "%s %.1f um" [$inst getName] [expr {$nearest / double($dbu)}]]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
item coverage [expr {$measured > 0 && $far eq ""}] \
  "[format "placed cells %d, farthest %.1f um from a group" $measured [expr {$worst / double($dbu)}]] ($worst_cell),\
 beyond [format %.0f $bound] um [llength $far][examples $far]"

# AREA
set percent [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare area %.1f um2 in %d cells, %.2f%% of %.1f um2 of standard cells (fill excluded)" \
  [expr {$spare_area / double($dbu * $dbu)}] [llength $spares] $percent [expr {$cell_area / double($dbu * $dbu)}]]

# SPARE LIST
# Numbers are set right, names left
proc table_line {values widths} {
  set cells {}
  foreach value $values width $widths {
    lappend cells [format [expr {[string is double -strict $value] ? "%${width}s" : "%-${width}s"}] $value]
  }
  return [string trimright [join $cells " "]]
}

if {$failures eq "" && [info exists ::env(SPARE_LIST)]} {
  set rows {}
  foreach inst $spares {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    lassign [$inst getLocation] x y
    lappend rows [list $group [$inst getName] [[$inst getMaster] getName] \
      [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]]
  }
  set rows [lsort -real -index 3 $rows]
  set rows [lsort -integer -index 0 $rows]
  set heading {group cell master x_um y_um}
  set widths {}
  foreach column {0 1 2 3 4} {
    set width [string length [lindex $heading $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set handle [open $::env(SPARE_LIST) w]
  set run [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? " of run $::env(RUN)" : ""}]
  puts $handle "Generated by scripts/check_spares.tcl (make spare-check) from $odb_path$run. Positions are each cell's lower-left corner in um."
  puts $handle ""
  puts $handle $rule
  puts $handle [table_line $heading $widths]
  puts $handle $rule
  foreach row $rows {
    puts $handle [table_line $row $widths]
  }
  puts $handle $rule
  close $handle
  puts "spare list: [llength $rows] cells in $::env(SPARE_LIST)"
}

# RESULT
if {$failures ne ""} {
  puts "FAIL check_spares: [join $failures {, }]"
  exit 1
}
puts [format "PASS check_spares: %d groups, %d cells, %.2f%% of the standard-cell area, farthest cell %.1f um from a group" \
  $group_count [llength $spares] $percent [expr {$worst / double($dbu)}]]
