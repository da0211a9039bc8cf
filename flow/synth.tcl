yosys -import

set build_dir $::env(BUILD_DIR)
set top coconut_dcu
set multipliers $::env(EVAL_MULTIPLIERS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# LIBRARIES
# The SRAMs stay black boxes with their Liberty pins, and the clock gate
# instantiated in the RTL is read from the cell library.
read_liberty -lib $cell_lib
set liberty_args [list -liberty $cell_lib]
foreach macro $macros {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend liberty_args -liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Pads, the hold cell and the clock gates must never come out of mapping.
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy \
  --top $top -G EVAL_MULTIPLIERS=$multipliers \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Adders carry-lookahead in Kogge-Stone form, as the stock flow maps them.
# State machines keep the encoding of the RTL, so that every register of the
# netlist has its RTL name for equivalence checking.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -nofsm -top $top -extra-map $adder_map -run :fine
# Equal flops stay apart, in one unit or across units, so that every register
# of the netlist keeps its RTL name and drives its own net: a merged flop would
# take the name of one register and drive the net of the other. The keep comes
# after the coarse pass, which has already folded enables and resets into the
# flops.
setattr -set keep 1 {t:$*dff*}
synth -nofsm -top $top -extra-map $adder_map -run fine:check

# REGISTER NAMES
# Flops are named after the wires that they drive before mapping, so that
# equivalence checking can pair registers by name.
splitnets
yosys rename -wire
opt -purge

# TECHNOLOGY MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# The delay-driven mapping with buffering and sizing gives far faster logic on
# this kit than the default script, for a few percent of area.
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set period_ps [expr {int($::env(CLOCK_PERIOD_NS) * 1000)}]
abc -D $period_ps -liberty $cell_lib {*}$dont_use -constr $build_dir/abc.constr \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge

# CONSTANTS
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# CHECKS AND REPORTS
tee -o $build_dir/synth_check.txt check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args

# Buffers from ABC are removed at the floorplan, so cells and area are also
# counted without them.
proc counts {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regexp {(\d+)\s+\S+\s+cells\n} $text -> cells
  regexp {Chip area for module '\\coconut_dcu': ([0-9.]+)} $text -> area
  return [list $cells $area]
}
tee -q -o $build_dir/synth_stat_logic.txt stat {*}$liberty_args t:* t:RM_* %d t:sg13g2_buf_* %d
tee -q -o $build_dir/synth_stat_flops.txt stat {*}$liberty_args t:*df*
lassign [counts $build_dir/synth_stat.txt] all_cells all_area
lassign [counts $build_dir/synth_stat_logic.txt] logic_cells logic_area
lassign [counts $build_dir/synth_stat_flops.txt] flops flop_area
set report [open $build_dir/cell_count.txt w]
puts $report "cells_with_macros_and_buffers $all_cells"
puts $report "cells_without_buffers $logic_cells"
puts $report "cell_area_without_buffers_um2 $logic_area"
puts $report "flops $flops"
puts $report "flop_area_um2 $flop_area"
close $report

write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
