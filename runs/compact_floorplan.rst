Release 2.0 floorplan trials (F1 to F6)
=======================================

Release 2.0 must fit release 1.2's function into 1627.29 x 1084.86 um,
where the two coefficient macros no longer fit side by side on the north
edge. We took five macro plans through global placement, the clock tree,
repair and global route at the target outline, with the flow of 1.x
otherwise unchanged (CUGR global route, 1.x clock tree, no spares), each on
the synthesis of the patched RTL:

    make route BUILD_DIR=build/trial/NAME RTL_FILES="build/rtl-1.2/..." DIE_HEIGHT=1084.86 \
      MACRO_PLAN=flow/macro_plan_2.0.tcl MACRO_PLAN_VARIANT=VARIANT THREADS=4

F4 also set ``PLAN_CHANNEL_UM=130 PLAN_COEFFICIENT_CHANNEL_UM=200``, and
F5 ran at 8 threads. Density is the standard-cell area over the rows
outside macros and halos. Slack is at the slow corner, ``func`` mode, on
the flow's estimates.

.. image:: ../doc/images/compact_trials.png

Placed trials, north up: F1 fold, F2 north, F3 stagger (top row), F4 fold
with the taller channel, F5 stack (bottom row).

.. list-table::
   :header-rows: 1

   * - trial
     - plan
     - density placed / after repair
     - WNS / TNS placed (ns)
     - overflow (CUGR)
     - WNS / TNS at global route, before / after repair (ns)
   * - F1
     - fold: 1.x rows 1 and 2, coefficient macros stacked at the
       north-west facing each other across a 120 um channel
     - 54.9% / 63.1%
     - -0.563 / -2.33
     - 1,579, 1,739 after repair
     - -3.00 / -86.0, -0.90 / -13.0
   * - F2
     - north: queue macro 2 alone in row 2, tables beside coefficient
       macro 1 on the north edge, coefficient macro 0 under it
     - 54.1% / 61.1%
     - +0.119 / 0
     - 1,466
     - -4.66 / -289.9, repair stopped (GRT-0265)
   * - F3
     - stagger: coefficient macro 0 against the east edge below macro 1
     - 55.0% / 64.6%
     - -0.104 / -0.41
     - 1,171, 1,635 after repair
     - -2.50 / -77.7, -1.70 / -28.8
   * - F4
     - fold, front channel 130 um, coefficient channel 200 um
     - 54.7% / 64.1%
     - -0.053 / -0.05
     - 1,509, 2,583 after repair
     - -3.38 / -91.9, -2.62 / -53.7
   * - F5
     - stack: coefficient macro 0 directly on queue macro 2
     - 54.8% / 62.5%
     - -0.788 / -8.08
     - 651
     - -2.42 / -197.7, repair stopped (GRT-0228)
   * - F6
     - stack, with registers moved to their side of row 2 after the first
       placement pass
     - --
     - -1.548 / -17.70
     - 2,867
     - repair at placement -1.67 / -34.7, stopped

Release 1.2 had 24 overflows at the same stage (R11), at 52.5% after
repair.

Cause
-----

Two things went wrong together. First, CUGR reported overflows by the
thousand where FastRoute, on the same databases, found almost none: 59 in
F1, 161 in F3, 1 in F4 and 0 in F5 (FastRoute's congestion report,
``global_route -congestion_report_file``). CUGR's detours were real,
though: in F4 its worst setup path held one ``sg13g2_nand2b_2`` stage of
2.88 ns, on a net that went round a macro.

Second, every plan but F5 has a coefficient macro inside the core with
connected logic on both of its sides. Sorting the global-route guides by
their excess over the net's half perimeter gave, in F4, nets of some
0.4 mm span with 3 to 5 mm of guides, all between the set loader channel
and the middle band below coefficient macro 0; in F2 FastRoute's overflows
lay in a band over coefficient macro 0, and in F1 and F3 at the mouth and
neck of the set loader's channel. A taller channel (F4) did not help, since
the placer still put the evaluator's and subfield unit's copies on both
sides.

F5 stacks coefficient macro 0 on queue macro 2 with no rows between them,
so the pair has the front channel below and the set loader above and no
logic inside. Its remaining detours ran from the front channel to the rows
above the stack, and F6 tried to remove them by moving the registers of
the upper units that had landed in the front channel to the same depth
above the row. That was worse in every figure, since it cut their cones in
two, and the code was taken out again. An earlier attempt at the same, with
placement regions that split every cell between the two sides by a vote of
its neighbours, gave -6.5 ns at placement for the same reason and was
dropped before global route.

Fix and choice
--------------

We chose F5's plan, with FastRoute for global route in release 2.0. On
F5's repaired database FastRoute found no overflow and -0.91 / -14.0 ns
before repair, against CUGR's -2.42 / -197.7 ns. The full flow on this plan,
with spares, the planned clock trunk and hard passages (run R12), reached
global route with no overflow before or after repair, -0.70 / -18.4 ns
before repair and -0.16 / -0.42 ns and +0.015 ns of hold after it, at 62.1%
density.

We did not try a smaller outline. The next smaller die, 286 rows, saves
0.7% of area, while R12 already fills 62.1% of its rows after repair
against 52.5% in 1.x, and its worst paths at global route, in the
evaluator's first level, miss by 0.16 ns before the routed repair.
