# Coconut-DCU

![Release 2.1's ECO over the die: used spares in green, chain tails in blue, scan_out port buffers in orange, changed nets in red](doc/images/scan_gate_eco.png)

Release 2.1 (run R17, `runs/scan_gate_eco.rst`): the eight gates of spare
cells in groups 20 and 6 beside the `scan_out` port buffers (south-east)
and group 8 further west, the routes of the 36 nets that changed, and
`test_mode` routed again to its loads on the north edge.

Release 2.1 is release 2.0 with every `scan_out[k]` held at 0 while
`test_mode` is low, made by a metal-only ECO from release 2.0's spare cells
(`eco/scan_gate.tcl`, specification, Release 2.1). `make signoff THREADS=8
SIGNOFF_ARGS=--record RUN=R17` from a clean checkout of commit dd2665d,
with an empty build folder, rebuilt releases 1.0 to 2.0 equal to runs R10,
R11 and R16 (`PASS r10-hashes`, `PASS r11-hashes`, `PASS r16-hashes`),
made release 2.1 by its ECO on R16's database and printed SIGNOFF PASS for
it (`signoff/coconut_dcu_scan_gate.toml`, 30 checks passing,
`signoff/pending` empty). Every own check and every own target passed in
the same run, and `signoff run signoff/coconut_dcu_scan_gate.toml
--release` then passed on its build. Release 2.1 is signed off; releases
1.0 to 2.0 remain signed off as before (R9 to R11, R16).

## Targets against release 2.1

Every figure is from run R17, release 2.1's configuration
(`signoff/coconut_dcu_scan_gate.toml`), and release 2.0's from run R16.

| target | required | release 2.1 (R17) | source |
|---|---|---|---|
| metal-only change | no cell added, removed, moved or resized; base layers, clock tree, pins, pin order, outline and the layers above Metal5 as in R16 | 0, 0, 0, 0; all kept; 36 nets rerouted | sign-off `frozen`, `scripts/check_scan_gate.py` |
| mask-change list | metal and via layers only | Metal1 to Metal5, Via1 to Via4; no other layer (`runs/mask_changes_2.1.rst`) | `scripts/mask_changes.py` |
| `scan_out` outside test mode | 0 after reset and while shots flow | 0 in all 234 samples of each bit (2.0: X) | `scripts/sim_four_state.sh` with `SAMPLE_SCAN_OUT=1` |
| `scan_out` in test mode | the chain's output, shift budget met | 8 chains, 96 bits intact each; +6.283 ns setup in `scan_shift`; clock to `scan_out` at most 2.111 ns of 29.78 ns in the shift models (slow) | `scripts/sim_scan_shift.sh`, sign-off `slack`, `scripts/check_views.tcl` |
| setup, slow corner, 5% OCV, extracted | as R16 (+0.054 ns) | +0.054 ns (+0.053899 against +0.053923) | sign-off `slack`, `scripts/check_scan_gate.py` |
| hold, fast corner | as R16 (+0.010 ns) | +0.011 ns (+0.010738 against +0.010223) | sign-off `slack`, `scripts/check_scan_gate.py` |
| spare cells used | only the ECO's, no data input on a tie, every tie loaded, `dont_touch` kept on the rest | 15 cells of groups 6, 8 and 20 (`doc/spare_cells_2.1.rst`) | `scripts/check_spares.tcl` |
| `test_mode` and every net | fanout at most 8 | `test_mode` 8, its two copies 4 and 2 | sign-off `electrical` |
| release 2.0's clock, power and outline targets | as in the table below | 12 of 12 passed: mean `clk` arrival 1.766 ns, port spread 0.213 ns, clock power 7.84 mW, total 54.33 mW | `scripts/check_clock_compact.py` |
| DRC, LVS, antennas, routing, IR drop | clean, 3% | clean, 0.08% | sign-off `drc`, `lvs`, `antenna`, `routing`, `ir` |

## Targets against release 2.0

![Placed layout of release 2.0, 1627.29 x 1084.86 um, spare groups in magenta](doc/images/compact_placed.png)

Release 2.0 (run R16, `runs/compact_release.rst`) is release 1.2's function
on an outline 8% smaller, built by the flow from synthesis to GDS: the shot
queue on the south edge, queue macro 2 under coefficient macro 0 with the
shaping table beside them, coefficient macro 1 and the settling table on
the north edge, the two passages through row 2 kept empty, and the
spare-cell groups marked in magenta. R16 signed it off from a clean
checkout of commit 724aac2 (SIGNOFF PASS, and with `--release`), and R17
rebuilt its final database byte for byte. Release 2.1 keeps every figure
below that its ECO did not change (table above).

Every figure is from run R16, release 2.0's configuration
(`signoff/coconut_dcu_compact.toml`), and release 1.2's from run R11.

| target | required | release 2.0 (R16) | source |
|---|---|---|---|
| outline | 1.5:1, at most 1,775,000 um2 | 1627.29 x 1084.86 um, 1,765,382 um2, 61.34% by the specification's definition | sign-off `goals`, `scripts/check_floorplan.tcl` |
| setup, slow corner, 5% OCV, extracted | >= 0 | +0.054 ns (func), +6.284 ns (scan_shift) | sign-off `slack` |
| hold, fast corner | >= 0 | +0.010 ns | sign-off `slack` |
| mean `clk` arrival, slow corner | <= 1.9 ns (release 1.2: 2.362) | 1.772 ns (fast: 0.801 ns) | sign-off `clocks`, `scripts/check_clock_compact.py` |
| `clk` pin capacitance | <= 0.030 pF at both corners | 0.0263 pF slow, 0.0266 pF fast | views' Liberty, `scripts/check_clock_compact.py` |
| port registers from the mean arrival | <= 0.339 ns (release 1.2), <= 0.5 ns (sign-off) | 0.222 ns | sign-off `clocks` |
| latency file against the sign-off's arrival | within 0.15 ns | +0.069 ns slow, +0.023 ns fast (1.703 and 0.778 ns in the file) | `scripts/check_clock_compact.py` |
| clock network power | below 19.1 mW | 7.84 mW | sign-off `power` |
| total power, workload window | <= 63.8 mW | 54.35 mW | sign-off `power` |
| spare cells | a group within 200 um of every cell, about 1% of the cell area | 37 groups of 9 cells, farthest cell 177.1 um, 4,901 um2 or 0.87% of the final cell area (1.05% at placement) | `scripts/check_spares.tcl` |
| clock slew at typical | <= 150 ps | 72.5 ps | sign-off `clocks` |
| throughput, latency | 500 shots per kcycle, <= 14 cycles | 500, 13 cycles | sign-off `bench`, `goals` |
| DRC, LVS, antennas, routing, IR drop | clean, 3% | clean, 0.08% | sign-off `drc`, `lvs`, `antenna`, `routing`, `ir` |
| evaluator stages within 25% | spread <= 1.825 ns | 1.567 ns (`doc/eval_stages_2.0.rst`) | `scripts/report_eval_stages.tcl` |
| registers at the SRAM pins | every cell on a macro signal net within 150 um | passed | `scripts/check_floorplan.tcl` |

## Targets against release 1.2

Every figure is from run R11, release 1.2's configuration, unless noted.
Release 1.1's figures are from run R10. Releases 1.0 to 1.2 keep these
figures; R16 rebuilt their databases equal to R10's and R11's.

| target | required | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV, extracted | 7.30 ns, setup slack >= 0 | +0.243 ns (release 1.1: +0.243, 1.0: +0.244) | sign-off `slack` |
| hold, fast corner | >= 0 | +0.057 ns (release 1.1: +0.057, 1.0: +0.050) | sign-off `slack` |
| configuration clock | 20 ns, asynchronous | met | sign-off `slack`, `constrained` |
| scan shift | 40 ns on both clocks | met (+6.308 ns setup) | sign-off `slack`, mode `scan_shift` |
| throughput | >= 500 shots per kcycle | 500 (333 at `EVAL_MULTIPLIERS` = 6) | sign-off `bench` and `goals`, `tb/run_variants.sh` |
| latency, queue read to `dac_data` | <= 14 cycles | 10 cycles (13 from shot input to `dac_data`) | specification, pipeline table; sign-off `bench` |
| outline | 1.5:1 at 56%, at most 1,928,934 um2 | 1701.00 x 1134.00 um, 55.81% | sign-off `goals`, `scripts/check_floorplan.tcl` |
| cells | about 31,000 | 30,263 with buffers, 24,600 without, in the synthesis of release 1.2's RTL (release 1.0: 30,131, 24,420) | sign-off `size` |
| static IR drop | 3% per rail | VDD 0.10%, VSS 0.12% | sign-off `ir` |
| evaluator stages within 25% of the slowest | spread <= 1.825 ns | 0.847 ns (level 1 first 6.070 ns, level 3 first 5.223 ns, data path from the launch clock pin) | `doc/eval_stages.rst` |
| registers at the SRAM pins | every cell on a macro signal net within 150 um | 119.1 um | `scripts/check_floorplan.tcl` |
| DRC, LVS, antennas, routing | clean | clean (DRC main and extra rules in 1413 s) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| clock-pin slew at typical | <= 150 ps | 117.6 ps worst of 3422 pins | sign-off `clocks` |
| port registers near the mean clock arrival | <= 0.5 ns | 0.338 ns (`clk`), 0.017 ns (`cfg_clk`) | sign-off `clocks` |
| slew, capacitance, fanout | Liberty limits | met (worst SRAM input 0.468 ns against 0.595 ns) | sign-off `electrical` |
| RTL against netlist | proved | proved | sign-off `rtl`, `equiv` |
| ECO against release 1.1 | pins, outline and placement kept | kept: 6 cells added (a few dozen expected), none moved, removed or resized, 15 nets rerouted | sign-off `frozen` |
| coefficient access, `reg_req` to `reg_ack` | no longer than a table access: 4 + floor((12 + C) r) `cfg_clk` edges, 9 at 137 and 50 MHz | at most 8 in each bench run at 137 and 50 MHz, under any shot stream; 14 in the run with `clk` at 16 ns, whose bound 4 + floor(13 r) is 14 there (a table access: 15) (releases 1.0 and 1.1: no bound) | sign-off `bench` (`COEF_BOUND`, run `coef_stream`) |
| issue slots per coefficient access | at most one | 4 slots for 8 accesses in a stretch of two-shot fields | sign-off `bench`, run `coef_stream` |
| `clk` pin capacitance | <= 0.030 pF at both corners, as in release 1.1 | 0.0235 pF slow, 0.0244 pF fast (release 1.0: 0.471, 0.399) | views' Liberty, `scripts/check_coef_bound.py` |
| mean `clk` arrival, sign-off | as in release 1.1 (2.362, 1.119 ns, R10) | 2.362 ns slow, 1.119 ns fast (release 1.0: 2.683, 1.196) | sign-off `clocks`, `scripts/check_coef_bound.py` |
| sign-off arrival against the latency file, slow | within 0.15 ns | +0.062 ns (2.362 against 2.300) | `scripts/check_coef_bound.py` |
| power | | 63.8 mW in the workload window | sign-off `power` |

The worst setup path is still the register port's read multiplexer
(`reg_bank.command_addr[2]` to `reg_bank.bank_rdata[5]`), and the worst
hold path runs from `shot_data[46]` to its input register. Release 1.2's
ECO left both as in 1.1 to the picosecond: the paths through its new cells
have 0.492 ns of setup slack or more at the slow corner and 0.182 ns of hold
slack or more at the fast corner (`eco/coef_bound_report.tcl`). Release
1.1's ECO had moved setup by 1 ps and hold by +7 ps against 1.0.

The RTL was frozen at commit 3b44ac7 with the outline above (specification,
Floorplan). Two changes followed with their reasons from routed run R1e
(commit fa26091): the marker list's `list_head_valid` is registered, and the
evaluator's level 3 is cut after five 3:2 levels.

## The design

Coconut-DCU is the deflection distortion correction unit of a variable-shaped-beam
mask writer's control ASIC. Each 80-bit shot record from the shot generator waits
in a 256-deep queue and then passes a fixed-latency pipeline: a cubic 2D
polynomial correction of the main-field position per axis (Horner form, nine
multipliers), a gain-and-rotation matrix on the subfield offset, interpolated
calibration tables for beam width and height, and a settling count looked up
from the main-field step. The corrected shot leaves on a 108-bit bus, one shot
every two cycles of the 137 MHz compute clock. Configuration arrives on a
four-phase register port on its own 50 MHz clock.

The block is one flat hard macro, `coconut_dcu`, on IHP SG13G2 with seven SRAM
macros and about 30,300 standard cells (24,600 without buffers) in the synthesis
of release 1.2's RTL (R11).


## Own checks

`make signoff` runs these after the sign-off command, on release 2.1's
final layout, netlist and views (R17), and then its own targets;
`make signoff-2.0` does the same for release 2.0 (R16) and `make
signoff-1.2` for release 1.2 (R11).

| check | covers | R17, release 2.1 | R16, release 2.0 | R11, release 1.2 |
|---|---|---|---|---|
| `scripts/check_floorplan.tcl` | die ratio and size, utilization, macro rows and orientation, keep-outs, passages (2.0), macro pin distances, pin sides and layers, routing layers, scan chains with spares apart and through gates held by `test_mode` or ties; each release's targets (`RELEASE`) | passed, 50 items | passed, 50 items | passed, 45 items |
| `scripts/check_macro_inputs.py` | no asynchronous reset on flops that drive SRAM inputs | passed | passed | passed |
| `scripts/sim_four_state.sh` | no X or Z on the control outputs after reset (Icarus), and fails unless a shot was taken, a `dac_valid` cycle seen and the register read acknowledged; with `SAMPLE_SCAN_OUT=1` (2.1), `scan_out` at 0 | passed in R18: 554 samples, 8 shots, 8 `dac_valid` cycles, 1 acknowledge; `scan_out` 0 in 234 samples | passed in R18 on 2.0's netlist rebuilt as in R16: 554 samples, 8 shots, 8 `dac_valid` cycles, 1 acknowledge (with the option: failed, `runs/scan_out_four_state_2.0.rst`) | passed in R18 on 1.2's netlist rebuilt as in R11: the same counts |
| `scripts/sim_scan_shift.sh` | shift through all eight chains at the lengths of the stitching | passed, 96 bits intact in each | passed, 96 bits intact in each | passed |
| `scripts/check_gds_topmetal2.py` | nothing on TopMetal2 | passed | passed | passed |
| `scripts/check_views.tcl` | hand-off views read back as the chip reads them; with `SHIFT_VIEWS=1` (2.1), the shift models' `scan_out` arcs within the shift budget | passed, every item | passed, every item | passed, every item |
| `scripts/report_eval_stages.tcl` | the 25% rule on the evaluator stages, stage table | passed, spread 1.567 ns | passed, spread 1.567 ns (`doc/eval_stages_2.0.rst`) | passed, spread 0.847 ns |
| `scripts/write_clone_list.tcl` | cloned registers and the registers at risk, routed slack | passed | passed (`runs/clones_2.0.rst`) | passed (`runs/clones.rst`) |
| `scripts/check_spares.tcl` | spare groups complete, tied, open, unchained, within 200 um of every cell; with `SPARE_USED` (2.1), the used spares' inputs and the ties; the spare list | passed, 15 used, 177.1 um from a group, 315.1 um from an unused one (`doc/spare_cells_2.1.rst`) | passed, 37 groups, 177.1 um (`doc/spare_cells.rst`) | -- |
| `scripts/check_scan_gate.py` | release 2.1's ECO figures against R16 | passed, 8 of 8 | -- | -- |
| `scripts/check_clock_compact.py` | release 2.0's clock, power and outline targets against release 1.2's figures of R11 | passed, 12 of 12 | passed, 12 of 12 | -- |
| `scripts/mask_changes.py` | the mask-change list against 2.0's GDS; fails on a front-end layer | passed, 9 metal and via layers (`runs/mask_changes_2.1.rst`) | -- | -- |
| `eco/scan_gate_report.tcl` | functional timing against 2.0 endpoint by endpoint, paths through the new connections in both modes | passed | -- | -- |
| `scripts/report_clock_trees.tcl` | each clock tree's sinks and arrivals at both corners | `doc/clock_trees_2.1.rst` | `doc/clock_trees_2.0.rst` | -- |
| `make r10-hashes`, `make r11-hashes`, `make r16-hashes` | releases 1.0 and 1.1 rebuilt byte for byte as in R10, release 1.2's `eco.def` as in R11, release 2.0's `final.odb` and `final.def` as in R16 | passed | r10 and r11 passed | r10-hashes passed |
| `scripts/check_coef_bound.py` | release 1.2's ECO targets (`make signoff-1.2`) | -- | -- | passed |
| `scripts/check_clock_root.py` | release 1.1's ECO targets against release 1.0 (`make signoff-1.1`) | -- | -- | passed in R10 |
| `tb/run_patch_mutants.sh` (CI) | mutants of the patched lines of release 1.2's RTL against its bench | | 14 of 15 caught, one listed as equivalent (CI of commit ab5e1fe) | |

Each of release 2.1's checks was seen to fail on a bad input:
`scripts/check_floorplan.tcl` on a mock ECO whose gate takes a functional
net on its other input (directly, through a spare buffer, and on a mux's
S); `scripts/check_spares.tcl` on a used nand2 with B left on its tie, on a
tie left with no load, on a wrong used list, on `dont_touch` cleared on
unused cells and on a tie with ten loads; `scripts/sim_four_state.sh` with
the option on 2.0's netlist and on mock netlists with one gate's select
tied high, and with or without it on stand-in netlists whose `shot_ready`,
`dac_valid` or `reg_ack` is tied to 0 (each count named); `scripts/sim_scan_shift.sh` on a mock with one gate closed;
`scripts/check_views.tcl` on a shift model without one `scan_out` arc, on a
budget set tighter than an arc and on missing shift models;
`scripts/mask_changes.py` on a GDS with an Activ shape added and with a
cell moved one site; `scripts/check_scan_gate.py` on a report with two
cells moved and 9.4 ps of hold, and on R16's report, which has no ECO
figures; `eco/scan_gate_report.tcl` and `eco/scan_gate_nets.py` on missing
inputs and unknown nets; and `scripts/report_clock_trees.tcl` on a missing
database and on constraints without clocks.
`scripts/check_floorplan.tcl` with `RELEASE=2.0` was seen to fail on
release 1.2's placed database given as 2.0's (6 of 51 items), on a 2.0
database with one flop taken off its chain and on one with a spare flop
wired into a chain; `scripts/check_spares.tcl` on a database without
spares, with one group's NAND2 deleted and with ten groups removed; and
`scripts/check_clock_compact.py` on release 1.2's report of R11 (3 of 12
targets) and on missing figures and files.
Each older check was seen to fail on a bad input, as listed in
`runs/index.rst` (own checks on bad inputs), in `runs/clock_root_eco.rst`,
`runs/coef_bound_eco.rst` or in the commit that added it. Skew and
insertion delay at the port registers and the throughput are judged by the
sign-off command (`clocks`, `bench`, `goals`).

