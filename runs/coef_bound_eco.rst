Coefficient-bound ECO: release 1.2
==================================

In releases 1.0 and 1.1 a coefficient access through the register port is
issued only in a cycle in which the set loader reads no row. While fields
of two shots follow each other at the full rate the loader reads in every
cycle, so the access, and ``reg_ack`` with it, waits for as long as the
stream lasts (Design review, R-5). Release 1.2 lets a waiting access take
the macros ahead of a load start or a restart. The change of function is
given in the specification (Fields and set loading, Release 1.2) and its
bound in the interface notes (Register port timing).

The RTL change is ``eco/coef_bound.patch`` on ``dcu_set_loader``, applied
to a copy of the frozen RTL. ``eco/coef_bound.tcl`` makes the same change
in release 1.1's final database. It finds the patch points by query from
the registers whose names the RTL gives: the OR3 of ``head_differs`` and
``write_hit``, the NAND4 after it that also takes ``load_owned`` (its
output is ``restart_n``), the NAND2 of ``restart_n`` and ``load_owned``,
and the NAND3 after that, whose output is the start condition before its
last term. That net feeds both the start and the row-read request, so one
gate there blocks both. The inverted synchronous reset is taken from the
buffer tree that reaches ``head_differs``, at the nearest net with room
under the fanout limit of 8, and so are the scan enable net and the clock
leaf of ``load_owned``. Every old cell is locked during the edit, each new
cell goes into the nearest run of fill cells that holds it, and global and
detailed routing run incrementally on the nets whose pins changed. The
database is written before the extraction, as in release 1.1.

Netlist difference
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - new cell
     - master
     - function
   * - ``set_loader.eco_access_wait``
     - ``sg13g2_nand2b_1``
     - ``eco_access_wait_n`` = !(``coef_req`` & !``access_busy``)
   * - ``set_loader.eco_start_block``
     - ``sg13g2_nand2b_1``
     - ``eco_start_blocked`` = ``_25080_`` | access wait, to the start and
       the row-read request in place of ``_25080_``
   * - ``set_loader.eco_restart_merge``
     - ``sg13g2_nor2b_1``
     - ``eco_restart_n`` = ``_25077_`` & !``restart_held``, to every load
       of ``_25077_`` (restart_n)
   * - ``set_loader.eco_restart_hold``
     - ``sg13g2_nor3_1``
     - next ``restart_held`` = reset & restart & access wait
   * - ``set_loader.restart_held$_SDFF_PN0_``
     - ``sg13g2_sdfrbpq_1``
     - the held restart, in scan chain 6 after ``load_owned``
   * - ``set_loader.restart_held$_SDFF_PN0__tie``
     - ``sg13g2_tiehi``
     - its ``RESET_B``

No cell was removed, resized or moved, and no old cell changed its
function, so the sign-off's ``frozen`` needs no ``except``. The loads that
moved:

.. code-block:: text

   coef_bound: loads moved from _25080_ to set_loader.eco_start_blocked: _30834_/A, _30862_/A
   coef_bound: loads moved from _25077_ to set_loader.eco_restart_n: _30825_/A, _30832_/A, _30940_/A
   coef_bound: loads moved from set_loader.load_owned to set_loader.restart_held: set_loader.load_set\[2\]$_SDFF_PN0_/SCD
   coef_bound: restart_held after set_loader.load_owned$_SDFF_PN0_ and before set_loader.load_set\[2\]$_SDFF_PN0_ in the chain, clock clknet_leaf_13_clk_regs, scan enable net13778
   coef_bound: inverted reset from net9644, tree root _17424_

The patch points were chosen with a scratch script, not kept in the
project, that compares the next-state functions of every register and
macro input of two netlists on 1,024 random patterns. Release 1.1's netlist
against a synthesis of release 1.2's RTL differed in 32 of them, all in the
set loader and in the issue unit (through ``set_ready``). With the six
cells added none differed. The sign-off's ``equiv`` (against that
synthesis) and ``rtl`` (against the patched RTL) prove the ECO's netlist.

T2: trial on R10's database
---------------------------

``make eco-1.2 THREADS=8`` ran on a copy of R10's build. It wrote a DEF
equal to that of a first scratch run of the same script. The cells went
into fill between 3.9 and 19.0 um from their neighbours, 11 fill cells were
taken out and 10 put back in the gaps (``ECO12_FILL_*``). Pin access took
3 min 59 s, track assignment 26 s and the four detailed routing passes 3 min
40 s (8, 2, 3 and 0 markers), with no antenna violation:

.. code-block:: text

   coef_bound: nets routed again (14): set_loader.eco_access_wait_n, coef_req, set_loader.access_busy, set_loader.eco_start_blocked, _25080_, set_loader.restart_held, _25077_, set_loader.eco_restart_n, net9644, set_loader.eco_restart_held_next, clknet_leaf_13_clk_regs, set_loader.eco_restart_held_tie, set_loader.load_owned, net13778
   coef_bound: antenna rounds: 0
   coef_bound: edit and route took 510 s
   coef_bound: scan chains: 8, lengths 469 470 470 469 470 470 471 133

