Runs
====

Each row is one run of the flow on the full design, slow corner for setup
and fast corner for hold, ``func`` mode. Overflow is the global router's
total. A dash means that the stage was not reached. The records below the
table describe the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - S1
     - b54a60a
     - synthesis, both multiplier counts
     - --
     - --
     - --
     - --
     - --
     - 364,304 (9), 309,484 (6)
   * - P0
     - 400e5ef
     - placement, kit slew limit
     - -2.25
     - --
     - --
     - --
     - --
     - --
   * - P1
     - e60cb3a
     - placement, 0.6 ns slew limit
     - -0.921
     - -32.5
     - -0.267 (ideal clocks)
     - --
     - --
     - 422,801 before repair
   * - C1
     - f6d44a4
     - clock tree and repair
     - -0.286
     - -1.10
     - +0.030
     - --
     - --
     - --
   * - G1
     - f6d44a4
     - global route (FastRoute), stopped
     - --
     - --
     - --
     - GRT-0228
     - --
     - --
   * - P3
     - 3b44ac7
     - placement after the RTL timing changes
     - -0.236
     - -2.24
     - -0.259 (ideal clocks)
     - --
     - --
     - 419,119 before repair
   * - G2
     - 87fc105
     - global route (FastRoute)
     - --
     - --
     - --
     - 11,120
     - --
     - --
   * - G3
     - bdbc3ac
     - global route (CUGR)
     - -0.285
     - -2.57
     - -0.015
     - 20
     - --
     - --
   * - R1
     - f320613
     - detailed route, GDS, whole sign-off
     - -1.51 (sign-off)
     - -9.52
     - +0.019
     - 5
     - 0 router markers, KLayout DRC clean
     - 579,064 placed
   * - R1e
     - 6e6047b
     - repair on the routed design, whole sign-off
     - -0.039 (sign-off)
     - -0.039
     - +0.028
     - 5 before detailed routing
     - 0 router markers, KLayout DRC clean
     - 581,675 placed
   * - R2
     - f7b7ad3
     - RTL changes, repair, route again, ECO, GDS, whole sign-off
     - -0.051 (sign-off)
     - -0.051
     - +0.068
     - 31 before detailed routing
     - 0 router markers, KLayout DRC clean
     - 585,110 placed
   * - R3
     - c2c7cf4
     - make signoff from a clean checkout, whole sign-off with --record
     - +0.132 (sign-off)
     - 0
     - +0.076
     - 34 before detailed routing
     - 0 router markers, KLayout DRC clean
     - 586,370 placed
   * - R4a
     - 8a7e82b
     - pin registers at the macros, stopped in detailed routing
     - -0.154 (global route)
     - -0.605
     - +0.032
     - 164 before detailed routing
     - 1 router marker after 103 iterations
     - 589,565 placed
   * - R4b
     - 44baa96
     - Metal5 keep-out at the macro pin edges, stopped in the last route
     - +0.036 (ECO, estimate)
     - 0
     - +0.067
     - 175 before detailed routing
     - 0 router markers
     - 589,565 placed
   * - R5
     - 86cb41f
     - make signoff from a clean checkout, stopped in detailed routing
     - -0.035 (global route)
     - -0.035
     - -0.005
     - 175 before detailed routing
     - --
     - 589,565 placed
   * - R6
     - dd65352
     - make signoff from a clean checkout, whole sign-off with --record: SIGNOFF PASS
     - +0.057 (sign-off)
     - 0
     - +0.079
     - 130 before detailed routing
     - 0 router markers, KLayout DRC clean
     - 589,623 placed
   * - E1
     - c2c7cf4
     - ECO on R3's final database, incremental detailed route (runs/eco_incremental_route.rst)
     - +0.21 (flow's extraction)
     - --
     - +0.05
     - --
     - 0 router markers
     - --
   * - V1
     - f09a8cb
     - side run to global route: register-port passage kept free, port buffers held at their pins
     - +0.023
     - 0
     - -0.010
     - 34, 39 after the reroute
     - --
     - --
   * - R7
     - f09a8cb
     - make signoff from a clean checkout, --record: SIGNOFF FAIL (slack, clocks, LVS tool crash)
     - -0.039 (sign-off)
     - -0.07
     - +0.036
     - 34, 39 after the reroute
     - 0 router markers, KLayout DRC clean
     - --
   * - R8
     - f7c42f7
     - make signoff from a clean checkout, --record: SIGNOFF FAIL (LVS tool crash alone)
     - +0.244 (sign-off)
     - 0
     - +0.050
     - 24, 25 after the reroute
     - 0 router markers, KLayout DRC clean
     - 584,563 placed
   * - R9
     - 981b8be
     - make signoff from a clean checkout, --record: SIGNOFF PASS, every own check passed (release 1.0)
     - +0.244 (sign-off)
     - 0
     - +0.050
     - 24, 25 after the reroute
     - 0 router markers, KLayout DRC and LVS clean
     - 584,563 placed
   * - T1
     - c784476
     - clock-root ECO on R9's final database, incremental route, sign-off of the ECO's configuration without --record (runs/clock_root_eco.rst)
     - +0.243 (sign-off)
     - 0
     - +0.057
     - --
     - 0 router markers, KLayout DRC and LVS clean
     - 584,609 placed
   * - R10
     - c784476
     - make signoff of both releases from a clean checkout, --record (runs/clock_root_eco.rst)
     - +0.243 (sign-off, release 1.1)
     - 0
     - +0.057
     - 24, 25 after the reroute
     - 0 router markers, KLayout DRC and LVS clean
     - 584,609 placed
   * - T2
     - ed1b985
     - coefficient-bound ECO on R10's release 1.1 database, incremental route, sign-off of release 1.2's configuration without --record (runs/coef_bound_eco.rst)
     - +0.243 (sign-off)
     - 0
     - +0.057
     - --
     - 0 router markers, KLayout DRC and LVS clean
     - 584,716 placed
   * - R11
     - ab5e1fe
     - make signoff from a clean checkout, --record: releases 1.0 and 1.1 rebuilt equal to R10's, release 1.2 by its ECO and signed off (runs/coef_bound_eco.rst)
     - +0.243 (sign-off, release 1.2)
     - 0
     - +0.057
     - 24, 25 after the reroute
     - 0 router markers, KLayout DRC and LVS clean
     - 584,716 placed
   * - F1 to F6
     - b4aeaaa (working tree)
     - release 2.0's floorplan trials through global route, five plans (runs/compact_floorplan.rst)
     - -0.90 to -2.62 after repair, where repair ran
     - -13.0 to -53.7
     - --
     - 651 to 2,867 (CUGR)
     - --
     - 593,443 to 612,244 after repair
   * - R12
     - b4aeaaa, with coefficient macro 0 0.42 um lower and trunk and tie nets named as their drivers
     - release 2.0's flow to the routed database; last route incremental, run by hand (runs/compact_release.rst)
     - +0.155 after the routed repair
     - 0
     - +0.051
     - 0, 0 after the reroute (FastRoute)
     - 0 router markers
     - 589,720 after global-route repair
   * - R14
     - cfdf5bc
     - make signoff from a clean checkout, --record: releases 1.0 to 1.2 rebuilt equal to R10's and R11's, release 2.0 built and signed off, SIGNOFF FAIL on clock slew at typical (runs/compact_release.rst)
     - +0.076 (sign-off, release 2.0)
     - 0
     - +0.037
     - 0, 0 after the reroute (FastRoute)
     - 0 router markers, KLayout DRC and LVS clean
     - 603,772 placed
   * - R15
     - bef8f3c
     - make signoff from a clean checkout, --record: the flow's own clock trees; every clock and power target met, SIGNOFF FAIL on setup (runs/compact_release.rst)
     - -0.066 (sign-off, release 2.0)
     - -0.066
     - +0.013
     - 0, 0 after the reroute (FastRoute)
     - 0 router markers, KLayout DRC and LVS clean
     - 564,817 final
   * - R16
     - 724aac2
     - make signoff from a clean checkout, --record: releases 1.0 to 1.2 rebuilt equal to R10's and R11's, release 2.0 SIGNOFF PASS with every own check, then --release (runs/compact_release.rst)
     - +0.054 (sign-off, release 2.0)
     - 0
     - +0.010
     - 0, 0 after the reroute (FastRoute)
     - 0 router markers, KLayout DRC and LVS clean
     - 564,919 final

S1: the first synthesis at both multiplier counts
-------------------------------------------------

Synthesis with the delay-driven ABC script at 7.30 ns counted these cells,
without the buffers that ABC adds (``make cell-counts``).

================== ============= ================== =======
EVAL_MULTIPLIERS   cells         area (um2)         flops
================== ============= ================== =======
9                  24,198        364,304            3,372
6                  19,212        309,484            3,163
================== ============= ================== =======

Nine multipliers come nearest the planned 31,000 cells and give 500 shots
per kcycle, so ``EVAL_MULTIPLIERS`` stays at 9. At commit 3b44ac7 the counts
were 24,631 (9) and 19,670 (6).

P0 and P1: placement and port slew
----------------------------------

The first placement missed by 2.25 ns. Repair had left ``sg13g2_buf_1``
cells driving up to 0.2 pF of long wire, which the kit's 2.5 ns slew limit
allows. A flow limit of 0.6 ns on ``repair_design`` took WNS to -0.921 ns.
The worst paths were then in the RTL:

.. code-block:: text

   settling.step[0]$_DFFE_PP_/D    -1.08 (VIOLATED)   17 endpoints
   set_loader.mem_enable[0]/D      -0.53 (VIOLATED)
   subfield.sub_x[0]/D             -0.51 (VIOLATED)   26 endpoints
   subfield.u_matrix.level*        -0.15 (VIOLATED)   20 endpoints
   evaluator.nine.u_level1_c.*     -0.09 (VIOLATED)   13 endpoints

P3: RTL changes for placed timing
---------------------------------

The settling step now registers the X and Y magnitudes at edge 2 and takes
their maximum with the log bin. The set loader registers its compare of the
head set. The subfield unit cuts its tree after three levels and saturates
in a stage of its own, so its results load at edges 6 and 7. The evaluator's
level 1 takes its X/Y select from two flags. Placed WNS went from -0.92 to
-0.236 ns, within the 5% of the period (-0.365 ns) allowed at placement.

========================== ========= ========
group                      before    after
========================== ========= ========
settling step              -1.08     +1.00
set loader enable          -0.53     +0.99
subfield results           -0.51     +3.42
subfield first stage       -0.15     +0.56
evaluator level 1, first   -0.09     +0.17
evaluator level 3, second  -0.04     -0.24
========================== ========= ========

The last row moved by placement alone, since its RTL did not change. The
level 3 adder and saturation are left to repair after the clock tree.

G1 to G3: global routing
------------------------

FastRoute stopped with GRT-0228 at the bottom edge, where one tie cell drove
1,085 reset pins across the die and ``scan_en`` (3,400 loads) had been left
unbuffered because of its case analysis. Ties are now split per load and
``scan_en`` is buffered. FastRoute then finished with 11,120 overflows,
because it routed straight over the second macro row rather than through
its gaps:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          106425         66068           62.08%             1 /  7 / 5606
   Metal4          258928         59730           23.07%             2 /  5 / 4611
   Total           920955        438337           47.60%            10 / 16 / 11120

CUGR with 2 um between macros side by side, which widens the passages east
of the rows, left 20 overflows. They lie in the passages east of the north
and second rows, where the core is only 24 and 56 um wider than the rows.

R1: the first routed layout and the whole sign-off
--------------------------------------------------

The layout of commit f320613 was routed in detail with no marker, streamed
to GDS and run through ``signoff run signoff/coconut_dcu.toml``. It passed 24
checks, DRC with the kit's main and extra rules and LVS among them, and
failed six:

.. code-block:: text

   FAIL  electrical   12 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst wire8663/A 3.642 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst shaping.entry[13]$_DFF_P_/Q 315.4 fF (at most 300)
           fail port_buffers: 145 ports meet logic with no buffer or pad between
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -1.51 ns, subfield.shot[4]$_DFF_PN0_/Q to subfield.u_matrix.level[3].row[0][5]$_DFF_P_/D
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 214.52 ps (at most 150), subfield.u_matrix.level[3].row[0][3]$_DFF_P_/CLK; 13 of 3430 pins over
   FAIL  rtl          5 of 6 items passed
           fail registers: 950 of 3214 registers' next states differ from the RTL
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.1877 % (at most 3), 38.3 mV at _30881_ (1567.64, 567.399)
   ERROR record       runs/signoff.csv has no row for coconut_dcu

Causes and what followed:

- Setup, slew and capacitance: detailed routing took the output net of a weak
  gate (``_34225_``, ``sg13g2_xnor2_1``) around the second macro row, and
  nothing repaired the routed design. ``flow/postroute.tcl`` now buffers the
  ports, repairs slew, capacitance, setup and hold on the extracted
  parasitics and routes the 1,092 changed nets again (run R1e: setup
  +0.174 ns at the slow corner, hold -0.022 ns at the fast one in the flow's
  own extraction).
- ``rtl``: synthesis merged equal flops across units and named each merged
  flop after one register while it drove the net of the other, so the check
  paired wrong registers. Keeping the flops apart after the coarse pass
  (commit 9424e67) makes ``rtl`` pass on the synthesized netlist, for 25 more
  flops. That netlist has not been laid out yet.
- ``clocks``: the stage clock of the subfield unit, behind its gate, reaches
  13 pins with 214.5 ps of slew at the typical corner. Not yet addressed.
- ``ir``: the VDD drop peaks east of the middle band, where the evaluator and
  output stage draw most, between TopMetal1 straps 75.6 um apart, with feed
  points at the assumed 150 um chip TopMetal2 pitch. VSS drops 2.59%. Not
  yet addressed.

Power in the workload window was 63.7 mW (internal 44.5, switching 19.2,
clock 18.6, macros 11.1). Clock insertion delay at the slow corner is
2.67 ns and the port registers lie within 0.31 ns of the mean.

R1e: repair on the routed design
--------------------------------

``flow/postroute.tcl`` buffered the 145 ports, repaired slew, capacitance,
setup and hold on the extracted parasitics, and routed the 1,092 changed
nets again with no marker. The whole sign-off (``--record``, which wrote
``runs/signoff.csv``) then gave SIGNOFF OPEN with 24 checks passing:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.03887 ns (at least 0), shot_queue.count[2]$_SDFF_PN0_/Q to set_loader.mem_enable[0]$_SDFF_PN0_/D; 1 of 7382 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 216.34 ps (at most 150), subfield.u_matrix.level[3].row[0][3]$_DFF_P_/CLK; 9 of 3430 pins over
   OPEN  electrical   11 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst output14321/X 474.4 fF (at most 300), set_loader.macro[1].u_sram.macro/A_DOUT[20] 72.02 fF (at most 64)
   OPEN  ir           fail drop/VDD: 3.1887 % (at most 3), 38.3 mV at _30881_ (1567.64, 567.399)
   OPEN  rtl          fail registers: 950 of 3214 registers' next states differ from the RTL
   PASS  drc          3 of 3 items passed, 2011 s
   PASS  lvs          13 of 13 items passed

=========================== ============ ============
figure                      R1           R1e
=========================== ============ ============
setup slack, slow (ns)      -1.510       -0.039
hold slack, fast (ns)       +0.019       +0.028
failing setup endpoints     9            1
clock-pin slew, typ (ps)    214.5        216.3
VDD drop (%)                3.19         3.19
=========================== ============ ============

The remaining setup miss is the marker list's ``list_head_valid``, decoded
from its count, which crosses the die into the set loader's macro enable.
The remaining stage-balance miss (1.918 ns against 1.825 ns) is level 3,
whose second stage holds the carry-propagate add and the saturation. Both
call for RTL changes after the freeze, which were not made in this run.
The layout is still that of the synthesis before commit 9424e67, so rtl
stays open until the design is laid out again.

R2: the layout after the RTL changes, with grid, clock and routing fixes
------------------------------------------------------------------------

The RTL of commit fa26091 (``list_head_valid`` registered, level 3 cut after
five 3:2 levels) and the synthesis that keeps flops apart (commit 9424e67)
were laid out at eight threads in one build folder, begun empty, whose
later stages ran again as their scripts changed during the run (the flow of
commit f7b7ad3; R3 repeats it from a clean checkout). Floorplan:
standard-cell area 417,227 um2 before repair, macros 552,777 um2,
utilization 55.81% in the frozen 1701.00 x 1134.00 um outline.

Causes found in R1e and the fixes in this run:

- ``ir``: the VDD hot spot was one Metal1 rail, not the strap pitch. Each
  Metal5 core strap lay over a rail of its own net, and pdngen then joined
  that rail to TopMetal1 only through the strap, by one 8-cut array in the
  middle of the die: the rail at y = 567 um sat at 1.16 V over its eastern
  half while the rails beside it stayed within 1 mV of the feed points. The
  straps now run along mid-row, and the rail has 22 via stacks in place of
  one (``flow/pdn.tcl``).
- ``clocks``: the tree builder had set the leaf buffers of the subfield stage
  clock at a branch point on queue macro 2, legalized at its north edge, for
  flops south of it (228 fF of wire). Leaf buffers whose sinks lie over
  60 um away on average now move beside them (119 moved,
  ``flow/cts.tcl``).
- ``electrical``: port buffers are ``sg13g2_buf_4`` inserted at placement,
  and 66 macro outputs with a load over 150 um away got a buffer at the pin
  edge (``flow/place.tcl``).
- Hold buffers cost setup: at global route every one of the 12 endpoints
  short of setup (worst -0.224 ns) had a 0.6 ns delay cell on its
  startpoint's output, put there for the hold of a scan path (SCD of the
  next flop in the chain). Hold repair now keeps 0.6 ns of setup slack
  before global route and 0.1 ns at it: 703 hold buffers in place of 907,
  and global route read -0.045 ns on one endpoint.