## Changes since release 2.0

- Every `scan_out[k]` is held at 0 while `test_mode` is low, from reset on;
  in test mode it is the chain's output, with the same chains and budgets.
  The function, RTL, bench, limits, modes, clocks, port budgets and outline
  are release 2.0's.
- The change is a metal-only ECO on R16's final database
  (`eco/scan_gate.tcl`, `make eco-2.1`, specification, Release 2.1): 15
  spare cells of groups 20, 6 and 8 make eight AND gates (a mux2 with A0
  tied, a nand2 with an inverter, an a21oi with B1 tied and a nor2), and two
  spare buffers take `test_mode` to groups 6 and 8. Six gates feed the port
  buffers and two the last repeater of their chain. No cell is added,
  moved or removed, no diode or fill is placed, and 30 nets are routed
  again incrementally (36 with the six that the router moved) in 4.7
  minutes.
- The ECO starts only from R16's database (`runs/r16_hashes.txt`), at its
  own thread count (`THREADS_2.1` = 6), and wrote the same bytes twice.
- Release 2.1's hand-off adds a timing model of each corner under the
  scan-shift constraints (`coconut_dcu_shift_slow.lib`,
  `coconut_dcu_shift_fast.lib`), since `scan_out` is constant in the
  functional models (integration notes, Release 2.1).
