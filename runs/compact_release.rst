Release 2.0 runs (R12 to R16)
=============================

R12: the first run of the release 2.0 flow
------------------------------------------

R12 ran ``make final-2.0`` (6 threads) on the stack plan with every
release 2.0 setting: spare cells, the planned clock trunk and its balance,
hard passages, FastRoute. Its coefficient macro 0 stood 0.42 um lower than
in the committed plan, and its trunk and tie nets carried their drivers'
names (both changed after it, below).

======================================= ===========================
figure (R12)                            value
======================================= ===========================
spare cells                             37 groups, 333 cells, 4,901 um2
clock balance                           44 buffers, trees -0.086 to
                                        +0.273 ns of the mean
mean clk arrival, placement estimate    1.758 ns (1.x tree on trial F1:
                                        2.449 ns)
global route overflow                   0, 0 after the reroute
setup before / after global-route       -0.696 / -0.159 ns
repair
detailed route                          19 min, 0 violations
routed / repaired setup                 +0.051 / +0.155 ns
routed / repaired hold                  -0.041 / +0.051 ns
======================================= ===========================

The make had been started before the incremental ECO route was in the
Makefile, so its last stage began with the full route again; that route
moved setup from +0.155 to -0.476 ns (``before_eco``), and the ECO resized
seven cells. Its final full route was stopped, and ``flow/eco_route.tcl``
was run by hand on its ``eco.odb`` at 4 threads: 74 nets rerouted, 7 cells
resized and 37 moved by legalization, detailed route 6.6 min, no
violation.

Two faults came out of R12. First, the flow's timing of the routed
database read the SPEF with warnings such as::

    [WARNING STA-1652] build/flow/compact/routed_final_slow.spef line 114152, pin clk_hub_west:56 not found.

