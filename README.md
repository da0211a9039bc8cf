# Coconut-DCU

![Routed layout of coconut_dcu, 1701 x 1134 um](doc/images/coconut_dcu_routed.png)

The routed layout of release 1.0 (run R9, `runs/index.rst`): the three queue
macros and the two table macros in the south and second rows, the
coefficient macros on the north edge, logic in the front channel and the
middle band, and the registers of each macro in the rows beside its pins.

The block is signed off. `make signoff THREADS=8 SIGNOFF_ARGS=--record
RUN=R9` from a clean checkout of commit 981b8be, with an empty build
folder, printed SIGNOFF PASS (29 checks passing, none open), and every own
check passed in the same run. `signoff run signoff/coconut_dcu.toml
--release` on that build also printed SIGNOFF PASS (30 checks, the record
among them, DRC with the main rules in 738 s, since a release of over 10,000
cells leaves out the extra rules).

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
macros and about 30,100 standard cells (24,400 without buffers) at synthesis.


## Targets against the release run

Every figure is from run R9 unless noted.

| target | required | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV, extracted | 7.30 ns, setup slack >= 0 | +0.244 ns | sign-off `slack` |
| hold, fast corner | >= 0 | +0.050 ns | sign-off `slack` |
| configuration clock | 20 ns, asynchronous | met | sign-off `slack`, `constrained` |
| scan shift | 40 ns on both clocks | met (+6.308 ns setup) | sign-off `slack`, mode `scan_shift` |
| throughput | >= 500 shots per kcycle | 500 (333 at `EVAL_MULTIPLIERS` = 6) | sign-off `bench` and `goals`, `tb/run_variants.sh` |
| latency, queue read to `dac_data` | <= 14 cycles | 10 cycles (13 from shot input to `dac_data`) | specification, pipeline table; sign-off `bench` |
| outline | 1.5:1 at 56%, at most 1,928,934 um2 | 1701.00 x 1134.00 um, 55.81% | sign-off `goals`, `scripts/check_floorplan.tcl` |
| cells | about 31,000 | 30,131 with buffers, 24,420 without | sign-off `size` |
| static IR drop | 3% per rail | VDD 0.10%, VSS 0.12% | sign-off `ir` |
| evaluator stages within 25% of the slowest | spread <= 1.825 ns | 0.847 ns (level 1 first 6.070 ns, level 3 first 5.223 ns, data path from the launch clock pin) | `doc/eval_stages.rst` |
| registers at the SRAM pins | every cell on a macro signal net within 150 um | 119.1 um | `scripts/check_floorplan.tcl` |
| DRC, LVS, antennas, routing | clean | clean (DRC main and extra rules in 1,869 s) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| clock-pin slew at typical | <= 150 ps | 117.6 ps worst of 3421 pins | sign-off `clocks` |
| port registers near the mean clock arrival | <= 0.5 ns | 0.27 ns (`clk`), 0.017 ns (`cfg_clk`) | sign-off `clocks` |
| slew, capacitance, fanout | Liberty limits | met (worst SRAM input 0.468 ns against 0.595 ns) | sign-off `electrical` |
| RTL against netlist | proved | proved | sign-off `rtl`, `equiv` |
| power | | 63.7 mW in the workload window | sign-off `power` |

Setup is 0.112 ns above the +0.132 ns of run R3 and hold 0.026 ns below its
+0.076 ns. The worst setup path is still the register port's read
multiplexer (`reg_bank.command_addr[2]` to `reg_bank.bank_rdata[5]`), and
the worst hold path runs from `shot_data[46]` to its input register. Since
run R8 the flow times as the sign-off does (the sign-off's Liberty and its
corner capacitance, `runs/index.rst`, R7), so its repair meets the figures
that the sign-off reads.

The RTL was frozen at commit 3b44ac7 with the outline above (specification,
Floorplan). Two changes followed with their reasons from routed run R1e
(commit fa26091): the marker list's `list_head_valid` is registered, and the
evaluator's level 3 is cut after five 3:2 levels.

## Own checks

`make signoff` runs these after the sign-off command, on the same build.
In R9 all passed.

| check | covers | R9 |
|---|---|---|
| `scripts/check_floorplan.tcl` | die ratio, utilization, macro rows and orientation, keep-outs, macro pin distances, pin sides and layers, routing layers, scan chains | passed, 45 items |
| `scripts/check_macro_inputs.py` | no asynchronous reset on flops that drive SRAM inputs | passed |
| `scripts/sim_four_state.sh` | no X or Z on the control outputs after reset (Icarus) | passed |
| `scripts/sim_scan_shift.sh` | shift through all eight chains | passed, 96 bits intact in each |
| `scripts/check_gds_topmetal2.py` | nothing on TopMetal2 | passed |
| `scripts/check_views.tcl` | hand-off views read back as the chip reads them | passed, every item |
| `scripts/report_eval_stages.tcl` | the 25% rule on the evaluator stages, stage table | passed, spread 0.847 ns |
| `scripts/write_clone_list.tcl` | cloned registers and the registers at risk, routed slack | passed, `runs/clones.rst` |