The slowest paths through the new cells at the slow corner, and the
fastest at the fast corner, from ``eco/coef_bound_report.tcl`` on the
ECO's SPEF:

.. code-block:: text

   through set_loader.eco_access_wait/Y         slow max  slack   2.071 ns
   through set_loader.eco_access_wait/Y         fast min  slack   0.268 ns
   through set_loader.eco_start_block/Y         slow max  slack   0.492 ns
   through set_loader.eco_start_block/Y         fast min  slack   0.395 ns
   through set_loader.eco_restart_merge/Y       slow max  slack   0.492 ns
   through set_loader.eco_restart_merge/Y       fast min  slack   0.289 ns
   through set_loader.eco_restart_hold/Y        slow max  slack   2.560 ns
   through set_loader.eco_restart_hold/Y        fast min  slack   0.268 ns
   through set_loader.restart_held$_SDFF_PN0_/Q slow max  slack   1.800 ns
   through set_loader.restart_held$_SDFF_PN0_/Q fast min  slack   0.182 ns

The sign-off of ``signoff/coconut_dcu_bound.toml`` on T2's build, at 8
cores and without ``--record``, passed 30 checks and failed only
``record``, which had no row for the new configuration yet:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  rtl          6 of 6 items passed, 719 s
   PASS  lvs          13 of 13 items passed, 875 s
   PASS  drc          3 of 3 items passed, 2385 s
   SIGNOFF FAIL coconut_dcu_bound (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``frozen`` counted 6 cells added, none removed, resized or moved, and 15
nets rerouted, one more than the script destroyed: the router moved one
neighbour. Every own check passed on T2's release 1.2 (``make own-checks
RELEASE=1.2``), the scan-shift run among them with chain 6 at 471 flops.
The ECO ran once more after its comments were edited, and wrote the same
DEF.

Bench before the layout
-----------------------

Release 1.2's design file (``design-1.2.json``) runs the bench on the
patched RTL with ``COEF_BOUND``, which holds every coefficient access of
every run to 4 + floor(13 r) ``cfg_clk`` edges. Its run ``+test=fieldrate
+seed=3 +then=coef_stream`` drives coefficient reads and writes among
back-to-back two-shot fields with head-replacing marker pairs, and checks
the words of each field, the slot cost of the accesses and a full readback
(test plan). On release 1.1's RTL the same bench failed in 6 of its 12 runs,
the new run with a worst access of 34 ``cfg_clk`` edges. On release 1.2's
RTL every run passed, the worst access took 8 edges at 137 and 50 MHz, and the compute side's
acknowledge fell at ``clk`` edge 10 to 13 (from a probe copy of the bench:
469 accesses at 10, 16 at 11, 12 at 12, 9 at 13). Eight accesses in a
stretch of 240 two-shot fields cost 4 issue slots (20 with the mutant that
drops ``~access_busy`` from ``access_wait``). ``bench_shots_per_kcycle``
stayed 500 and the latency 13 cycles from shot input to ``dac_data``.

R11: run of record
------------------

``HOME=/root make signoff THREADS=8 SIGNOFF_ARGS=--record RUN=R11`` ran
from a clean clone of commit ab5e1fe with an empty build folder, and took
71 minutes (CI of the same commit ran beside it for its first 18). It
rebuilt releases 1.0 and 1.1 from the RTL and compared their hashes with
R10's:

.. code-block:: text

   7e30d08248f3200043d13bbd23ef98d043941d504fc7445e3e0cf8e290314cab  build/flow/m9/final.odb
   8d48335d1d0d0fc7c84f256596a6ae8e2a3011d030c5691cde1a293e23dfb49e  build/flow/m9/final.def
   5603c738703fb72f369718ee73178837136f0547af3cb737c7f6946e080a8f8b  build/eco/eco.def
   PASS r10-hashes: releases 1.0 and 1.1 rebuilt as in R10

The ECO then wrote a DEF equal to T2's (SHA-256 ``ec348bd9...``), with the
same cells, moved loads and 14 destroyed nets. On the unloaded machine pin
access took 1 min 5 s, track assignment 10 s and the four detailed routing
passes 1 min 15 s (8, 2, 3 and 0 markers):

.. code-block:: text

   coef_bound: antenna rounds: 0
   coef_bound: edit and route took 163 s
   coef_bound: scan chains: 8, lengths 469 470 470 469 470 470 471 133

The sign-off of ``signoff/coconut_dcu_bound.toml``, on 14 cores, passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 311 s
   PASS  rtl          6 of 6 items passed, 345 s
   PASS  lvs          13 of 13 items passed, 469 s
   PASS  drc          3 of 3 items passed, 1413 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coconut_dcu_bound: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its ``lock`` was not applicable: the clone stood outside the project's
workspace, where no copy of the locked limits lies beside it. The
``--release`` run below, from a clone of the same commit beside that copy,
compared it. Then every own check passed on release 1.2, and the ECO's
targets:

