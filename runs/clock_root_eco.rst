Clock-root ECO: release 1.1
===========================

In release 1.0 (run R9) the ``clk`` pin drives the seven cells at the root
of the clock tree over 2.4 mm of routed wire, the farthest 1.19 mm from
the pin in x plus y. The pin presents 0.471 pF (slow) and
0.399 pF (fast), and the constraints' ``sg13g2_buf_4`` at the pin adds
0.536 ns (slow) and 0.146 ns (fast) to the mean clock arrival. The clock
repair after the tree had left that net to the port.

``eco/clock_root.tcl`` changes release 1.0's final database and nothing
else. It reads a copy of ``final.odb`` with the SPEF of its own
extraction, finds the nearest run of fill cells that holds an
``sg13g2_buf_16``, takes those fill cells out, places ``clk_root_buffer``
there and moves the seven loads onto its output net ``clk_root``. Only the
wires of ``clk`` are destroyed, and global and detailed routing run
incrementally (``global_route -start_incremental`` before the edit,
``-end_incremental`` after it). The database is written before the
extraction, as the stages of the flow do (Runs, E1), and the views and the
sign-off then read ``build/eco/eco.odb``. The choice of the cell is derived
in the specification (Clocking and reset).

T1: trial on R9's database
--------------------------

The script ran on a copy of R9's ``final.odb`` (commit c784476 without its
last summary line) at 8 threads. It took the fill cells
``FILLER_2_2981`` to ``FILLER_2_3005`` out of row 2 and placed the buffer at
(1465.92, 41.58) um, 60.2 um from the pin. The router found 56 markers after
its first pass and none after the fourth, and left no antenna violation:

.. code-block:: text

   clock_root: nets routed again: clk, clk_root, antenna rounds: 0
   clock_root: edit and route took 356 s
   after setup WNS 0.243 ns  TNS 0.000 ns (func, slow)
   after hold  WNS 0.082 ns (func, fast)

Pin access took 2 min 17 s, track assignment 18 s and the four detailed
routing passes 2 min 15 s, against 20 minutes for R9's route of its ECO
from scratch. The views of T1's database and the sign-off of
``signoff/coconut_dcu_eco.toml`` on it passed every check but ``record``,
which had no row for the new configuration yet (``--record`` was not
given). ``frozen`` reported one cell added, none removed, resized or
moved, and four nets rerouted: the two clock nets and two neighbours that
the router moved.

R10: make signoff of both releases
----------------------------------

A clean clone of commit c784476 ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record RUN=R10`` from an empty build folder, with ``HOME``
set. The flow rebuilt release 1.0's ``final.odb`` and ``final.def`` equal
to R9's, byte for byte, and the ECO wrote a DEF equal to T1's. The ECO took
407 s for its edit and route. Both sign-offs then ran side by side, at 7
cores each:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 330 s
   PASS  clocks       16 of 16 items passed, 427 s
   PASS  lvs          13 of 13 items passed, 868 s
   PASS  drc          3 of 3 items passed, 2399 s
   SIGNOFF PASS coconut_dcu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS coconut_dcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on both releases, and the ECO's targets with them:

.. code-block:: text

   figure                                         1.0       1.1
   clk pin capacitance, slow (pF)               0.471     0.024
   clk pin capacitance, fast (pF)               0.399     0.024
   clk latency file, slow (ns)                  2.147     2.300
   clk latency file, fast (ns)                  1.050     1.098
   clk mean arrival, sign-off, slow (ns)        2.683     2.362
   clk mean arrival, sign-off, fast (ns)        1.196     1.119
   port skew, sign-off (ns)                     0.269     0.339
   clock-pin slew, sign-off (ps)              117.612   117.612
   setup slack, sign-off (ns)                   0.244     0.243
   hold slack, sign-off (ns)                    0.050     0.057
   PASS check_clock_root: clk pin 0.0235/0.0244 pF, slow arrival 2.362 ns against latency file 2.300 ns
   make signoff: sign-off of both releases and own checks passed

=============================================== ============= =============
figure                                          release 1.0   release 1.1
=============================================== ============= =============
``clk`` pin capacitance, slow / fast (pF)       0.471 / 0.399 0.0235 / 0.0244
mean ``clk`` arrival, latency file, slow / fast 2.147 / 1.050 2.300 / 1.098
mean ``clk`` arrival, sign-off, slow / fast     2.683 / 1.196 2.362 / 1.119
sign-off minus latency file, slow               +0.536        +0.062
port skew, ``clk`` / ``cfg_clk`` (ns)           0.269 / 0.017 0.339 / 0.017
setup, slow (ns)                                +0.244        +0.243
hold, fast (ns)                                 +0.050        +0.057
clock-pin slew at typical (ps)                  117.6         117.6
slew at the seven root loads, slow (ns)         0.73 to 0.96  0.10 to 0.54
cells added                                     --            1 (and 3 fill)
nets rerouted (sign-off ``frozen``)             --            4
route time (edit and route, 8 threads)          --            6 to 7 min
power in the workload window (mW)               63.7          63.8
=============================================== ============= =============

The sign-off's figure now lies 0.062 ns above the latency file, which is
the constraints' ``sg13g2_buf_4`` driving one buffer input. The port
registers spread further from the mean arrival, from 0.269 to 0.339 ns at
the slow corner. ``shot_queue.valid_in`` is clocked from near the pin,
whose subtree gained most from the sharper edge, so it now arrives 0.339 ns
before the mean in place of 0.269 ns. The bound is 0.5 ns.

``signoff run signoff/coconut_dcu_eco.toml --release`` on R10's build,
with the ``runs/signoff.csv`` that R10 had just written, printed
``SIGNOFF PASS coconut_dcu_eco: 31 passed; not applicable: rebuilt, levels,
faults`` (the record among them) in 14 min 18 s, with DRC on the main rules
alone (849 s), as a release of over 10,000 cells runs it.

Failed or not checked
---------------------

- Nothing failed in R10. T1's sign-off failed only ``record``, as expected
  without ``--record``.
- The sign-off's ``frozen`` check leaves fill out: it counted no cell
  removed, though the ECO took four fill cells out and added three smaller
  ones in the gap that the buffer left. No ``except`` was needed.
- The router moved two nets beside the new ones (four rerouted in all).
  Their timing is in the sign-off's, but they were not looked at one by one.
- The slews at the root loads are the flow's, from ``report_slews`` on the
  ECO's SPEF with the constraints' driver at the pin; the sign-off judges
  only the register clock pins and the Liberty limits.
- ``scripts/check_clock_root.py`` was seen to fail on two bad inputs: with
  release 1.0's views given as release 1.1's (three misses: both pin
  capacitances and the slow arrival against the latency file) and with the
  two sign-off reports swapped (three misses: both arrivals later than the
  other release's, and the slow arrival against the latency file).
