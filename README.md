# Coconut-DCU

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
macros and about 24,600 standard cells.

![Routed layout of coconut_dcu, 1701 x 1134 um](doc/images/coconut_dcu_routed.png)

The routed layout of run R1 (`runs/index.rst`): the three queue macros and
the two table macros in the south and second rows, the coefficient macros on
the north edge, logic in the front channel and the middle band.

The design is **not signed off**. The first full sign-off run on a routed
layout (R1, commit f320613, `signoff run signoff/coconut_dcu.toml`) gave
SIGNOFF FAIL, and each miss stands in `signoff/pending` with its figure. The
table gives each target against the latest measured figure.

| target | required | measured | run |
|---|---|---|---|
| compute clock, slow corner, 5% OCV, extracted | 7.30 ns, setup slack >= 0 | -1.51 ns, 9 of 7382 endpoints (no repair after routing yet) | R1 sign-off `slack` |
| hold, fast corner | >= 0 | met in both modes at every corner | R1 sign-off `slack` |
| configuration clock | 20 ns, asynchronous | met | R1 sign-off `slack` |
| scan shift | 40 ns on both clocks | met | R1 sign-off `slack`, mode `scan_shift` |
| throughput | >= 500 shots per kcycle | 500 (333 at `EVAL_MULTIPLIERS` = 6) | bench `+test=workload`, `tb/run_variants.sh` |
| latency, queue read to `dac_data` | <= 14 cycles | 10 cycles | specification, pipeline table |
| outline | 1.5:1 at 56% | 1701.00 x 1134.00 um die, 55.96% | floorplan at the RTL freeze |
| cells | about 31,000 | 24,614 without buffers | synthesis of commit 9424e67 |
| static IR drop | 3% per rail | VDD 3.19%, VSS 2.59% | R1 sign-off `ir` |
| evaluator stages within 25% of the slowest | spread <= 1.825 ns | 1.53 ns over the six multiply-add stages | R1, `scripts/report_eval_stages.tcl` with the routed SPEF |
| DRC, LVS, antennas, routing | clean | LVS, antennas and routing clean; DRC see below | R1 sign-off |
| clock-pin slew at typical | <= 150 ps | 214.5 ps at 13 of 3430 pins | R1 sign-off `clocks` |
| RTL against netlist | proved | 950 registers unpaired (synthesis naming, fixed in commit 9424e67) | R1 sign-off `rtl` |

The RTL is frozen at commit 3b44ac7 with the outline above (specification,
Floorplan). The SDC sets no slew limit on clock paths, so no own clock-slew
script is needed. Four scan chains end on pipeline flops without reset, so
`scan_out` is unknown after reset in functional mode; `scan_out` is test
data and the four-state run samples only the control outputs.

## Running it

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs `signoff run signoff/coconut_dcu.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, `signoff run --early` on the placed
database, the floorplan and scan check and the macro-input reset query.
`make signoff` rebuilds everything to GDS and runs the whole sign-off.

Tools: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Python 3 runs the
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