.. code-block:: text

   PASS check_floorplan: 45 items, die 1701.00 x 1134.00 um, utilization 55.81%, chains 469/470/470/469/470/470/471/133
   PASS check_macro_inputs: none with an asynchronous reset or set; 204 flops drive 1712 macro input bits, 2 clock gates with 13 flops in their enable cones
   PASS sim_four_state: 554 samples of shot_ready, dac_valid, reg_ack over 200 cycles after reset (4 cycles of each clock), none X or Z (8 shots taken, 1 register acknowledges); flop outputs delayed 0.1 ns
   PASS sim_scan_shift: 8 chains of 469 470 470 469 470 470 471 133 flops each return 96 bits intact after exactly their length in shifts
   PASS check_gds_topmetal2: 0 shapes on TopMetal2 (GDS layer 134, every datatype) in coconut_dcu
   PASS report_eval_stages: slowest level1_first 6.070 ns, fastest level3_first 5.223 ns, spread 0.847 ns against 1.825 ns (25% of 7.30 ns), slow corner, SPEF build/views/coconut_dcu_slow.spef
   PASS write_clone_list: 4 copies listed, 685 registers timed placed and routed
   views check: every item passed
   PASS check_coef_bound: clk pin 0.0235/0.0244 pF, arrival 2.362/1.119 ns, setup +0.243 ns, hold +0.057 ns
   make signoff: sign-off of release 1.2, own checks and ECO targets passed

R11 signed off release 1.2's configuration alone. Releases 1.0 and 1.1 were
rebuilt equal to R10's but not signed off again in R11; ``make signoff-1.1``
signs off both of their configurations (R10 did), and ``signoff run
signoff/coconut_dcu.toml`` or ``signoff/coconut_dcu_eco.toml`` each one on
its own.

In the bench of R11, the longest coefficient access of each run was 7 or 8
``cfg_clk`` edges at 137 and 50 MHz, and 14 in ``reset_cfg`` with ``clk`` at
16 ns, where the bound 4 + floor(13 r) is 14 and a table access's is 15
(518 coefficient accesses timed in that run, 362 of them with shots in
flight).

``signoff run signoff/coconut_dcu_bound.toml --release`` on R11's build,
from a second clone of commit ab5e1fe that lies beside the locked limits,
with the ``runs/signoff.csv`` that R11 had just written and its own
``--out``, compared the lock and the record and passed in about 14 minutes,
with DRC on the main rules alone (511 s), as a release of over 10,000 cells
runs it:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 511 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS coconut_dcu_bound: 31 passed; not applicable: rebuilt, levels, faults

Before and after
----------------

Release 1.1 from R10's sign-off of ``signoff/coconut_dcu_eco.toml``,
release 1.2 from R11's of ``signoff/coconut_dcu_bound.toml``:

=============================================== ============= =============
figure                                          1.1 (R10)     1.2 (R11)
=============================================== ============= =============
setup slack, slow corner (ns)                   +0.2432       +0.2429
hold slack, fast corner (ns)                    +0.0571       +0.0571
``clk`` pin capacitance, slow / fast (pF)       0.0235/0.0244 0.0235/0.0244
mean ``clk`` arrival, slow / fast (ns)          2.362/1.119   2.362/1.119
port registers from the mean arrival, slow (ns) 0.339         0.338
cells added / removed by the ECO                --            6 / 0
fill cells taken out / put back                 --            11 / 10
cells moved or resized by the ECO               --            0
nets rerouted (sign-off ``frozen``)             --            15
edit and incremental route (s)                  --            163
wire length (um)                                1,995,200     1,995,520
cell area, placed (um2)                         584,609       584,716
power in the workload window (mW)               63.8          63.8
=============================================== ============= =============

Failed or not checked
---------------------

- T2's sign-off failed only ``record``, as expected without ``--record``.
- The sign-off's ``frozen`` leaves fill out, so the 11 fill cells taken
  out and the 10 put back are not in its counts. No ``except`` was needed,
  since no old cell was removed, moved, resized or changed in function.
- The router moved one net beside the 14 whose wires the script
  destroyed. Its timing is in the sign-off's, but it was not looked at on
  its own.
- The paths through the new cells are the flow's, from OpenROAD on the
  ECO's SPEF; the sign-off judges them with every other path.
- On release 1.2's RTL the bench of commit d850932 let seed 3's
  ``reg_bank.cancelled`` stuck at 0 survive. Commit ab5e1fe added a cut
  table read to ``reset_cfg`` that catches it (test plan); R11 signed off
  that bench.
- ``scripts/check_coef_bound.py`` was seen to fail on bad inputs: on
  release 1.0's report and views given as 1.2's (five misses), with the
  setup slack 23 ps below release 1.1's, with a missing report, and with
  no ``coconut_dcu_eco`` rows in the record. ``make r10-hashes`` was seen to
  fail with one hash changed, with a line missing, with the hash file
  missing and with a database missing. ``scripts/sim_scan_shift.sh`` was
  seen to fail with a wrong length in release 1.2's chain report.
- The change of function has no proof of its own beyond the bench: the
  sign-off's ``equiv`` and ``rtl`` prove the layout against the patched
  RTL, and the bench, the sign-off's mutants and ``tb/run_patch_mutants.sh``
  judge the patched RTL against the specification.
