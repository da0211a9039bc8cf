Release 2.0 runs (R12, R13)
===========================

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
