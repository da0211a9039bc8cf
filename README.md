# Coconut-DCU

![Routed layout of coconut_dcu, 1701 x 1134 um](doc/images/coconut_dcu_routed.png)

The routed layout of release 1.0 (run R9, `runs/index.rst`): the three queue
macros and the two table macros in the south and second rows, the
coefficient macros on the north edge, logic in the front channel and the
middle band, and the registers of each macro in the rows beside its pins.
Release 1.1 adds one clock buffer beside the `clk` pin and is otherwise the
same layout.

The block is signed off as release 1.1. `make signoff THREADS=8
SIGNOFF_ARGS=--record RUN=R10` from a clean checkout of commit c784476,
with an empty build folder, printed SIGNOFF PASS for both configurations,
release 1.0's (`signoff/coconut_dcu.toml`) and the ECO's
(`signoff/coconut_dcu_eco.toml`), and every own check passed in the same
run. `signoff run signoff/coconut_dcu_eco.toml --release` on that build
also printed SIGNOFF PASS (31 checks, the record and `frozen` among them,
DRC with the main rules in 849 s, since a release of over 10,000 cells
leaves out the extra rules).

## Targets against release 1.1

Every figure is from run R10, release 1.1's configuration
(`signoff/coconut_dcu_eco.toml`), unless noted.

| target | required | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV, extracted | 7.30 ns, setup slack >= 0 | +0.243 ns (release 1.0: +0.244) | sign-off `slack` |
| hold, fast corner | >= 0 | +0.057 ns (release 1.0: +0.050) | sign-off `slack` |
| configuration clock | 20 ns, asynchronous | met | sign-off `slack`, `constrained` |
| scan shift | 40 ns on both clocks | met (+6.308 ns setup) | sign-off `slack`, mode `scan_shift` |
| throughput | >= 500 shots per kcycle | 500 (333 at `EVAL_MULTIPLIERS` = 6) | sign-off `bench` and `goals`, `tb/run_variants.sh` |
| latency, queue read to `dac_data` | <= 14 cycles | 10 cycles (13 from shot input to `dac_data`) | specification, pipeline table; sign-off `bench` |
| outline | 1.5:1 at 56%, at most 1,928,934 um2 | 1701.00 x 1134.00 um, 55.81% | sign-off `goals`, `scripts/check_floorplan.tcl` |
| cells | about 31,000 | 30,131 with buffers, 24,420 without | sign-off `size` |
| static IR drop | 3% per rail | VDD 0.10%, VSS 0.12% | sign-off `ir` |
| evaluator stages within 25% of the slowest | spread <= 1.825 ns | 0.847 ns (level 1 first 6.070 ns, level 3 first 5.223 ns, data path from the launch clock pin) | `doc/eval_stages.rst` |
| registers at the SRAM pins | every cell on a macro signal net within 150 um | 119.1 um | `scripts/check_floorplan.tcl` |
| DRC, LVS, antennas, routing | clean | clean (DRC main and extra rules in 2,399 s) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| clock-pin slew at typical | <= 150 ps | 117.6 ps worst of 3421 pins | sign-off `clocks` |
| port registers near the mean clock arrival | <= 0.5 ns | 0.339 ns (`clk`), 0.017 ns (`cfg_clk`) | sign-off `clocks` |
| slew, capacitance, fanout | Liberty limits | met (worst SRAM input 0.468 ns against 0.595 ns) | sign-off `electrical` |
| RTL against netlist | proved | proved | sign-off `rtl`, `equiv` |
| ECO against release 1.0 | logic, pins, outline and placement kept | kept: 1 cell added, none moved, removed or resized, 4 nets rerouted | sign-off `frozen` |
| `clk` pin capacitance | <= 0.030 pF at both corners | 0.0235 pF slow, 0.0244 pF fast (release 1.0: 0.471, 0.399) | views' Liberty, `scripts/check_clock_root.py` |
| mean `clk` arrival, sign-off | no later than release 1.0 | 2.362 ns slow, 1.119 ns fast (release 1.0: 2.683, 1.196) | sign-off `clocks`, `scripts/check_clock_root.py` |
| sign-off arrival against the latency file, slow | within 0.15 ns | +0.062 ns (2.362 against 2.300) | `scripts/check_clock_root.py` |
| power | | 63.8 mW in the workload window | sign-off `power` |