- New own checks and options: the chain trace passes gates held by
  `test_mode` or ties, the four-state run samples `scan_out`
  (`SAMPLE_SCAN_OUT=1`), the spare check takes the used spares
  (`SPARE_USED`), the views check reads the shift models
  (`SHIFT_VIEWS=1`), and `scripts/check_scan_gate.py`,
  `scripts/mask_changes.py`, `eco/scan_gate_report.tcl` and
  `scripts/report_clock_trees.tcl` are new.
- `flow/stitch.tcl` gates `scan_out` at stitching with `SCAN_OUT_GATE=1`,
  for the next full-layer build, with port buffers of its own; it is off by
  default and enters neither the stamp nor the environment when off
  (`runs/stitch_scan_gate.rst`).
- `make signoff` now rebuilds 1.0 to 2.0, compares their hashes with R10,
  R11 and R16, and signs off 2.1; `make signoff-2.0` signs off 2.0 as R16
  did, and `make views` builds 2.1's views (`RELEASE=2.0` and older for
  theirs).

## Changes since release 1.2

- Release 2.0 is release 1.2's function, the frozen RTL with
  `eco/coef_bound.patch`, laid out anew by the flow from synthesis to GDS
  on a die 8% smaller: 1627.29 x 1084.86 um (287 rows) in place of
  1701.00 x 1134.00 um, 61.34% by the specification's definition of
  utilization (specification, Release 2.0).