========================================== ========== ========= ===========
stage (flow's own timing)                  setup WNS  hold WNS  notes
========================================== ========== ========= ===========
placement, estimated                       +0.362     -0.274    1 clone
clock tree                                 -0.079     -0.450    119 leaves moved
repair                                     +0.068     +0.098    703 hold buffers
global route, after repair                 -0.045     +0.075    overflow 31
detailed route, extracted                  -0.521     -0.025    0 markers
repair on extracted parasitics (estimate)  +0.060     +0.053
routed again, extracted                    -0.404     +0.040    0 markers, 28 diodes
ECO resizing (extracted, before routing)   +0.154     +0.040    89 + 15 cells
========================================== ========== ========= ===========

The first detailed route left nets with long detours, such as an
``sg13g2_buf_1`` driving 204 fF, which cost up to 1 ns. Routing only the
nets that repair changed stopped the router:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1700.64, 535.08)
                    end=(1656, 535.5), layer Metal3 on net dac_data[96]

The router cannot read back some of its own wires at macro pins and ports;
the DEF of the same nets is orthogonal, each with a same-layer branch at the
pin. Taking the wires of every net at a macro pin or port away as well
(2,090 nets) left 292,000 markers after the first pass, with or without
new global routes for them. So ``flow/final_route.tcl`` takes every signal
wire away and routes the repaired design again in detail along the kept
guides, and ``flow/eco.tcl`` resizes cells only (no new net), by the
database, since the resizer's own moves crashed without a global route in
the session (signal 11 in ``GlobalRouter::addDirtyNet``).

