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