- The macro plan changed, since the two coefficient macros no longer fit
  side by side on the north edge. Coefficient macro 0 stands directly on
  queue macro 2, and coefficient macro 1 and the settling table on the north
  edge; the register port has the north edge east of them. Five plans went
  through global route first (`runs/compact_floorplan.rst`, trials F1 to
  F6): every plan with a coefficient macro inside the core and logic on
  both of its sides overflowed by the thousand.
- Global route uses FastRoute in release 2.0; CUGR, which 1.x needs, found
  651 to 1,579 overflows on the new plans where FastRoute found none.
- The clock tree is built on a planned trunk (`flow/clock_trunk.tcl`): a
  root buffer beside the pin, a spine, two hubs, a hub for the SRAM clocks
  and eight branches with the clock gates on them. The trees below the
  gates, the free buffers and cfg_clk are the flow's own
  (`flow/clock_subtrees.tcl`), clustered round the macros, and each gate
  first moves among its registers; the tree builder is not run on release
  2.0. `flow/clock_balance.tcl` moves late trees up to the hubs and
  balances the rest against the mean. No ECO after routing is needed for
  the root. Against R14's H-trees this took the mean arrival from 1.985 to
  1.772 ns and the clock power from 18.86 to 7.84 mW (R16).
- 37 groups of spare cells, nine cells each, are placed after stitching
  (`flow/spares.tcl`), within 200 um of every cell, and listed in
  `doc/spare_cells.rst`.
- The flow's last ECO stage routes only the nets of the cells that it
  changed (`flow/eco_route.tcl`) and reports them and the minutes. Since
  the resized cells keep their routes, it adds a second resizing pass on
  paths below 0.1 ns (R16: 43 cells resized, 301 nets in 9.3 minutes).
