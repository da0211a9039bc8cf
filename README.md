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

The design is **not signed off**. The latest whole sign-off run, on the
routed and repaired layout of run R1e (commit 6e6047b, `signoff run
signoff/coconut_dcu.toml --record`), gave SIGNOFF OPEN: 24 checks pass, DRC
with the kit's main and extra rules and LVS among them, and rtl, ir, slack,
clocks and electrical stay open, each in `signoff/pending` with its figure.
The table gives each target against the figure of that run unless noted.

| target | required | measured | run |
|---|---|---|---|
| compute clock, slow corner, 5% OCV, extracted | 7.30 ns, setup slack >= 0 | -0.039 ns on 1 of 7382 endpoints | R1e sign-off `slack` |
| hold, fast corner | >= 0 | +0.028 ns | R1e sign-off `slack` |
| configuration clock | 20 ns, asynchronous | met | R1e sign-off `slack` |
| scan shift | 40 ns on both clocks | met | R1e sign-off `slack`, mode `scan_shift` |
| throughput | >= 500 shots per kcycle | 500 (333 at `EVAL_MULTIPLIERS` = 6) | bench `+test=workload`, `tb/run_variants.sh` |
| latency, queue read to `dac_data` | <= 14 cycles | 10 cycles | specification, pipeline table |
| outline | 1.5:1 at 56% | 1701.00 x 1134.00 um die, 55.96% | floorplan at the RTL freeze |
| cells | about 31,000 | 24,614 without buffers | synthesis of commit 9424e67 |
| static IR drop | 3% per rail | VDD 3.19%, VSS 2.58% | R1e sign-off `ir` |
| evaluator stages within 25% of the slowest | spread <= 1.825 ns | 1.918 ns over the six multiply-add stages | R1e, `scripts/report_eval_stages.tcl` with the routed SPEF |
| DRC, LVS, antennas, routing | clean | clean | R1e sign-off |
| clock-pin slew at typical | <= 150 ps | 216.3 ps at 9 of 3430 pins | R1e sign-off `clocks` |
| slew and capacitance | Liberty limits | 1 port buffer at 474 fF and 2.99 ns, 1 macro pin at 72 fF of 64 | R1e sign-off `electrical` |
| RTL against netlist | proved | 950 registers unpaired (synthesis naming, fixed in commit 9424e67, not yet laid out) | R1e sign-off `rtl` |
| power | | 63.7 mW in the workload window | R1e sign-off `power` |

Two RTL changes are proposed from these runs and not yet made, since the RTL
is frozen and each needs its run: registering the marker list's
`list_head_valid` in `dcu_shot_queue` for the one setup miss, and moving one
3:2 level of the evaluator's level 3 tree into its first stage for the stage
balance.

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