The ECO layout (``flow/eco.tcl`` on the layout routed again, then
``flow/final_route.tcl``) read +0.057 ns of setup and +0.027 ns of hold in
the flow's own extraction, and ``scripts/report_eval_stages.tcl`` passed
with a spread of 1.290 ns (level 1 first stage 8.862 ns, level 2 second
stage 7.572 ns). The whole sign-off of it, ``signoff run
signoff/coconut_dcu.toml`` without ``--record``, gave SIGNOFF FAIL with 26
checks passing, DRC (2,012 s) and LVS among them, ``ir`` and ``rtl`` now
too:

.. code-block:: text

   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.050942 ns (at least 0),
                      reg_bank.command_addr[10]$_DFF_P_/Q to reg_bank.bank_rdata[0]$_DFF_P_/D;
                      1 of 7362 endpoints miss
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 381.88 ps (at most 150),
                      shot_queue.count[0]$_SDFF_PN1_/CLK; 1 of 3420 pins over
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst
                      shaping.table_macro.macro/A_DIN[16] 0.6333 ns (at most 0.5952)
   FAIL  record       fail excepted_endpoints: 1170, recorded as 1152 (within 0.02)
   PASS  ir           VDD 0.17%, VSS 0.12%
   PASS  rtl, equiv, lvs, drc, antenna, routing, power (63.7 mW), gatesim, mutants