- Tie cells that drive a macro pin are held in place after placement, so
  that later legalization cannot push them beyond the 150 um bound.
- The passages through row 2 are hard blockages after global placement,
  so no cell stands in them.
- Each power grid has its own feed points; the `[power]` table moved out of
  the common sign-off file.
- `scripts/check_floorplan.tcl` takes each release's targets (`RELEASE`),
  `scripts/check_spares.tcl` and `scripts/check_clock_compact.py` are new.
- `make signoff` signs off release 2.0 and compares the hashes of releases
  1.0 to 1.2 with R10's and R11's; `make signoff-1.2` and `make
  signoff-1.1` sign off the older ones, and `RELEASE=1.2` (or 1.1, 1.0)
  builds their views.

## Changes from release 1.1 to 1.2

- A coefficient access through the register port is bounded. In releases
  1.0 and 1.1 it waited for as long as fields of two shots followed each
  other at the full rate (design review, R-5). In 1.2 a waiting access
  takes the coefficient macros ahead of a load start or a restart, so its
  acknowledge comes at `clk` edge 10 to 13 and `reg_ack` at most
  4 + floor(13 r) `cfg_clk` edges after `reg_req` (8 at 137 and 50 MHz,
  against 9 for a table access), whatever the shot stream (interface notes,
  Register port timing). Each access costs the stream at most one issue
  slot.