The worst setup path is still the register port's read multiplexer
(`reg_bank.command_addr[2]` to `reg_bank.bank_rdata[5]`), and the worst
hold path runs from `shot_data[46]` to its input register. The ECO moved
setup by 1 ps and hold by +7 ps: the new buffer changed the arrival at the
root's seven loads, each by its own amount.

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
macros and about 30,100 standard cells (24,400 without buffers) at synthesis.


## Own checks

`make signoff` runs these after the sign-off command, on each release's
final layout, netlist and views, and then the ECO's own targets. In R10
all passed for both releases.

| check | covers | R10 |
|---|---|---|
| `scripts/check_floorplan.tcl` | die ratio, utilization, macro rows and orientation, keep-outs, macro pin distances, pin sides and layers, routing layers, scan chains | passed, 45 items |
| `scripts/check_macro_inputs.py` | no asynchronous reset on flops that drive SRAM inputs | passed |
| `scripts/sim_four_state.sh` | no X or Z on the control outputs after reset (Icarus) | passed |
| `scripts/sim_scan_shift.sh` | shift through all eight chains | passed, 96 bits intact in each |
| `scripts/check_gds_topmetal2.py` | nothing on TopMetal2 | passed |
| `scripts/check_views.tcl` | hand-off views read back as the chip reads them | passed, every item |
| `scripts/report_eval_stages.tcl` | the 25% rule on the evaluator stages, stage table | passed, spread 0.847 ns |
| `scripts/write_clone_list.tcl` | cloned registers and the registers at risk, routed slack | passed, `runs/clones.rst` |
| `scripts/check_clock_root.py` | the ECO's targets: `clk` pin capacitance, mean arrival against release 1.0 and against the latency file, setup and hold within 20 ps of release 1.0 | passed |

Each was seen to fail on a bad input, as listed in `runs/index.rst` (own
checks on bad inputs), in `runs/clock_root_eco.rst` or in the commit that
added it. Skew and insertion delay at the port registers and the throughput
are judged by the sign-off command (`clocks`, `bench`, `goals`).

## Changes since release 1.0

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
| 1.1 | c784476 | R10 | `make eco` on release 1.0's final database | `signoff/coconut_dcu_eco.toml` | SIGNOFF PASS, and with `--release` |
| 1.0 | 981b8be | R9 (and R10) | `make gds` | `signoff/coconut_dcu.toml` | SIGNOFF PASS in R9, with `--release`, and again in R10 |

