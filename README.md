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

Layout picture: not yet committed (no routed database yet).

The design is **not signed off**. The table gives each target against the latest
measured figure and the run that made it.

| target | required | measured | run |
|---|---|---|---|
| compute clock, slow corner with 5% OCV | 7.30 ns, setup slack >= 0 | placed WNS -0.236 ns, TNS -2.24 ns (ideal clocks) | placement of commit 3b44ac7, `runs/` row P3 |
| hold, fast corner | >= 0 | +0.030 ns after the clock tree and repair | clock tree run of commit f6d44a4, row C1 |
| configuration clock | 20 ns, asynchronous | met at placement (worst cfg_clk path +9.8 ns) | row P3 |
| throughput | >= 500 shots per kcycle | 500 (333 at `EVAL_MULTIPLIERS` = 6) | bench `+test=workload`, `tb/run_variants.sh` |
| latency, queue read to `dac_data` | <= 14 cycles | 10 cycles | specification, pipeline table |
| outline | 1.5:1 at 56% | 1701.00 x 1134.00 um die, 55.92% | floorplan of commit 3b44ac7 |
| cells | about 31,000 | 24,631 without buffers | synthesis of commit 3b44ac7 |
| static IR drop | 3% per rail | not measured yet | |
| routed stage table, stages within 25% of the slowest | spread <= 1.825 ns | not routed yet | |
| DRC, LVS, antennas | clean | not run yet | |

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