A net named like its driver (``clk_hub_west``, ``spare_6_tie0``) has inner
nodes (``clk_hub_west:56``) that read as pins of the cell, so the
parasitics of every trunk and tie net were cut short; the sign-off's Yosys
stopped on the same names (``Cannot add cell `\clk_branch_0' because a
signal with the same name was already created``). The nets now take the
driver's name with ``_out`` (commit f8d1e7c). Second,
``scripts/check_floorplan.tcl`` found a row in the pocket west of queue
macro 2 at 9.98 um from coefficient macro 0, inside its 10 um halo, so the
macro now stands 0.42 um higher.

R14: make signoff from a clean checkout of cfdf5bc
--------------------------------------------------

R14 is ``HOME=/root make signoff THREADS=8 SIGNOFF_ARGS=--record RUN=R14``
on a clean clone of commit cfdf5bc, with an empty build folder, 80 minutes
in all. Release 2.0 was built at 6 threads beside the 8-thread rebuild of
releases 1.0 to 1.2 (57 minutes from synthesis to GDS), then signed off.

- ``PASS r10-hashes`` and ``PASS r11-hashes``: releases 1.0 and 1.1 rebuilt
  equal to R10, and release 1.2's ``eco.def`` equal to R11's full hash.
- Global route found no overflow before or after repair (FastRoute), and
  detailed routing ended with no violation. The last ECO resized 12 cells,
  and its incremental route reported ``eco route: 226 nets rerouted (list in
  eco_rerouted.txt), 12 cells resized, 111 moved, detailed route 4.9 min,
  violations 0``.
- The sign-off printed ``SIGNOFF FAIL coconut_dcu_compact (not signed off):
  28 passed; failed: clocks``, on one item in two modes::

      fail slew/func/typ_1p20V_25C: 189.37 ps (at most 150), subfield.matrix_y[53]$_DFF_P_/CLK; 2 of 3463 pins over

  Every other check passed, DRC, LVS, equivalence, antennas, IR drop and
  timing in both modes among them.
- Own checks: every one passed but ``check_floorplan`` (2 of 50 items:
  ``keepout``, a row 9.98 um from coefficient macro 0, and ``macro_pins``,
  a tie cell of that macro's BIST inputs 172.8 um from its pin) and
  ``check_clock_compact`` (3 of 12 targets).

The comparison, release 1.2 from R11 and release 2.0 from R14, sign-off
figures unless noted:

================================ ========================= =========================
figure                           release 1.2 (R11)         release 2.0 (R14)
================================ ========================= =========================
die                              1701.00 x 1134.00 um,     1627.29 x 1084.86 um,
                                 1,928,934 um2             1,765,382 um2
core                             1630.56 x 1065.96 um      1557.12 x 1016.82 um
utilization, specification       55.81%                    61.34%
cell area, placed                584,716 um2               603,772 um2
wire length                      1,995,516 um              2,214,075 um
overflow at global route         24, 25 after repair       0, 0 after repair
setup slack, slow corner         +0.243 ns                 +0.076 ns
hold slack, fast corner          +0.057 ns                 +0.037 ns
``clk`` pin, slow / fast         0.0235 / 0.0244 pF        0.0229 / 0.0239 pF
mean ``clk`` arrival, slow/fast  2.362 / 1.119 ns          1.985 / 0.905 ns
port-register spread, slow       0.338 ns                  0.4085 ns
clock network power              19.11 mW                  18.86 mW
total power, workload window     63.79 mW                  65.45 mW
spare cells                      none                      37 groups, 333 cells,
                                                           0.81% of the cell area
DRC                              23.5 min                  18.5 min
sign-off                         SIGNOFF PASS              SIGNOFF FAIL (clocks,
                                                           slew at typical)
================================ ========================= =========================

What failed, and its cause as far as it was read:

- The mean arrival and the port spread. R12's tree, without a tree for
  cfg_clk and without a buffer distance, reached 1.810 ns and 0.259 ns at
  sign-off (rehearsal on R12's final database, with its nets renamed). R14
  added both fixes of R12's rehearsal, and the buffer distance put
  repeaters into the long gated trees: the placement estimate after the
  balance rose from 1.808 to 1.888 ns on the same placement, and the
  latest port register, ``set_loader.shadow[2].row[33]``, sits in a tree
  0.41 ns after the mean. A third change was tried at the clock tree step
  alone, on R14's placement (experiment C1, outside the repository): the
  macro clock buffers behind a hub of their own on the spine, which frees
  room on the two hubs, and each tree later than the window moved from its
  branch to the hub. It gave 1.792 ns against 1.888 ns of placement
  estimate, with the trees within -0.110 to +0.211 ns of the mean against
  -0.098 to +0.299 ns. It has not been routed or signed off.
- Total power, 1.66 mW over release 1.2's: combinational power rose from
  17.73 to 19.25 mW and sequential from 15.92 to 16.31 mW, with 11% more
  wire and 3% more cell area on the smaller outline; clock power fell by
  0.25 mW. No power recovery has been tried.
- The clock slew at typical: the leaf buffer ``clock_split_5114822``, which
  the flow's split of leaves across a macro placed in the front channel at
  (644, 300) um, drives sinks above row 2 at (842, 474) um and a dummy load
  of the tree builder at (480, 667) um beyond coefficient macro 0, so its
  net goes round the stack. The split step of 1.x does not yet know the
  stack.
- The tie cell of coefficient macro 0's ``A_BIST_DIN[41]`` stands at
  (549, 748) um in the set loader's channel, 151 um above the macro's pin
  edge; how legalization took it there has not been traced.
- The keep-out miss came from the row cut: the macros stand where their
  pins meet the tracks, off the site grid. Commit f4e64be cuts the rows
  0.5 um wider; the floorplan step then gives 10.46 um or more from every
  macro, and no routed run has used it yet.

R15: the flow's own clock trees
-------------------------------

The third attempt at the clock targets started from R14's paths. The
latest tree, ``set_loader.shadow[2]``, had its gate in the front channel
at (440, 306) um and 62 of its 108 registers above coefficient macro 0;
its H-tree went round the stack twice, and its registers spread from
1.904 to 2.743 ns. The builder's H-trees held 1,111 ``sg13g2_buf_16``,
up to six between a gate and its registers, and they drew 16.5 mW of the
18.9 mW of clock power. Commit bef8f3c made three changes and kept the
trunk:

- The trees below the gates, the free buffers and cfg_clk are the flow's
  own (``flow/clock_subtrees.tcl``): leaves of at most eight sinks within
  80 um, levels of at most eight buffers, clustered by a distance that
  goes round the macros. On R14's placement they took 883 buffers, 709 of
  them ``sg13g2_buf_4``.
- Each clock gate moves to the register with the least route distance to
  the others before the trunk is planned (35 of 38 moved).
- The macro clock buffers hang on a hub of their own beside the spine, and
  the balance step first moves every tree later than the mean from its
  branch to the hub while the hub has room (8 trees).

Tried on R14's placement at the clock tree step, one change at a time
(experiments C2 to C7, outside the repository; placement estimates):

========================================================= ========= ================
experiment                                                mean      trees from mean
========================================================= ========= ================
R14's flow                                                1.888 ns  -0.098, +0.299
C2: own trees                                             1.790 ns  -0.117, +0.239
C3: C2 with the root driving the hubs, no spine           1.881 ns  -0.119, +0.240
C4: C2 with the gate moves and the 80 um leaf reach       1.861 ns  -0.107, +0.138
C5: C4 with the deep trees planned onto four hubs         2.002 ns  -0.106, +0.187
C6: C4 with the macro hub, trees past the window promoted 1.806 ns  -0.100, +0.092
C7: C6 promoting every tree past the mean (bef8f3c)       1.787 ns  -0.100, +0.112
========================================================= ========= ================

C3 and C5 were dropped: the root's 1.8 mm of wire to both hubs, and the
spine's and hubs' wires to four hubs, cost more than the buffers saved.
C7's port registers lay within 0.129 ns of the mean, and its worst
register clock-pin slew was 0.107 ns at the slow corner against 0.270 ns.

R15 is ``HOME=/root make signoff THREADS=8 SIGNOFF_ARGS=--record RUN=R15``
on a clean clone of bef8f3c, 80 minutes. The hashes of R10 and R11 passed,
global route had no overflow and detailed route no violation. The sign-off
printed ``SIGNOFF FAIL coconut_dcu_compact (not signed off): 27 passed;
failed: slack, clocks``. The clocks failure was only the pending row of
R14's slew, which no longer failed (worst clock-pin slew 72.5 ps at
typical). Every clock and power target of ``check_clock_compact`` passed:

======================================= ============ ============
figure (sign-off)                       R14          R15
======================================= ============ ============
mean ``clk`` arrival, slow              1.985 ns     1.773 ns
port-register spread, slow              0.4085 ns    0.221 ns
worst clock-pin slew, typical           189.4 ps     72.5 ps
clock network power                     18.86 mW     7.84 mW
total power, workload window            65.45 mW     54.33 mW
cell area                               603,772 um2  564,817 um2
setup slack, slow                       +0.076 ns    -0.066 ns
hold slack, fast                        +0.037 ns    +0.013 ns
======================================= ============ ============

``check_floorplan`` passed all 50 items, with 1,238 tie cells held at
the macro pins, and so did every other own check. Setup missed by
0.066 ns on one path::

    fail setup/func/slow_1p08V_125C: -0.065842 ns (at least 0), evaluator.nine.u_level1_c.level[4].row[0][56]$_DFF_P_/Q to evaluator.nine.c[16]$_DFF_P_/D; 1 of 7372 endpoints miss, by 0.06584 ns in all

Its launch clock came 0.17 ns after its capture clock, and its last
1.23 ns were five ``sg13g2_buf_2`` on one long wire into ``c[16]``. The
ECO stage had taken the path from -0.169 to -0.086 ns, but it upsizes only
stages over 0.25 ns, and most of those buffers took 0.20 to 0.28 ns.
Commit 724aac2 adds a second pass when the ECO is routed incrementally:
paths below 0.1 ns, stages over 0.15 ns, up to eight rounds. On R15's
routed database it resized 43 cells in place of 26, and after the
incremental route (301 nets, 14.2 min at 4 threads, no violation) the
flow's final timing read +0.054 ns of setup and +0.054 ns of hold, where
R15's own final database reads -0.066 ns, the sign-off's figure.

R16: make signoff from a clean checkout of 724aac2
--------------------------------------------------

R16 is ``HOME=/root make signoff THREADS=8 SIGNOFF_ARGS=--record RUN=R16``
on a clean clone of commit 724aac2, with an empty build folder, 81 minutes
in all. Up to the ECO it repeated R15 exactly, as a fixed thread count
should: the same clock tree summary (896 tree buffers, 8 trees promoted,
28 balance buffers, 1.778 ns of placement estimate) and the same routed
database. Then::

    eco: cells resized for setup: 43, swaps undone: 9
    resized setup WNS 0.173 ns  TNS 0.000 ns (func, slow)
    eco route: 301 nets rerouted (list in eco_rerouted.txt), 38 cells resized, 136 moved, detailed route 9.3 min, violations 0

- ``PASS r10-hashes`` and ``PASS r11-hashes``: releases 1.0 to 1.2 rebuilt
  as recorded.
- ``SIGNOFF PASS coconut_dcu_compact: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``, with ``signoff/pending`` empty. DRC
  took 1,331 s.
- Every own check passed, among them ``check_floorplan`` (50 items),
  ``check_spares`` (farthest cell 177.1 um from a group) and
  ``check_clock_compact`` (12 of 12 targets).

``signoff run signoff/coconut_dcu_compact.toml --release`` then ran on the
same build: ``SIGNOFF PASS coconut_dcu_compact: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, with ``record`` passing its 26 items,
in 9 minutes (DRC 540 s).

The comparison, release 1.2 from R11 and release 2.0 from R16, sign-off
figures unless noted:

================================ ========================= =========================
figure                           release 1.2 (R11)         release 2.0 (R16)
================================ ========================= =========================
die                              1701.00 x 1134.00 um,     1627.29 x 1084.86 um,
                                 1,928,934 um2             1,765,382 um2
core                             1630.56 x 1065.96 um      1557.12 x 1016.82 um
utilization, specification       55.81%                    61.34%
cell area                        584,716 um2               564,919 um2
wire length                      1,995,516 um              2,087,507 um
overflow at global route         24, 25 after repair       0, 0 after repair
setup slack, slow corner         +0.243 ns                 +0.054 ns
hold slack, fast corner          +0.057 ns                 +0.010 ns
``clk`` pin, slow / fast         0.0235 / 0.0244 pF        0.0263 / 0.0266 pF
mean ``clk`` arrival, slow/fast  2.362 / 1.119 ns          1.772 / 0.801 ns
port-register spread, slow       0.338 ns                  0.222 ns
worst clock-pin slew, typical    117.6 ps                  72.5 ps
clock network power              19.11 mW                  7.84 mW
total power, workload window     63.79 mW                  54.35 mW
spare cells                      none                      37 groups, 333 cells,
                                                           0.87% of the cell area
DRC                              23.5 min                  22.2 min
sign-off                         SIGNOFF PASS              SIGNOFF PASS
================================ ========================= =========================

What is thin or went unchecked:

- Hold at the fast corner is +0.010 ns, on ``scan_in[2]`` to
  ``set_loader.shadow[0].row[11]``, the first flop of a chain, whose clock
  arrives 0.14 ns after the mean at that corner. In R14 it was +0.037 ns on
  another chain's first flop.
- Setup is +0.054 ns, in the evaluator's first level into ``c[18]``; the
  worst stage of the evaluator is level1_second at 6.548 ns, within the
  25% rule (``doc/eval_stages_2.0.rst``).
- The ``clk`` pin presents 0.0263 pF in the views' Liberty, more than
  R14's 0.0229 pF, with the root buffer at the same place beside the pin
  and alone on the pin's net; the cause was not traced. It is still under
  0.030 pF.
- The own trees were judged by the sign-off's clock, slew and fanout
  checks only. Their skew inside one tree was not balanced beyond the
  clustering; the sign-off's clock skew over all registers is 0.499 ns.
- Holding 1,238 tie cells FIRM at the macro pins was checked by
  ``check_floorplan`` and the sign-off's placement and DRC checks, not by
  any measure of how far it pushed other cells.