Each was seen to fail on a bad input, as listed in `runs/index.rst` (own
checks on bad inputs) or in the commit that added it. Skew and insertion delay at the port registers and the throughput
are judged by the sign-off command (`clocks`, `bench`, `goals`).

## Release 1.0

Release 1.0 is commit 981b8be, built by run R9 (SIGNOFF PASS, every own
check passed). `make signoff` builds the whole hand-off from a clean
checkout; nothing of it is committed.

| view | file | command |
|---|---|---|
| layout | `build/flow/m9/final.gds` | `make gds` |
| abstract | `build/views/coconut_dcu.lef` | `make views` |
| timing models | `build/views/coconut_dcu_slow.lib`, `coconut_dcu_fast.lib` | `make views` |
| clock insertion at the ports | `build/views/clock_latency_slow.txt`, `clock_latency_fast.txt` | `make views` |
| netlists without and with supplies | `build/views/coconut_dcu.v`, `coconut_dcu_power.v` | `make views` |
| parasitics | `build/views/coconut_dcu_slow.spef`, `coconut_dcu_fast.spef` | `make views` |
| constraints by mode | `build/views/coconut_dcu_func.sdc`, `coconut_dcu_scan_shift.sdc` | `make views` |
| check of the views | `build/checks/views/` | `make views-check` |
| sign-off report | `build/signoff/coconut_dcu/report.json` | `make signoff` |

`doc/integration.rst` is written for the chip integrator: pins, clocks and
their insertion delay, budgets, resets, scan, supplies and the IR share, SRAM
settings and the views. `doc/spec.rst` is the specification,
`doc/eval_stages.rst` the generated stage table and `runs/clones.rst` the
generated clone list.

What was run: R9 as above, `signoff run signoff/coconut_dcu.toml --release`
on its build (SIGNOFF PASS), and CI (`make ci`, below) on a clean checkout
of the last commit. What was not: no flat timing with a chip, no silicon, no
analysis of the SRAMs' insides (LVS treats them as black boxes, and their
timing rests on the kit's Liberty models), and the incremental ECO route of
run E1 (`runs/eco_incremental_route.rst`) ran on R3's database outside
`make`.

## Known weaknesses

- Both corners' parasitics are one nominal extraction with its capacitance
  scaled by 1.12 (slow) and 0.88 (fast), as the sign-off times them; wire
  resistance is nominal at both, in the flow, the sign-off and the views.
- Global routing still sends some nets between the front channel and the
  middle band round the second macro row (guides of up to about 4.6 mm for
  687 um of span in run V1). Repair meets their timing, but they cost wire
  and some setup before repair.
- Capture flops on gated clocks launched about 0.9 ns after the registers they
  feed in R6; the clock tree balances a gate's input, not its sinks.
- The ECO stage resizes cells only, and the design is then routed again from
  scratch, even when nothing changed (R9's ECO resized no cell, and the
  route took 20 minutes). The cause of the old DRT-1010 stop was ours
  (a database written after an extraction); the stages now extract only
  after writing, and an ECO that adds a buffer routes incrementally on
  `final.odb` (run E1), but not yet inside the flow.
- Every scan chain ends on a flop without reset, so `scan_out` is unknown
  after reset in functional mode; the four-state run samples only the
  control outputs.
- The `clk` pin presents 0.47 pF at the slow corner: after the tree, the
  flow's clock-net repair left the port driving seven buffers, up to about
  1 mm away (in R6 it drove two within 200 um). The sign-off's `sg13g2_buf_4`
  at the pin then adds 0.54 ns to the mean clock arrival, which the chip's
  tree must match (`doc/integration.rst`, Clocks). One buffer at the pin
  would restore a small load; it is not yet in the flow.
- The mutants check passes with 27 of 30 and 19 of 20; the four survivors
  are equivalent to the design (`tb/test_plan.rst`).

## Running it

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs `signoff run signoff/coconut_dcu.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, `signoff run --early` on the placed
database, the floorplan and scan check and the macro-input reset query.
`make signoff` rebuilds everything to GDS and runs the whole sign-off and the
own checks on the final layout (`make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`, and `RUN=R9` names the run in the generated stage table
and clone list). On eight threads it takes about two hours, a third of it in
the sign-off's DRC. Start it with `HOME` set (an empty value serves): the
kit's magic, which the sign-off's LVS runs, crashes when `HOME` is unset
(runs R7 and R8).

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
| `tb/` | self-checking top-level bench and the six-multiplier run script |
| `model/` | bit-exact reference model |
| `tests/cases/` | vectors made by `tests/cases/gen_cases.py` from the model |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