Hold at sign-off was +0.068 ns. Causes and fixes, for run R3:

- ``clocks``: the driver of ``shot_queue.count[0]`` also drove five leaf
  buffers, which had moved south of the table macros while it stayed north
  of them. Buffers that drive sinks beside other tree buffers now move too,
  after the pure leaves.
- ``electrical``: the SRAM inputs allow 0.595 ns and the ECO held the flow's
  0.6 ns; it now resizes drivers over 0.55 ns.
- ``slack``: sign-off read 0.108 ns less than the flow on this path; the ECO
  now resizes on every path short of 0.2 ns in the flow's timing.
- ``record``: the count of excepted endpoints moved with the layout; the
  run of record is made with ``--record``.

R3: make signoff from a clean checkout
--------------------------------------

A clean clone of commit c2c7cf4 (signoff/pending of commit 400c5dc) ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build folder:
synthesis to GDS, the hand-off views, the feed-point check, the whole
sign-off with ``--record`` (which wrote ``runs/signoff.csv``) and the own
checks.

========================================== ========== ========= ===========
stage (flow's own timing)                  setup WNS  hold WNS  notes
========================================== ========== ========= ===========
placement, estimated                       +0.362     -0.274    1 clone, 66 macro output buffers
clock tree                                 -0.238     -0.556    147 tree buffers moved
global route, after repair                 +0.160     -0.021    835 hold buffers, overflow 34
detailed route, extracted                  -0.415     +0.042    0 markers
repair on extracted parasitics (estimate)  +0.056     +0.050
routed again, extracted                    +0.072     +0.045    0 markers, 11 diodes
ECO resizing (extracted, before routing)   +0.224     +0.045    88 + 4 cells
routed again after the ECO                 --         --        0 markers, 3 diodes
========================================== ========== ========= ===========

Sign-off: setup at the slow corner +0.132 ns and hold +0.076 ns, every clock
pin within 150 ps at typical, and one SRAM input over its slew limit:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
                shaping.table_macro.macro/A_DIN[30] 1.809 ns (at most 0.5952)

Its driver, the flop ``shaping.macro_wdata[30]`` (``sg13g2_sdfrbpq_2``),
sits about 400 um north-east of the pin. The ECO resizes only, and a buffer
at the pin needs a new net, which the router could not connect on this
layout (DRT-1010). The next layout should buffer macro inputs whose driver
lies far from the pin at placement, as it does macro outputs.

The whole sign-off gave SIGNOFF FAIL with 26 checks passing (DRC in
2,177 s, LVS, antenna, routing, ir with VDD 0.16% and VSS 0.11%, rtl, equiv,
power 63.8 mW, gatesim, mutants, coverage, crossings, record written).
``slack`` and ``clocks`` failed only on their pending rows from R2, which R3
no longer needs ("nothing fails under the pending row: remove the row");
with the rows removed, ``signoff run signoff/coconut_dcu.toml --only
slack,clocks,electrical`` on the same build gives PASS, PASS and OPEN.

Of the own checks, ``check_floorplan``, ``check_macro_inputs``,
``sim_four_state``, ``check_gds_topmetal2`` and ``report_eval_stages``
(spread 1.237 ns against 1.825 ns) passed. ``sim_scan_shift`` failed:

.. code-block:: text

   FAIL sim_scan_shift: unparsed line in build/flow/m9/place.log:
        scan chains: 8, lengths 469 470 469 470 469 470 470 133

Its parser took the stitching step's summary line for a chain line. Fixed
to fail only on lines that start ``scan chain`` and a space and do not
parse (seen to fail on a chain line with a length that is not a number), it
passes on the R3 netlist: 8 chains of 469 to 470 and 133 flops return 96 bits
intact after exactly their length in shifts.

R4a and R4b: registers at the SRAM pins
---------------------------------------

Both runs started from R3's power grid, so synthesis and floorplan are
those of R3. Placement now sets every flop that feeds one macro only, and
every capture flop of a macro output, in the rows beside its pins before the
second global placement (``flow/macro_registers.tcl``): 412 flops, moved at
most 16.8 um along the edge from the mean of their pins. Shared drivers get
a buffer at the pin edge for each group of their pins (178 buffers), and no
macro output needs the far-load buffer any more (66 in R3). The floorplan
check's new macro pin item fails on R3's placement and passes on this one:

.. code-block:: text

   R3   FAIL macro_pins shaping.table_macro.macro: largest register-to-pin 471.2 um
        (60 registers, shaping.macro_wdata[10] to A_DIN[10]), largest cell-to-pin 471.2 um
   R3   FAIL check_floorplan: 6 of 45 items failed: macro_pins ... (6 of 7 macros)
   R4   ok   macro_pins shaping.table_macro.macro: largest register-to-pin 47.9 um
        (74 registers, shaping.macro_addr[2] to A_ADDR[2]), largest cell-to-pin 48.2 um
   R4   PASS check_floorplan: 45 items

Timing after placement lost on the capture flops' side. The worst paths at
global route of R4a started at capture flops on gated clocks, which launch
about 1 ns after the registers they feed, and whose outputs now cross the
channel to their logic:

.. code-block:: text

   -0.154  shaping.entry[16] -> shaping.width_rounded[12]   launch 2.988, capture 1.967
   -0.049  shot_queue.read_record[65] -> settling.x_step[15]

R4a's first detailed route then kept one short through 103 iterations:

.. code-block:: text

   violation type: Short
       srcs: net:VSS net:net12516
       bbox = (1175.7800, 169.0200) - (1175.9800, 171.0200) on Layer Metal5

``net12516`` joins two repair buffers 620 um apart at y = 191 um, just above
the queue macros. CUGR had guided it along Metal5 in the gcell row from
y = 165.6 to 172.8 um, across queue macro 1's pin edge at 170.99 um, where
the macro grid's last VSS strap lies (169.02 to 171.02 um). Only the tracks
outside the macro were usable there. The run was stopped. ``flow/route.tcl``
now obstructs Metal5 from 5 um inside each macro's pin edge to 2 um outside
it before global routing: long Metal5 guides across the edge fell from 17 to
0 and the first global route's overflow from 136 to 110.

R4b ran the same placement with the keep-out. The first detailed route
reached 0 markers in its fifth iteration (8,089, 795, 511, 6, 0).

========================================== ========== ========= ===========
stage (flow's own timing)                  setup WNS  hold WNS  notes
========================================== ========== ========= ===========
placement, estimated                       +0.108     -0.277    412 pin registers, 178 pin-edge buffers
clock tree                                 -0.457     -0.715    153 tree buffers moved
repair after the tree                      +0.056     +0.096    1,107 hold buffers
global route, after repair                 -0.035     -0.005    overflow 110, 175 after the reroute
detailed route, extracted                  -1.222     -0.007    0 markers
repair on extracted parasitics (estimate)  +0.030     +0.069    119 resized, 41 buffers
routed again, extracted                    +0.165     +0.067    0 markers, 2 diodes
ECO resizing (extracted, before routing)   +0.036     +0.067    76 + 3 cells
========================================== ========== ========= ===========

The ECO lost the margin that the route had left. Its setup rounds upsize
every cell with a stage over 0.25 ns on a path short of 0.2 ns, and on the
worst path, from the reset synchronizer's last stage to the set loader's
enable register ``set_loader.mem_enable[0]`` beside coefficient macro 0,
they grew the long-wire buffer ``wire8891`` round by round to
``sg13g2_buf_16``. Its input then slowed the ``sg13g2_o21ai_1`` before it
to 0.534 ns:

.. code-block:: text

   0.534    7.081 ^ _50881_/Y (sg13g2_o21ai_1)
   0.293    7.375 ^ wire8891/X (sg13g2_buf_16)
   ...
   0.036   slack (MET)   compute_reset.fourth_stage -> set_loader.mem_enable[0]

The slew pass had also upsized 76 drivers of pins over the flow's 0.55 ns
that no limit needed. ``flow/eco.tcl`` now undoes a setup swap that lowers
the slack through the cell or its drivers, and takes for slew only SRAM
inputs and pins near the kit's 2.5 ns. On R4b's routed database the changed
stage keeps +0.165 ns (0 cells resized, 1 swap undone). R4b was stopped in
its last route, since its ECO was the old one.

R5: make signoff from a clean checkout, stopped
-----------------------------------------------

A clean clone of commit 86cb41f started ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` while R4b finished. It was stopped in its first
detailed route once R4b's ECO showed the loss above, since R5 ran the same
ECO. Up to global route its figures equalled R4b's.

R6: make signoff from a clean checkout, SIGNOFF PASS
----------------------------------------------------

A clean clone of commit dd65352 ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record RUN=R6`` from an empty build folder in 1 h 53 min:
synthesis to GDS, the hand-off views and their check, the feed-point check,
the whole sign-off with ``--record`` (which wrote ``runs/signoff.csv``) and
the own checks. Against R4b it has the ECO that keeps only helpful resizes
and pin groups of at most 8 pins (179 pin-edge buffers). A first start of R6
from commit ec26bd0 was stopped after a minute, in placement, once R4b's
last database showed six pin-edge buffers with 9 loads.

========================================== ========== ========= ===========
stage (flow's own timing)                  setup WNS  hold WNS  notes
========================================== ========== ========= ===========
placement, estimated                       +0.108     -0.277    412 pin registers, 179 pin-edge buffers
clock tree                                 -0.457     -0.715    153 tree buffers moved
repair after the tree                      +0.056     +0.096    1,107 hold buffers
global route, after repair                 -0.690     -0.039    overflow 131, 130 after the reroute
detailed route, extracted                  -3.283     +0.033    0 markers, 77 diodes
repair on extracted parasitics (estimate)  +0.066     +0.066    41 buffers
routed again, extracted                    +0.180     +0.053    0 markers, 29 diodes
ECO resizing (extracted, before routing)   +0.324     +0.053    5 cells, none undone
routed again after the ECO                 --         --        0 markers, 4 diodes
========================================== ========== ========= ===========

The sign-off printed SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2187 s
   SIGNOFF PASS coconut_dcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the slow corner is +0.057 ns (reg_bank.command_addr[10] to
reg_bank.bank_rdata[1], the register port's read multiplexer) and hold at
the fast corner +0.079 ns (shot_data[48] to shot_queue.data_in[48]). Every
clock pin is within 150 ps at typical (worst 116 ps), the port registers
within 0.48 ns of the mean clock arrival (0.5 allowed), the worst SRAM input
slew 0.458 ns at the slow corner against 0.595 ns, IR drop 0.13% on VDD and
0.10% on VSS, power 64.2 mW in the workload window. The evaluator's stages
spread 1.565 ns against 1.825 ns (``doc/eval_stages.rst``), and one register
was cloned (``runs/clones.rst``).

Setup is 0.075 ns below R3's +0.132 ns. The margin went to the register
port's read multiplexer, whose paths run from the command address across
the die to the read-data register, and to the capture flops at the SRAM
pins: those on gated clocks launch about 0.9 ns after the registers they
feed, and their outputs now cross the channel to their logic (detailed route
-3.283 ns, all of it repaired). Hold is 0.003 ns better.

Two own checks failed in the run:

.. code-block:: text

   FAIL macro_pins set_loader.macro[1].u_sram.macro: largest register-to-pin 73.6 um
        (79 registers, ...), largest cell-to-pin 182.7 um (hold13825 to A_ADDR[3]), bound 150 um
   FAIL slow Liberty clock-to-output arcs of reg_outputs match routed timing: 33 of 33 ports,
        worst difference -0.027 ns at reg_rdata[22] (tolerance 0.010 ns)
   FAIL fast Liberty clock-to-output arcs of reg_outputs match routed timing: 33 of 33 ports,
        worst difference -0.029 ns at reg_rdata[22] (tolerance 0.010 ns)

The first is a hold buffer (``hold13825``, ``sg13g2_buf_8``) that repair
inserted on the shared set-loader address bit 3 between the two set loader
macros, 182.7 um from coefficient macro 1's ``A_ADDR[3]``. The placement
passed the check, and the pin's slew passes, but the flow places repair
buffers on macro nets without the bound. The second is the timing model:
``write_timing_model`` times each output driver on a lumped load, and on
``reg_rdata[22]`` it reads 27 ps (slow) and 29 ps (fast) less than the
routed RC network, against the check's 10 ps; that reading was wrong, since
the two differing port nets had been routed round the die (V1 below). The
reg outputs have 10.4 ns inside the block and use 2.0 ns. Both misses stand in ``signoff/pending``
and the README. The other own checks passed: ``check_macro_inputs``,
``sim_four_state``, ``sim_scan_shift`` (8 chains of 469, 470 and 133 flops,
96 bits intact), ``check_gds_topmetal2``, ``report_eval_stages``,
``write_clone_list`` and the other 45 items of the views check and 44 of
the floorplan check.

``signoff run signoff/coconut_dcu.toml --release`` on the same build, with
the pending list of commit dd65352 (empty) and the ``runs/signoff.csv``
that R6 had just written, printed SIGNOFF PASS with 30 checks passing, the
record among them, in 12 min 49 s (DRC with the main rules only, 763 s).

V1: the register-port passage, at global route
----------------------------------------------

R6's two own-check misses were read on its databases.

The views miss was not the lumped load that the R6 record above names. Of
the 33 register outputs, 31 match routed timing within 3 ps although their
buffers stand up to 250 um from their pins; ``reg_rdata[22]`` and
``reg_rdata[12]`` differ by 27 and 25 ps. In R6's routed DEF, each of these
two port nets runs from its buffer south to y 580 um, west on Metal5 to the
die's west edge, north on Metal4 and east along the north margin to its pin:
some 4.3 mm, 0.59 and 0.56 pF in the view's SPEF (0.22 pF of it coupling
between the two), where the other outputs carry about 0.06 pF. The detour
was in the guides of the reroute before the first detailed route (routed.spef
0.61 pF). At R6's global route, 156 nets crossed the strip between
coefficient macro 1 and the core's east edge (171 Metal4 guides at
y 1050 um), the only way from the register port's pins to the logic, since
the front end's registers, their tie cells and the port buffers (45 flops,
15 muxes, 80 buffers at placement) stood in it. The global route overflow
was 130.

The port buffers had moved too: placement left them 35 to 165 um from
their pins (after the clock tree), and the legalizer after the first hold
repair moved 127 cells by 40 to 185 um, most of them the north-east
corner's tie cells and port buffers, as 42 hold buffers came into that
corner: ``output8500`` (``reg_rdata[22]``) went from about 70 to 226 um.

The floorplan miss: ``hold13825`` was inserted by the repair after the
clock tree (``flow/repair.tcl``) and kept to the end; no later stage checks
the SRAM pin distances.

The changes (commit f09a8cb): a soft keep-out over that strip in
``flow/floorplan.tcl``, like the second row's passages; port buffers set at
their pins when made, and held FIRM through each later legalization
(``flow/pin_cells.tcl``); after each hold repair, the pin-edge buffer rule
of placement applied again to every SRAM input group.

V1 ran the flow files of that commit (two comments were reworded before
it was made) from synthesis to global route (``make route``, THREADS=8) in
a side build folder, with R6's synthesized netlist:

========================================== ========== ========= ===========
stage (flow's own timing)                  setup WNS  hold WNS  notes
========================================== ========== ========= ===========
placement, estimated                       +0.331     -0.277    port buffers at most 84.8 um from their pins
clock tree                                 -0.381     -0.646
repair after the tree                      +0.084     +0.100    2 pin-edge buffers after hold repair
global route, before repair                -0.148     -0.202    R6: -0.690 after repair
global route, after repair                 +0.023     -0.010    overflow 34, 39 after the reroute
========================================== ========== ========= ===========

Only port buffers and 6 tie cells stand in the strip at placement, and 84
nets cross it at y 1050 um. ``scripts/check_floorplan.tcl`` passes on V1's
placed and globally routed databases (largest cell-to-pin distance 118.8 um
at placement, 119.6 um at global route). Global route still sends some nets
between the front channel and the middle band on long detours round the
second row (the longest guides about 4.6 mm for 687 um of span); repair
after detailed routing has met their timing in every run so far.

R7: make signoff from a clean checkout, SIGNOFF FAIL
----------------------------------------------------

A clean clone of commit f09a8cb ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record RUN=R7`` from an empty build folder in 1 h 36 min. Up
to global route it equalled V1.

========================================== ========== ========= ===========
stage (flow's own timing)                  setup WNS  hold WNS  notes
========================================== ========== ========= ===========
global route, after repair                 +0.023     -0.010    overflow 34, 39 after the reroute
detailed route, extracted                  -0.714     -0.013    0 markers, 59 diodes (R6: -3.283)
repair on extracted parasitics (estimate)  +0.011     +0.060    52 buffers, 104 cells resized
routed again, extracted                    -0.249     +0.002    0 markers, 33 diodes
ECO resizing (extracted, before routing)   +0.055     +0.002    13 cells, 4 swaps undone
routed again after the ECO                 --         --        0 markers, 2 diodes
========================================== ========== ========= ===========

Every own check passed in this run, the two that R6 failed among them:
``check_floorplan`` (45 items; the largest cell-to-pin distance on an SRAM
net within the bound), the views check (every item), ``check_macro_inputs``,
``sim_four_state``, ``sim_scan_shift``, ``check_gds_topmetal2``,
``report_eval_stages`` (spread 1.162 ns against 1.825 ns) and
``write_clone_list``. In the slow view's SPEF no ``reg_*`` port net
carries more than 0.02 pF (R6: 0.59 pF on ``reg_rdata[22]``). The sign-off
printed SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.038997 ns (at least 0), subfield.shot[4]$_DFF_PN0_/Q
                 to subfield.u_matrix.level[3].row[0][11]$_DFF_P_/D; 2 of 7362 endpoints miss, by 0.07 ns in all
   FAIL  clocks  slew/func/typ_1p20V_25C: 202.9 ps (at most 150), subfield.u_matrix.level[3].row[0][21]$_DFF_P_/CLK;
                 2 of 3420 pins over
   ERROR lvs     run error magic exited with -11: Switching to BOX tool.
   SIGNOFF FAIL coconut_dcu (not signed off): 26 passed; failed: lvs, slack, clocks

Hold was +0.036 ns at the fast corner, the port registers within 0.29 ns of
the mean clock arrival, IR drop 0.12%, power 63.7 mW, DRC clean in 2,037 s.

Setup. ``flow/final_report.tcl`` read +0.002 ns on R7's final database,
where the sign-off read -0.039 ns. The sign-off extracts with the kit's
rules at nominal, as the flow does (the two SPEF files are the same but for
their header), and then times the slow corner with the capacitance unit
scaled by 1.12 and the fast corner by 0.88. It also times the standard
cells with the Liberty of the flow's platform (revision 0.1.3), where the
flow read the kit's ``libs.ref`` copy (0.1.4), about 1.5% slower per cell:
on R6's worst path the flow's launch path took 6.708 ns where the sign-off
took 6.614 ns. The two errors offset in part. With the platform's Liberty
and the scaled files, R7's final database read -0.04 ns of setup and
+0.04 ns of hold, the sign-off's figures. Commit f7c42f7 makes the flow time
so throughout: per-corner capacitance in the estimates, per-corner SPEF
files, and the platform's Liberty (``flow/kit.tcl``).

Clock slew. The builder put two subfield flops of the middle band, at
(644, 522) and (627, 518) um, in one leaf cluster with a flop and a dummy
load of the front channel; the leaf buffer stood beside the latter, so its
wire to the two went round queue macro 2. R7's tree had 10 leaves with a
sink more than 200 um from its buffer (R6's: 21, none over the limit).
Commit f7c42f7 gives such sinks a buffer of their own.

LVS. Magic stopped with a segmentation fault as it started. R7 was run as
``env -u HOME make signoff ...``, to mimic CI's empty home, and the kit's
magic dereferences a null pointer when ``HOME`` is unset (``segfault at 0``
in libc in the kernel log). With ``HOME`` set, or set but empty, it starts;
the same extraction script on a copy of R7's GDS finished in 3 min 38 s with
exit 0. The run of record is started with ``HOME`` set.

R8: the flow timed as the sign-off, LVS crash
---------------------------------------------

A clean clone of commit f7c42f7 ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record RUN=R8``, again as ``env -u HOME``, in 1 h 46 min.
The flow now reads the sign-off's Liberty and scales capacitance per corner.
On R8's final database ``flow/final_report.tcl`` read +0.244 ns of setup,
the sign-off's figure, and +0.077 ns of hold, 0.027 ns more than the
sign-off on its worst hold path (an input port path).

========================================== ========== ========= ===========
stage (flow's own timing)                  setup WNS  hold WNS  notes
========================================== ========== ========= ===========
placement, estimated                       +0.353     -0.276    2 registers cloned
clock tree                                 -0.516     -0.522    12 leaves split, 144 leaf buffers moved
repair after the tree                      +0.093     +0.100    652 hold buffers, 3 pin-edge buffers
global route, after repair                 -0.340     +0.015    overflow 24, 25 after the reroute
detailed route, extracted                  -1.270     +0.082    0 markers, 70 diodes
repair on extracted parasitics (estimate)  +0.083     +0.082    45 buffers
routed again, extracted                    +0.216     +0.074    0 markers, 23 diodes
ECO resizing                               +0.216     +0.074    no cell below 0.2 ns to resize
routed again after the ECO                 --         --        0 markers, 2 diodes
========================================== ========== ========= ===========

The sign-off read +0.244 ns of setup at the slow corner and +0.050 ns of
hold at the fast corner, 117.6 ps of clock-pin slew at typical, port
registers within 0.27 ns of the mean arrival, and passed every check but
one:

.. code-block:: text

   ERROR lvs  run error magic exited with -11: Switching to BOX tool.
   SIGNOFF FAIL coconut_dcu (not signed off): 28 passed; failed: lvs

This is the crash of R7, from the unset ``HOME`` (R7 above). Every own check
passed. R9 repeats the run with ``HOME`` set.

R9: make signoff from a clean checkout, SIGNOFF PASS
----------------------------------------------------

A clean clone of commit 981b8be (the flow of f7c42f7, with records and the
pending list changed) ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record
RUN=R9`` from an empty build folder, with ``HOME`` set, in 1 h 42 min. Its
flow equalled R8's: the final databases and DEF are the same file, byte for
byte. The sign-off printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1869 s
   PASS  lvs          13 of 13 items passed, 683 s
   SIGNOFF PASS coconut_dcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the slow corner is +0.244 ns (``reg_bank.command_addr[2]`` to
``reg_bank.bank_rdata[5]``), hold at the fast corner +0.050 ns
(``shot_data[46]`` to ``shot_queue.data_in[46]``), scan shift +6.308 ns.
Every clock pin is within 150 ps at typical (worst 117.6 ps), the port
registers within 0.27 ns (``clk``) and 0.017 ns (``cfg_clk``) of the mean
clock arrival, the worst SRAM input slew 0.468 ns against 0.595 ns, IR drop
0.10% on VDD and 0.12% on VSS, power 63.7 mW. Every own check passed:

.. code-block:: text

   PASS check_floorplan: 45 items, die 1701.00 x 1134.00 um, utilization 55.81%, chains 469/470/470/469/470/470/470/133
   PASS check_macro_inputs: none with an asynchronous reset or set; 204 flops drive 1712 macro input bits, ...
   PASS sim_four_state: 554 samples of shot_ready, dac_valid, reg_ack over 200 cycles after reset ...
   PASS sim_scan_shift: 8 chains of 469 470 470 469 470 470 470 133 flops each return 96 bits intact ...
   PASS check_gds_topmetal2: 0 shapes on TopMetal2 (GDS layer 134, every datatype) in coconut_dcu
   views check: every item passed
   PASS report_eval_stages: slowest level1_first 6.070 ns, fastest level3_first 5.223 ns, spread 0.847 ns ...
   PASS write_clone_list: 4 copies listed, 685 registers timed placed and routed
   make signoff: sign-off command and own checks passed

Against R3 (+0.132 ns, +0.076 ns) setup is 0.112 ns better and hold
0.026 ns worse.

``signoff run signoff/coconut_dcu.toml --release`` on the same build, with
the ``runs/signoff.csv`` that R9 had just written, printed ``SIGNOFF PASS
coconut_dcu: 30 passed`` (the record among them) in 12 min 23 s, with DRC on
the main rules alone (738 s), as a release of over 10,000 cells runs it.

Own checks on bad inputs
------------------------

The checks added or changed with R4 to R6 were each run once on a bad input
and failed, with a non-zero exit:

- ``scripts/check_floorplan.tcl`` on R3's placed database, whose
  placement left SRAM pin registers up to 471 um from their pins: 6 of 7
  ``macro_pins`` items failed (R4a above).
- ``scripts/check_views.tcl`` on copies of views built from R3's database:
  a LEF without the pin ``shot_data[5]`` (``FAIL LEF ports: 292 of 293``),
  a LEF with ``dac_data[0]`` on TopMetal2 (``FAIL LEF has nothing on
  TopMetal2 {dac_data[0]}``), a slow Liberty whose ``dac_data[7]`` arcs were
  scaled by 1.1 (``worst difference +0.294 ns``), a func SDC that sources a
  missing file and one that sources a file outside the views, and a missing
  scan-shift SDC.
- ``scripts/report_eval_stages.tcl`` on R3's database with
  ``STAGE_SPREAD_LIMIT=1.0`` (``FAIL ... spread 1.145 ns against
  1.000 ns``) and with a stage pattern that matches nothing (``FAIL
  report_eval_stages: stages without a timed path: level2_second``).
- ``scripts/write_clone_list.tcl`` on R3's ``clone.txt`` with a field cut
  (``line 35 unparsed``), with a register renamed (``no register
  subfield.shots[4]``) and with a copy's slack changed (``worst placed slack
  of the copies 0.796 ns, 0.700 ns in ...``).
- ``runs/drt1010/drt1010.tcl`` stops the router with DRT-1010 on its one
  wire, and routes with ``SPLIT=1`` or ``NO_EXTENSION=1``.

Two older checks had no recorded failing case, and were run on one with R6:

- ``scripts/check_gds_topmetal2.py`` on a GDS whose top cell
  ``coconut_dcu`` holds one box on layer 134/0: ``FAIL check_gds_topmetal2:
  1 shapes on TopMetal2 in coconut_dcu (134/0: 1)``.
- ``scripts/sim_four_state.sh`` on R6's netlist with the port buffer of
  ``shot_ready`` cut from the port: ``FAIL sim_four_state: 607 of 1436
  samples of shot_ready, dac_valid, reg_ack unknown after reset``.