`make signoff` builds both hand-offs from a clean checkout; nothing of them
is committed. `make views` builds release 1.1's views, and `make views
RELEASE=1.0` release 1.0's.

| view | release 1.1 | release 1.0 | command |
|---|---|---|---|
| layout | `build/eco/eco.gds` | `build/flow/m9/final.gds` | `make eco`, `make gds` |
| abstract | `build/views/coconut_dcu.lef` | `build/views-1.0/coconut_dcu.lef` | `make views` |
| timing models | `build/views/coconut_dcu_slow.lib`, `coconut_dcu_fast.lib` | `build/views-1.0/...` | `make views` |
| clock insertion at the ports | `build/views/clock_latency_slow.txt`, `clock_latency_fast.txt` | `build/views-1.0/...` | `make views` |
| netlists without and with supplies | `build/views/coconut_dcu.v`, `coconut_dcu_power.v` | `build/views-1.0/...` | `make views` |
| parasitics | `build/views/coconut_dcu_slow.spef`, `coconut_dcu_fast.spef` | `build/views-1.0/...` | `make views` |
| constraints by mode | `build/views/coconut_dcu_func.sdc`, `coconut_dcu_scan_shift.sdc` | `build/views-1.0/...` | `make views` |
| check of the views | `build/checks/views-1.1/` | `build/checks/views-1.0/` | `make views-check` |
| sign-off report | `build/signoff/coconut_dcu_eco/report.json` | `build/signoff/coconut_dcu/report.json` | `make signoff` |

`doc/integration.rst` is written for the chip integrator: pins, clocks and
their insertion delay, budgets, resets, scan, supplies and the IR share, SRAM
settings and the views. `doc/spec.rst` is the specification,
`doc/eval_stages.rst` the generated stage table and `runs/clones.rst` the
generated clone list.

What was run: R10 as above, `signoff run signoff/coconut_dcu_eco.toml
--release` on its build (SIGNOFF PASS), and CI (`make ci`, below) on a clean
checkout of the last commit. What was not: no flat timing with a chip, no
silicon, and no analysis of the SRAMs' insides (LVS treats them as black
boxes, and their timing rests on the kit's Liberty models).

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
- The flow's own ECO stage, frozen with release 1.0, resizes cells only,
  and the design is then routed again from scratch even when nothing
  changed (R9's ECO resized no cell, and the route took 20 minutes). The
  release 1.1 ECO (`eco/clock_root.tcl`) routes only its two nets,
  incrementally; the flow does not use that recipe yet.
- The clock repair after the tree in release 1.0's flow left the `clk` pin
  driving the seven root cells. Release 1.1 mends this by the ECO, not in
  the flow, so a new run of the flow needs the ECO again.
- In release 1.1 the root net's far loads see a 0.54 ns edge at the slow
  corner (0.10 ns beside the pin), since one buffer drives 2.2 mm of wire.
  The subtrees near the pin gained most from the new buffer, and the port
  registers' spread around the mean arrival grew from 0.269 to 0.339 ns at
  the slow corner (0.5 ns allowed).
- Every scan chain ends on a flop without reset, so `scan_out` is unknown
  after reset in functional mode; the four-state run samples only the
  control outputs.
- In test mode the compute domain's synchronous reset also comes straight
  from the pin, so a reset during a table or coefficient write can corrupt
  the macro (design review, R-1) in that mode. The interface notes state it,
  and no run tests it.
- The register port's coefficient accesses have no upper bound under
  back-to-back two-shot fields (interface notes, Register port timing), and
  the bench checks their maximum only with the shot link quiet.
- The mutants check passes with 27 of 30 and 19 of 20 on the default draw,
  and with 30 of 30 and 20 of 20, 29 of 30 and 19 of 20, and 29 of 30 and
  19 of 20 on seeds 1 to 3. Each survivor is equivalent to the design in
  the sign-off's zero-delay simulation at the specified clocks. On the
  default draw these are a settling register bit that the output stage
  samples back at its true value, a select bit that the simulator
  truncates, the settling table macro's clock inverted, and an extra
  read-data load that is always overwritten (`tb/test_plan.rst`, Mutants).
  The register-port bounds and the `test_mode` run now catch the
  survivors that release 1.0 left: the front end's `gap` counter, the
  reserved-slot compare and the scan-mode reset select.

## Running it

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs `signoff run signoff/coconut_dcu.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, `signoff run --early` on the placed
database, the floorplan and scan check and the macro-input reset query.
`make eco` builds release 1.1 from release 1.0's final database, which it
builds first if it is absent. `make signoff` rebuilds both releases to GDS,
builds both sets of views, runs the sign-off of both configurations side by
side (`SIGNOFF_JOBS` cores each, 7 unless set), then the own checks on each
release and the ECO's targets (`make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`, and `RUN=R10` names the run in the generated stage
table and clone list). On eight threads it takes about two and a half
hours, half of it in the sign-off. Start it with `HOME` set (an empty value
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
| `tb/` | self-checking top-level bench and the six-multiplier run script |
| `model/` | bit-exact reference model |
| `tests/cases/` | vectors made by `tests/cases/gen_cases.py` from the model |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the clock-root ECO of release 1.1, its report and picture |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configurations of both releases, their common part and the specification's limits |
| `doc/` | specification, interface notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