- The RTL change is `eco/coef_bound.patch` on `dcu_set_loader`, applied to
  a copy of the frozen RTL (`make rtl-1.2`), so `rtl/` and release 1.0's
  build are unchanged (specification, Release 1.2). In the layout it is an
  ECO on release 1.1's database (`eco/coef_bound.tcl`): four gates, one
  scan register (`set_loader.restart_held`, chain 6 is now 471 flops) and
  its tie cell, placed in fill beside the set loader's logic, with 14 nets
  routed again incrementally in 163 s (R11) and no cell moved
  (`runs/coef_bound_eco.rst`).

  ![Coefficient-bound ECO: the six new cells in green and the routes of their nets in red, among the set loader's cells](doc/images/coef_bound_eco.png)

- Release 1.2's bench (`design-1.2.json`) checks the new bound on every
  coefficient access of every run, and one run adds `coef_stream`:
  coefficient reads and writes among back-to-back two-shot fields, with
  restarts. That run fails on release 1.1's RTL. `tb/run_patch_mutants.sh`
  applies mutants to the patched lines, and CI runs it beside the function
  checks of both RTLs.
- `make signoff` now signs off release 1.2 alone, after checking that
  releases 1.0 and 1.1 rebuild equal to R10's. `make signoff-1.1` signs off
  1.0 and 1.1 side by side as R10 did.

## Changes from release 1.0 to 1.1

- The `clk` pin drives one `sg13g2_buf_16` (`clk_root_buffer`), placed
  60 um from the pin in fill, which drives the seven root cells of the
  clock tree that the pin drove in 1.0 (`eco/clock_root.tcl`, specification,
  Clocking and reset). The pin presents 0.024 pF in place of 0.47 pF, and
  the sign-off's mean arrival of `clk` fell from 2.683 to 2.362 ns (slow)
  and from 1.196 to 1.119 ns (fast). The ECO moved no cell, and only the
  two clock nets were routed again, incrementally, in 6 to 7 minutes
  (`runs/clock_root_eco.rst`).

  ![Clock-root ECO: the clk pin's net in red, clk_root_buffer in green, clk_root in blue to its seven loads in orange, over the macro outlines](doc/images/clock_root_eco.png)

- The RTL and the flow scripts of 1.0 are unchanged, and `make` still
  builds release 1.0. The sign-off configuration is split into
  `signoff/coconut_dcu.common.toml` and one file per release.
- The interface notes bound the register port's timing (Register port
  timing), and the bench checks the bounds in every run. A new run,
  `test_mode`, resets the compute domain in test mode. Both catch
  mutants that release 1.0's bench let survive (design review, R-3 and R-4).

## Releases

| release | commit | run | built by | configuration | sign-off |
|---|---|---|---|---|---|
| 2.1 | dd2665d | R17 | `make eco-2.1` on release 2.0's final database | `signoff/coconut_dcu_scan_gate.toml` | SIGNOFF PASS, and with `--release` |
| 2.0 | 724aac2 | R16 (rebuilt equal in R17) | `make final-2.0 gds-2.0`: the flow from the patched RTL, `build/flow/compact` | `signoff/coconut_dcu_compact.toml` | SIGNOFF PASS, and with `--release` |
| 1.2 | ab5e1fe | R11 | `make eco-1.2` on release 1.1's final database, RTL `make rtl-1.2` | `signoff/coconut_dcu_bound.toml` | SIGNOFF PASS, and with `--release` |
| 1.1 | c784476 | R10 (rebuilt equal in R11) | `make eco` on release 1.0's final database | `signoff/coconut_dcu_eco.toml` | SIGNOFF PASS in R10, and with `--release` |
| 1.0 | 981b8be | R9 (rebuilt equal in R10 and R11) | `make gds` | `signoff/coconut_dcu.toml` | SIGNOFF PASS in R9, with `--release`, and again in R10 |

`make signoff` builds the five hand-offs from a clean checkout and signs
off release 2.1; nothing of them is committed but the generated lists.
`make signoff-2.0` signs off release 2.0 as in R16, and `make signoff-1.2`
release 1.2 as in R11. R11 did not sign off 1.0 and
1.1 again, since it rebuilt their databases equal to R10's. `make
signoff-1.1` signs both off side by side as in R10, and either alone is
`signoff run signoff/coconut_dcu.toml` (or `signoff/coconut_dcu_eco.toml`)
followed by `make views feed-points-check own-checks RELEASE=1.0` (or
`RELEASE=1.1`). `make views` builds release 2.1's views in
`build/views-2.1`, `make views RELEASE=2.0` release 2.0's in `build/views`,
and `RELEASE=1.2`, `RELEASE=1.1` or `RELEASE=1.0` the older ones in
`build/views-1.2` and so on.

| view | release 2.0 | releases 1.2, 1.1 and 1.0 | command |
|---|---|---|---|
| layout | `build/flow/compact/final.gds` (2.1: `build/eco-2.1/eco.gds`, `make eco-2.1`) | `build/eco-1.2/eco.gds`, `build/eco/eco.gds`, `build/flow/m9/final.gds` | `make gds-2.0`, `make eco-1.2`, `make eco`, `make gds` |
| abstract | `build/views/coconut_dcu.lef` | `build/views-1.2/...`, `build/views-1.1/...`, `build/views-1.0/...` | `make views` (`RELEASE=1.2` and so on) |
| timing models | `build/views/coconut_dcu_slow.lib`, `coconut_dcu_fast.lib` (2.1: the same in `build/views-2.1`, with `coconut_dcu_shift_slow.lib` and `coconut_dcu_shift_fast.lib` for scan shift) | as above | `make views` |
| clock insertion at the ports | `build/views/clock_latency_slow.txt`, `clock_latency_fast.txt` | as above | `make views` |
| netlists without and with supplies | `build/views/coconut_dcu.v`, `coconut_dcu_power.v` | as above | `make views` |
| parasitics | `build/views/coconut_dcu_slow.spef`, `coconut_dcu_fast.spef` | as above | `make views` |
| constraints by mode | `build/views/coconut_dcu_func.sdc`, `coconut_dcu_scan_shift.sdc` | as above | `make views` |
| scan chains | `build/flow/compact/place.log` | `build/eco-1.2/scan_chains.txt`, `build/flow/m9/place.log` | `make place-2.0`, `make eco-1.2`, `make place` |
| spare cells | `build/checks/own-2.0/spare_cells.rst` (committed as `doc/spare_cells.rst`; 2.1: `build/checks/own-2.1/spare_cells.rst`, committed as `doc/spare_cells_2.1.rst`, `make spare-check-2.1`) | none | `make spare-check` |
| mask-change list of 2.1 | `build/checks/own-2.1/mask_changes.rst` (committed as `runs/mask_changes_2.1.rst`) | none | `make scan-gate-check` |
| clock trees | `build/checks/own-2.1/clock_trees.rst` (committed as `doc/clock_trees_2.1.rst`; 2.0's as `doc/clock_trees_2.0.rst`) | none | `make clock-trees RELEASE=2.1` |
| check of the views | `build/checks/views-2.0/` | `build/checks/views-1.2/` and so on | `make views-check` |
| sign-off report | `build/signoff/coconut_dcu_compact/report.json` (2.1: `build/signoff/coconut_dcu_scan_gate/`, `make signoff`) | `build/signoff/coconut_dcu_bound/`, `coconut_dcu_eco/`, `coconut_dcu/` | `make signoff-2.0`, `make signoff-1.2`, `make signoff-1.1` |

`doc/integration.rst` is written for the chip integrator: pins, clocks and
their insertion delay, budgets, resets, scan, supplies and the IR share, SRAM
settings and the views, with sections on releases 2.0 and 2.1. `doc/spec.rst`
is the specification, `doc/eval_stages.rst` and `doc/eval_stages_2.0.rst`
the generated stage tables of releases 1.2 (R11) and 2.0 (R16),
`runs/clones.rst` and `runs/clones_2.0.rst` the generated clone lists,
`doc/spare_cells.rst` and `doc/spare_cells_2.1.rst` the generated spare
lists of R16 and R17, `doc/clock_trees_2.0.rst` and
`doc/clock_trees_2.1.rst` the generated clock-tree reports of R16 and R17,
and `runs/mask_changes_2.1.rst` the generated mask-change list of R17.

What was run: for release 2.1, R17 as above (98 minutes) and `signoff run
signoff/coconut_dcu_scan_gate.toml --release` on its build (SIGNOFF PASS,
31 checks with `record`, 12 minutes), after the ECO trials M1 to M3
(`runs/scan_gate_eco.rst`). For release 2.0, R16 and `signoff run
signoff/coconut_dcu_compact.toml --release` on its build (SIGNOFF PASS, 30
checks with `record`, 9 minutes), after the failed record runs R14 and R15
(`runs/compact_release.rst`). For release 1.2, R11 and `signoff run
signoff/coconut_dcu_bound.toml --release` on its build (SIGNOFF PASS); for
releases 1.1 and 1.0, R10 and R9. CI (`make ci`, below) ran on a clean
checkout of commit 4021797 with an empty `HOME`: exit 0 in 28 minutes,
beside the `--release` run, with both floorplan checks passing (release
2.0: 50 items); later commits change the README only. What was not: no flat timing with a chip, no
silicon, and no analysis of the SRAMs' insides (LVS treats them as black
boxes, and their timing rests on the kit's Liberty models).

## Known weaknesses

- Release 2.0's hold slack at the fast corner is +0.010 ns (R16), on
  `scan_in[2]` into the first flop of a chain, whose clock arrives 0.14 ns
  after the mean; setup is +0.054 ns, in the evaluator's first level. Both
  pass, with less room than release 1.2's +0.057 and +0.243 ns.
- Six of release 2.0's own clock trees have more than 0.15 ns of skew of
  their own at the slow corner (`doc/clock_trees_2.0.rst`, R16; 2.1 keeps
  them). `clk_macro_hub` (0.527 ns) drives the ten SRAM clocks across the
  die from one hub in the south-east, with six of its macro buffers behind
  one `sg13g2_buf_16` that drives 2.5 mm of wire; the nearest SRAM clock
  arrives at 0.745 ns and the coefficient macros at 1.27 ns. In
  `evaluator.nine.copy_gate[0]` (0.377 ns), `copy_gate[1]` (0.313 ns),
  `set_loader.shadow[0]` (0.255 ns), `shadow[1]` (0.182 ns) and `shadow[2]`
  (0.171 ns) the gate's registers lie on both sides of the stack of queue
  macro 2 and coefficient macro 0, and a level buffer south of the stack
  reaches its leaves round the macros' east end over 1.1 to 1.4 mm of wire
  for about 0.5 mm of span. Without those subtrees each tree's skew is
  0.11 to 0.18 ns. The clustering groups a level's loads by route
  distance but sets no bound on the wire to them.
- The `clk` pin of release 2.0 presents 0.0263 pF in R16 against 0.0229 pF
  in R14 (limit 0.030 pF). The buffer is the same; the pin's 61 um of wire
  now rises on Metal4 beside `scan_in[6]`, whose coupling adds 0.0036 pF
  (`runs/scan_gate_eco.rst`, Findings on release 2.0). Why the router took
  Metal4 was not traced.
- Release 2.0's `dac_*` pins crowd the lowest 45 um of their edge region,
  and the port buffer of `dac_data[8]` stands 132 um from its pin (1.x:
  85 um at most); the views give each port a lumped load from its buffer.
- The floorplan trials F1 to F5 ran with 1.x's clock tree and CUGR, before
  the 2.0 flow was complete, and F6's code was removed; their figures
  compare plans, not releases (`runs/compact_floorplan.rst`).
- The spare flops' clock pins are on the clk tree, so the 37 spares count
  in the mean arrival and the clock power; with a tied clock the constraint
  checks reported them as unclocked registers.
- `scripts/check_clock_compact.py` repeats the Liberty and latency readers
  of `scripts/check_coef_bound.py` and `scripts/check_clock_root.py`
  (`duplicates` lists the pairs); the older two are kept as they were.
- Both corners' parasitics are one nominal extraction with its capacitance
  scaled by 1.12 (slow) and 0.88 (fast), as the sign-off times them; wire
  resistance is nominal at both, in the flow, the sign-off and the views.
- Global routing still sends some nets between the front channel and the
  middle band round the second macro row (guides of up to about 4.6 mm for
  687 um of span in run V1). Repair meets their timing, but they cost wire
  and some setup before repair.
- In releases 1.0 to 1.2, capture flops on gated clocks launched about
  0.9 ns after the registers they feed in R6; the clock tree balances a
  gate's input, not its sinks. Release 2.0 hangs the gates on its trunk and
  balances every tree against the mean (`flow/clock_balance.tcl`).
- In releases 1.0 to 1.2 the flow's own ECO stage resizes cells only, and
  the design is then routed again from scratch even when nothing changed
  (R9's ECO resized no cell, and the route took 20 minutes). Release 2.0's
  flow routes only the nets that the ECO touched (`ECO_ROUTE=incremental`);
  1.x keeps the full route, so that it rebuilds byte for byte.
- The clock repair after the tree in release 1.0's flow left the `clk` pin
  driving the seven root cells. Release 1.1 mends this by the ECO, not in
  the flow. Release 2.0's flow buffers the root itself.
- Releases 1.0 to 1.2 have no spare cells; release 2.0 has 37 groups.
- In release 1.1 the root net's far loads see a 0.54 ns edge at the slow
  corner (0.10 ns beside the pin), since one buffer drives 2.2 mm of wire.
  The subtrees near the pin gained most from the new buffer, and the port
  registers' spread around the mean arrival grew from 0.269 to 0.339 ns at
  the slow corner (0.5 ns allowed).
- Every scan chain ends on a flop without reset. Up to release 2.0
  `scan_out` is therefore unknown after reset in functional mode, and their
  four-state run samples only the control outputs. Release 2.1 holds it at
  0; its four-state run samples it at every `clk` edge only, so a glitch
  between samples is not seen, and no chain tail held at 1 was tested.
- The four-state run needs at least one shot taken, one `dac_valid` cycle
  and one register acknowledge; it does not compare the counts with the
  eight shots offered, nor check `dac_data` or `reg_rdata`, so a netlist
  that delivers some of the shots passes it. The function is held by the
  bench and the sign-off's gate-level simulation, not by this run.
- Release 2.1's chain trace in `scripts/check_floorplan.tcl` checks what a
  gate's other inputs are wired to, not the gate's function: a mux with the
  chain on A0, or a nand2 whose B stayed on its tie, would pass it. The
  scan-shift run and the four-state run catch those cases.
- After release 2.1 the farthest cell lies 315.1 um from a group with no
  used cell (177.1 um from any group), since the ECO used three
  neighbouring groups in the south-east; 256 cells lie beyond 200 um of a
  complete unused group. A metal-only ECO cannot add groups.
- In release 2.1 the router moved six nets besides the 30 that the ECO
  changed. The largest timing change, -0.141 ns of setup on
  `shot_queue.entry_set[2][4]` (+0.310 ns left), comes from one of them
  (`_17541_`, 22.6 to 35.3 fF). `eco/scan_gate_report.tcl` reads the worst
  hold at the fast corner as +0.051 ns, where the sign-off gives +0.011 ns
  on the same endpoint (`scan_in[2]` into `set_loader.shadow[0].row[11]`);
  only its changes are used. The port budgets count from the register that
  `at_mean_arrival` finds nearest the mean at every corner of the session.
  The report's fast-corner session picks `set_loader.shadow[0].row[20]`,
  the sign-off's sessions `shot_queue.write_address[0]`, whose clock
  arrives 0.04 ns before the fast mean, so every input's hold reads 0.04 ns
  worse at the sign-off. The flow's hold repair, with two corners loaded,
  read R16's worst hold as +0.053 ns, probably for the same reason; its
  reference register was not read.
- Release 2.0's placement depends on the flow's environment: with one more
  variable in it (`SCAN_OUT_GATE=0`) two cells were mirrored otherwise, and
  only a later legalization put them back. R16's hashes hold for a run from
  a shell with `HOME` set, as R16 and R17 were started.
- `eco/scan_gate_picture.py` repeats the DEF readers of the older ECO
  pictures and `scripts/report_clock_trees.tcl` a corner loop of
  `scripts/report_eval_stages.tcl` (`duplicates` lists the pairs); the older
  files are kept as they were.
- In test mode the compute domain's synchronous reset also comes straight
  from the pin, so a reset during a table or coefficient write can corrupt
  the macro (design review, R-1) in that mode. The interface notes state it,
  and no run tests it.
- In releases 1.0 and 1.1 a coefficient access through the register port
  has no upper bound under back-to-back two-shot fields (design review,
  R-5), and their bench checks its maximum only with the shot link quiet.
  Release 1.2 bounds it, and its bench checks the bound on every access.
- Release 1.2's ECO finds its patch points by the structure that synthesis
  gave release 1.0's set loader (an OR3, a NAND4, a NAND2 and a NAND3 after
  named registers), and stops with a message where that structure is not
  found. A new synthesis of the flow would need the change made in the RTL
  itself rather than by this script.
- `restart_held` joins scan chain 6, so release 1.2's chains differ from
  1.1's in length (471 in place of 470 flops), and a test program must take
  the lengths of the release it tests (`build/eco-1.2/scan_chains.txt`).
- Release 1.2's ECO scripts repeat parts of release 1.1's: the cell
  placement in fill and the incremental route of `eco/coef_bound.tcl`
  follow `eco/clock_root.tcl`, and `eco/coef_bound_report.tcl`,
  `eco/coef_bound_picture.py` and `scripts/check_coef_bound.py` follow
  `eco/report.tcl`, `eco/picture.py` and `scripts/check_clock_root.py`
  (five pairs of six to about 25 lines). Release 1.1's scripts are kept as
  they were so that it rebuilds byte for byte, and a shared library for
  both would change the inputs of release 1.1's ECO.
- The mutants check passes with 27 of 30 and 19 of 20 on the default draw,
  on release 1.0's RTL and bench (and 30 of 30 and 20 of 20, 29 of 30 and
  19 of 20, and 29 of 30 and 19 of 20 on seeds 1 to 3) and on release
  1.2's (30 of 30 and 20 of 20, 29 of 30 and 19 of 20, and 29 of 30 and
  20 of 20 on seeds 1 to 3). Each survivor is equivalent to the design in
  the sign-off's zero-delay simulation at the specified clocks. On the
  default draw these are a settling register bit that the output stage
  samples back at its true value, a select bit that the simulator
  truncates, the settling table macro's clock inverted, and an extra
  read-data load that is always overwritten (`tb/test_plan.rst`, Mutants).
  On release 1.2 the bound shortened the coefficient access that release
  1.0's `reset_cfg` had cut, and seed 3 left `reg_bank.cancelled` stuck at
  0 until commit ab5e1fe added a cut table read to `reset_cfg`, which
  R11 signed off and CI runs on both RTLs. The rarer path to the same state, an `rst_n` pulse
  while the compute side acknowledges (design review, R-2), reaches it at
  7.3 ns only when the request falls within 0.3 ns after a `clk` edge and
  has no test.
  The register-port bounds and the `test_mode` run catch the survivors
  that release 1.0 left: the front end's `gap` counter, the reserved-slot
  compare and the scan-mode reset select.

## Running it

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on release
1.0's configuration (the frozen RTL and its bench) and on release 1.2's
(the patched RTL in `build/rtl-1.2` and its bench), the mutants of the
patched lines (`tb/run_patch_mutants.sh`), the flow through placement with
its checks for release 1.0 and for release 2.0 (`make place-2.0`), with
`signoff run --early` on each placed database, the floorplan and scan
check of each release, the macro-input reset query and the four-state run on
release 1.0's synthesized netlist (CI of commit ebdb151: passed, 554
samples, 8 shots, 8 `dac_valid` cycles, 1 acknowledge; exit 0 in 16
minutes). `make eco` builds
release 1.1 from release 1.0's final database, and `make eco-1.2` release
1.2 from 1.1's, each building what it starts from if it is absent. `make
final-2.0` and `make gds-2.0` build release 2.0 in `build/flow/compact`.
`make eco-2.1` builds release 2.1 from release 2.0's final database,
after `make r16-hashes` has passed on it. `make signoff` builds release 2.0
at 6 threads beside the rebuild of releases 1.0 to 1.2 at `THREADS`,
compares the hashes of the 1.x and 2.0 databases with R10's, R11's and
R16's, makes release 2.1 by its ECO at `THREADS_2.1` (6), builds its views,
runs its sign-off on `SIGNOFF_JOBS` cores (14 unless set), then the own
checks on release 2.1 and its targets (`make scan-gate-check`). `make
signoff SIGNOFF_ARGS=--record` renews release 2.1's rows of
`runs/signoff.csv`, and `RUN=R17` names the run in the generated tables.
R17 took 98 minutes with `THREADS=8` (R16, which signed off 2.0, 81; R18,
the same command without `--record` on a later machine, 67). Start it with `HOME` set (an empty value
serves): the kit's magic, which the sign-off's LVS runs, crashes when
`HOME` is unset (runs R7 and R8).

Tools: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit under `$PDK_ROOT` and the flow
platform's Liberty of that kit under `$FLOW_HOME`, which the sign-off also
reads. Python 3 runs the
reference model with its standard library alone.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench, the six-multiplier run script and the patch-mutant script |
| `model/` | bit-exact reference model |
| `tests/cases/` | vectors made by `tests/cases/gen_cases.py` from the model |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the clock-root ECO of release 1.1, the coefficient-bound ECO of release 1.2 (with its RTL patch) and the scan-output gate ECO of release 2.1, their reports and pictures |
| `scripts/` | own checks that the sign-off command does not make |
| `design.json`, `design-1.2.json` | design files of the frozen RTL and of release 1.2's patched RTL |
| `signoff/` | sign-off configurations of the releases, their common part, the power files and the specification's limits |
| `doc/` | specification, interface notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
