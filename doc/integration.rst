Coconut-DCU integration notes
=============================

Coconut-DCU (``coconut_dcu``) is a flat hard macro on IHP SG13G2, handed to
the chip as release 1.2 or, on a smaller outline, as release 2.0 (Release
2.0) or release 2.1 (Release 2.1). Release 2.1 is release 2.0 with
``scan_out`` held low outside test mode. Shot records enter on the west
edge and corrected shots leave on the east edge. The register port and its
clock sit on the north edge, and the compute clock, the compute reset and
the test ports on the south edge. The block contains seven SRAM macros. It
routes signals on Metal1 to Metal5 and carries its supply pins on
TopMetal1, and TopMetal2 belongs to the chip.

Release 1.1 is release 1.0 with one clock buffer beside the ``clk`` pin,
added by an ECO on release 1.0's final database (Clocks). Release 1.2 adds
to release 1.1 a change of function in the set loader, so that a
coefficient access through the register port has an upper bound (Register
port), made as an ECO of six cells on release 1.1's database. Pins,
outline, supplies and every other cell are those of release 1.0. The
figures below are those of run R11 (Runs, coefficient-bound ECO), a ``make
signoff`` from a clean checkout of commit ab5e1fe that rebuilt releases
1.0 and 1.1 equal to run R10's and built and signed off release 1.2, unless
they name R10 (release 1.1) or R9 (release 1.0). The sign-off command
printed SIGNOFF PASS for release 1.2 in R11, every own check passed in the
same run, and the release run of its configuration passed too, so release
1.2 is signed off.

Release 2.0
-----------

Release 2.0 has release 1.2's function on a smaller outline, laid out anew
by the flow (specification, Release 2.0). Its ports, their edges, clocks,
budgets, resets, scan ports and SRAM settings are those of release 1.2, as
described in the sections below. What differs is given here, with the
figures of run R16 (``make signoff`` from a clean checkout of commit
724aac2), in which the sign-off printed SIGNOFF PASS, every own check
passed and the release run of its configuration passed too (Runs, release
2.0 runs). Release 2.0 is signed off.

Outline and pins of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF is 1627.29 x 1084.86 um, 1.5:1 and wide east to west, with its
origin at the south-west corner. The pins, read from R16's LEF:

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 6 6 30

   * - ports
     - edge
     - layer
     - pins
     - dir
     - position (um)
   * - ``shot_valid``, ``shot_marker``, ``shot_data``
     - west
     - Metal3
     - 82
     - in
     - y = 181.0 to 310.8
   * - ``shot_ready``
     - west
     - Metal3
     - 1
     - out
     - y = 245.3
   * - ``dac_valid``, ``dac_data``
     - east
     - Metal3
     - 109
     - out
     - y = 467.9 to 513.2
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - north
     - Metal2
     - 46
     - in
     - x = 1069.4 to 1558.6
   * - ``reg_ack``, ``reg_rdata``
     - north
     - Metal2
     - 33
     - out
     - x = 1074.7 to 1591.7
   * - ``cfg_clk``, ``cfg_rst_n``
     - north
     - Metal2
     - 2
     - in
     - x = 1586.9, 1582.6
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - south
     - Metal2
     - 4
     - in
     - x = 1456.8, 1572.5, 1575.4, 1457.3
   * - ``scan_in``
     - south
     - Metal2
     - 8
     - in
     - x = 1457.8 to 1461.1
   * - ``scan_out``
     - south
     - Metal2
     - 8
     - out
     - x = 1453.0 to 1456.3

Each signal pin is a 0.20 x 0.72 um rectangle as in 1.x. The LEF obstructs
Metal1 to Metal5 over the whole outline, and the supply pins are the
north-south TopMetal1 shapes of the grid: 23 for VDD and
22 for VSS, each joined where the chip's TopMetal2 straps cross it
(161 and 154 points at the pitch of Supplies and IR drop).

Clock insertion of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ======== ============== ============== ================
clock     corner   latency file   sign-off       release 1.2
                                                 (file, sign-off)
========= ======== ============== ============== ================
clk       slow     1.703          1.772          2.300, 2.362
clk       fast     0.778          0.801          1.098, 1.119
cfg_clk   slow     0.456          0.521          0.406, 0.533
cfg_clk   fast     0.197          0.220          0.188, 0.228
========= ======== ============== ============== ================

The chip's tree brings each clock to our pin earlier by the latency file's
figure, as for 1.x. The ``clk`` pin drives one ``sg13g2_buf_16`` beside it,
built by the flow's clock tree step, and presents 0.0263 pF at the slow
corner and 0.0266 pF at the fast corner. The port registers lie within
0.222 ns of the mean arrival of clk at the slow corner (sign-off, port
skew). The SRAM clocks arrive 0.44 to 0.99 ns before the registers'
mean at the slow corner (R16), as in 1.x.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block carries 37 groups of spare cells, 333 cells in
all: in each group a scan flop ``sg13g2_sdfrbpq_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_mux2_1`` and
``sg13g2_a21oi_1``, with two ``sg13g2_tielo`` that hold every input low.
Every output is open, and every placed cell lies within 177.1 um, in x
plus y, of a group. The spare flop's clock pin is on the clk tree and its
reset is held low, so it sits in reset; the flop is on no scan chain. An
ECO that uses a spare gate must first clear its ``dont_touch``. The list
below is generated by ``scripts/check_spares.tcl`` from R16's final
database (``make spare-check``).

.. include:: spare_cells.rst

Release 2.1
-----------

Release 2.1 is release 2.0 with every ``scan_out[k]`` held at 0 while
``test_mode`` is low, made by a metal-only ECO on R16's final database
(specification, Release 2.1). No cell is added, removed or moved. Its
function, ports, pins, outline, supplies, clocks, port budgets, resets,
scan chains and SRAM settings are release 2.0's, as given above and in the
sections below.

scan_out in both modes
~~~~~~~~~~~~~~~~~~~~~~

============== ============= ==================================================
mode           ``test_mode`` ``scan_out[k]`` in release 2.1
============== ============= ==================================================
``func``       low           0, whatever chain k holds, so from reset on
``scan_shift`` high          output of chain k, with the ``scan_shift`` budgets
                             of Port budgets, loads and drivers
============== ============= ==================================================

In releases up to 2.0 ``scan_out[k]`` follows the last flop of chain k in
functional mode as well, and is unknown after reset. In 2.1 each chain
passes a gate of spare cells in front of its port buffer, which adds no
flop, so the chains and their lengths are those of 2.0 (Scan).

Because ``scan_out`` is constant in functional mode, the functional budget
of 2.0 ns on it times nothing, and the functional timing models have no arc
to it. The chip therefore times each mode with its own model:

============== ================================== ====================================
mode           Liberty models                     latency files
============== ================================== ====================================
``func``       ``coconut_dcu_slow.lib``,          ``clock_latency_slow.txt``,
               ``coconut_dcu_fast.lib``           ``clock_latency_fast.txt``
``scan_shift`` ``coconut_dcu_shift_slow.lib``,    ``clock_latency_shift_slow.txt``,
               ``coconut_dcu_shift_fast.lib``     ``clock_latency_shift_fast.txt``
============== ================================== ====================================

The shift models are written under the scan-shift constraints and carry
the arcs from ``clk`` to ``scan_out[6:0]`` and from ``cfg_clk`` to
``scan_out[7]``. Their library names (``coconut_dcu_shift_slow``,
``coconut_dcu_shift_fast``) differ from those of the functional models, so
that a tool can read both. All of them are in ``build/views-2.1``, made by
``make views RELEASE=2.1`` (Hand-off views).

Layers changed since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 may differ from release 2.0's GDS only on Metal1 to Metal5
and Via1 to Via4. The sign-off's ``frozen`` check holds every other layer,
the cells and their places to R16's, and the ECO places neither antenna
diodes nor fill. Release 2.1 therefore needs new masks for those layers at
most, and takes every other mask from release 2.0. The layers that do
differ are listed in the mask-change list in Runs, generated by
``scripts/mask_changes.py`` from the GDS of both releases.

Spare cells of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 uses 15 spare cells, in groups 6, 8 and 20: the mux2, nand2,
inv, a21oi, nor2 and buf of groups 6 and 20, and the mux2, nand2 and inv of
group 8. Their ``dont_touch`` is cleared, and their inputs that set the
function (mux2 A0, a21oi B1, nor2 B) stay on their tie cells. Every other
spare is as in release 2.0, with its inputs tied, its outputs open and
``dont_touch`` held on the gates and tie cells. Groups 6 and 20 keep only
their flop for a later ECO, and group 8 its flop, nor2, buf and a21oi. The
list below, with a ``used_by`` column, is generated by
``scripts/check_spares.tcl`` from release 2.1's database (``make
spare-check-2.1``).

.. include:: spare_cells_2.1.rst

Outline and pins
----------------

The die is 1701.00 x 1134.00 um, 1.5:1 and wide east to west, with its
origin at the south-west corner. The outline is fixed (specification,
Floorplan).

Pins of run R10 (release 1.1, the same as release 1.0's and, in R11's LEF,
release 1.2's), read from the LEF:

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 6 6 30

   * - ports
     - edge
     - layer
     - pins
     - dir
     - position (um)
   * - ``shot_valid``, ``shot_marker``, ``shot_data``
     - west
     - Metal3
     - 82
     - in
     - y = 181.0 to 307.9
   * - ``shot_ready``
     - west
     - Metal3
     - 1
     - out
     - y = 247.8
   * - ``dac_valid``, ``dac_data``
     - east
     - Metal3
     - 109
     - out
     - y = 449.8 to 601.4
   * - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``
     - north
     - Metal2
     - 48
     - in
     - x = 1607.0 to 1645.4
   * - ``reg_ack``, ``reg_rdata``
     - north
     - Metal2
     - 33
     - out
     - x = 1607.5 to 1628.6
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - south
     - Metal2
     - 12
     - in
     - x = 1453.0 to 1525.9
   * - ``scan_out``
     - south
     - Metal2
     - 8
     - out
     - x = 1457.8 to 1461.1
   * - ``VDD``, ``VSS``
     - over the die
     - TopMetal1
     - 24, 23
     - inout
     - see Supplies and IR drop

Each signal pin is a 0.20 x 0.72 um rectangle reaching 0.72 um into the
die. The pin placer (``flow/pins.tcl``) may also use Metal4 on the north and
south edges. It used none in R9 and R10, but the layers and positions of a release
are those of the LEF handed over with it.

The LEF obstructs Metal1 to Metal5 over the whole outline. TopMetal1 holds
only the supply pins and carries no obstruction, so that the chip's tools
see those pins, and nothing of ours lies on TopMetal2.

Clocks
------

========= =========== ======== ============ ==================================
clock     port        func     scan_shift   clocks
========= =========== ======== ============ ==================================
clk       ``clk``     7.30 ns  40 ns        pipeline and all seven SRAMs
cfg_clk   ``cfg_clk`` 20 ns    40 ns        register-port front end only
========= =========== ======== ============ ==================================

The two clocks are asynchronous, and the chip need not relate their phases.
The register port's timing and reset rules hold for a ``clk`` period from
1/3 to 2 times the ``cfg_clk`` period (0.365 at the rated clocks). Below
1/3 the front end can load ``reg_rdata`` while a read repeated after an
``rst_n`` that cut its acknowledge reloads the compute side's read data;
above 2 the front end's request, low for the reset and about four
``cfg_clk`` cycles after ``cfg_rst_n``, can end before the compute side has
seen it fall (Coconut-DCU interface, Register port timing). ``cfg_clk`` may
stop while ``reg_req`` and ``reg_ack`` are both low. Inside
the block the constraints take 0.22 ns (clk) and 0.60 ns (cfg_clk) of setup
uncertainty, 0.05 ns of hold uncertainty and 5% OCV on cells and wires.

For the chip's tree each clock port is a sink whose insertion delay is the
mean clock arrival at our registers. ``make views`` writes that mean into
``clock_latency_slow.txt`` and ``clock_latency_fast.txt``, timed from a sharp
edge at the pin on the views' parasitics. The sign-off measures the same
mean with the constraints' ``sg13g2_buf_4`` driving the pin and on its
extraction, at maximum RC for the slow corner and minimum RC for the fast.
The figures of release 1.2 (run R11), with release 1.0's (run R9) for
comparison, in ns. Release 1.1's (run R10) are the same to the picosecond
but for the sign-off's slow mean arrival of clk, 2.362 ns there too before
rounding (2.3624 against 2.3623).

========= ======== ============== ============== ============== ==============
clock     corner   latency file   sign-off       Liberty min,   release 1.0:
                                                 max            file, sign-off
========= ======== ============== ============== ============== ==============
clk       slow     2.300          2.362          0.341, 3.081   2.147, 2.683
clk       fast     1.098          1.119          0.164, 1.600   1.050, 1.196
cfg_clk   slow     0.406          0.533          0.390, 0.422   0.406, 0.533
cfg_clk   fast     0.188          0.228          0.175, 0.203   0.188, 0.228
========= ======== ============== ============== ============== ==============

The chip's tree must bring each clock to our pin earlier, by the latency
file's figure at each corner, than to its own registers at the other end of
our links. The port budgets below then hold as written. Our port registers
lie within 0.338 ns (clk) and 0.017 ns (cfg_clk) of the mean at the slow
corner (R11 sign-off, port skew; 0.339 ns in R10). The Liberty models give the spread over
all clock pins as ``min_clock_tree_path`` and ``max_clock_tree_path``. For
clk the low end is the SRAMs, which take their clock early from buffers at
the root of the tree, so a tool that balances to ``max_clock_tree_path``
would aim 0.78 ns late at the slow corner (R10 and R11).

The ``clk`` pin drives one ``sg13g2_buf_16`` (``clk_root_buffer``), which
stands 60 um from the pin and drives the seven cells at the root of the
tree over 2.2 mm of wire: the root of the register tree, two other
``sg13g2_buf_16`` and four of the ``sg13g2_buf_8`` that clock the SRAMs.
The pin presents 0.0235 pF at the slow corner and 0.0244 pF at the fast
corner, and ``cfg_clk`` 0.056 pF and 0.050 pF (Liberty pin capacitance,
R10 and R11). In release 1.0 the pin drove those seven cells itself and presented
0.471 pF and 0.399 pF.

The latency file assumes a sharp edge at the pin. The views are timed on
the same scaled parasitics and cell Liberty as the sign-off, so the
sign-off's figure is larger only by the ``sg13g2_buf_4`` that it puts at
the pin. Its delay and slower edge on the buffer's input add 0.062 ns
(slow) and 0.021 ns (fast) to the mean arrival of clk, and 0.127 ns and
0.040 ns to that of cfg_clk. In release 1.0 they added 0.536 ns and
0.146 ns to clk. Release 1.1's latency file is 0.153 ns (slow) and
0.048 ns (fast) later than release 1.0's, by the new buffer, while the
sign-off's mean arrival is 0.321 ns and 0.077 ns earlier. The sign-off
timed the block with that driver at each input, so the chip should drive
``clk`` from a buffer at least as strong, placed near the pin.

Port budgets, loads and drivers
-------------------------------

Budgets count from the mean clock arrival at our registers, not from the
clock port. An input delay is the time taken outside before the pin, and an
output delay the time left outside after it. The minimum delays are zero.

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 14 14 14

   * - ports
     - dir
     - clock
     - func max (ns)
     - scan_shift max (ns)
     - load (fF)
   * - ``shot_valid``, ``shot_marker``, ``shot_data``
     - in
     - clk
     - 2.9
     - 2.9
     - --
   * - ``shot_ready``
     - out
     - clk
     - 2.9
     - 2.9
     - 10
   * - ``dac_valid``, ``dac_data``
     - out
     - clk
     - 3.65
     - 3.65
     - 60
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - cfg_clk
     - 9.0
     - 9.0
     - --
   * - ``reg_ack``, ``reg_rdata``
     - out
     - cfg_clk
     - 9.0
     - 9.0
     - 20
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - clk
     - 2.0
     - 10.0
     - 20 (``scan_out``)
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - cfg_clk
     - 2.0
     - 10.0
     - 20 (``scan_out``)
   * - ``rst_n``
     - in
     - clk
     - 7.30 to the synchronizer
     - 40
     - --
   * - ``cfg_rst_n``
     - in
     - cfg_clk
     - 20.0 to the synchronizer
     - 40
     - --

Every input, clocks included, is taken as driven by ``sg13g2_buf_4``. Each
output load is the next block's input pin (about 4 fF) and the wire to it at
about 0.17 fF/um, which is some 30 um to the shot generator, some 330 um to
the first repeater toward the DAC interfaces and some 90 um on the north and
south edges. The Liberty models give the output arcs as tables over the
load, but the setup and clock arcs as single values for a sharp edge at the
pin, so the chip should drive our inputs with sharp edges.

The reset pins have only a bound to their synchronizers and no hold check.
``test_mode`` and ``scan_en`` are constants in both modes (low in ``func``,
high in ``scan_shift``), so neither is timed, and the chip must change them
with the clocks stopped.

At the slow corner of run R11 the block uses 1.61 ns of the 4.18 ns from the
shot pins to their registers, 1.50 ns of 4.18 ns from the clock to
``shot_ready``, 2.24 ns of 3.43 ns from the clock to ``dac_*`` and 0.92 ns of
10.40 ns from the clock to ``reg_*`` (views check of release 1.2; release 1.1
used the same in R10). Release 1.0 used 1.61, 1.53, 2.27 and 0.92 ns.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``, and its
accesses reach the compute side through synchronizers (Coconut-DCU
interface, Register port timing, which gives every edge). From the edge
that first samples ``reg_req`` to the edge at which ``reg_ack`` rises, at
137 and 50 MHz with nine multipliers, in ``cfg_clk`` edges:

====================================== =========== =======================
access                                 release 1.2 releases 1.0 and 1.1
====================================== =========== =======================
identification, status, count,         5           5
unmapped address, reserved slot
coefficient read or write              7 to 8      7 with the set loader
                                                   idle, no bound while
                                                   two-shot fields follow
                                                   at the full rate
shaping or settling entry              8 to 9      8 to 9
====================================== =========== =======================

In release 1.2 software may therefore treat any access that has not been
acknowledged within 9 ``cfg_clk`` edges, at these clocks, as a fault of the
port. A coefficient or table access costs the shot stream at most one issue
slot. In releases 1.0 and 1.1 a coefficient access waits for a gap in the
set loader's reads, which back-to-back fields of two shots never leave.

Resets
------

Both resets are active low. Each asserts at once and is released through a
two-flop synchronizer in its own domain (specification, Clocking and reset).
The minimum lengths hold with the clock running (Coconut-DCU interface,
Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - reset
     - minimum low
     - clears alone
     - keeps running or keeps its content
   * - ``rst_n``
     - 4 ``clk`` cycles (29.2 ns)
     - ``shot_ready`` and ``dac_valid`` go low and ``dac_data`` to zero at
       once. The queue and pipeline drop their shots, the marker list
       returns to its reset entry (set 0), and the shot count, status and
       previous settling position clear.
     - The configuration side runs on. A register request made during the
       reset waits and is performed after the release. The tables and
       coefficient memories keep their content.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (80 ns)
     - The register-port front end clears and ``reg_ack`` goes low at once.
       A transfer that the reset cuts may or may not be performed, and it is
       not acknowledged.
     - The whole shot path runs on.

``shot_ready`` first rises at the fifth ``clk`` edge after ``rst_n`` rises.
After ``cfg_rst_n`` the front end takes a new request once its synchronizer
has released and the compute side's acknowledge of any earlier transfer has
fallen.

The resets need no order. Together they do what each does alone, and they
may be released in either order. After power-up both must be applied at
their minimum lengths with both clocks running. Neither reset touches the
tables or coefficient memories, which are undefined after power-up, so the
chip's software must write every entry in use before the first shot.

In scan test (``test_mode`` high) the synchronizers are bypassed and both
pins reset their flops directly, so the chip holds both high while shifting.

Scan
----

Eight chains are stitched by location after placement. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Chain 7 holds all ``cfg_clk`` flops, and
chains 0 to 6 divide the ``clk`` flops. Release 1.2's ECO put its new
register ``set_loader.restart_held`` into chain 6, after
``set_loader.load_owned``. The lengths:

============ ========= ================== ==================
chains       clock     release 1.2 (R11)  1.0 and 1.1 (R10)
============ ========= ================== ==================
0, 3         clk       469 each           469 each
1, 2, 4, 5   clk       470 each           470 each
6            clk       471                470
7            cfg_clk   133                133
============ ========= ================== ==================

Release 2.0 stitched chains of its own, and release 2.1 keeps them.
Chains 3 and 6 hold 471 flops, chains 0, 1, 2, 4 and 5 hold 470 and chain 7
holds 133 (R16 placement).

To shift, ``test_mode`` and ``scan_en`` are held high and both clocks run at
40 ns (25 MHz), with the ``scan_shift`` budgets above. ``scan_en`` holds
all clock gates open. A chain returns its input after as many shifts as it
has flops. The lengths change with each layout, so the test program must
take them from the release build: for release 1.2 from the ECO's chain
report (``build/eco-1.2/scan_chains.txt``), for 1.0 and 1.1 from the
placement summary (``build/flow/m9/place.summary.txt``, line ``scan
chains``), and for 2.0 and 2.1 from release 2.0's placement summary
(``build/flow/compact/place.summary.txt``, the same line). In functional
operation ``test_mode`` and ``scan_en`` are low and ``scan_in`` is ignored.
``scan_out`` then follows each chain's last flop up to release 2.0, and is
0 in release 2.1.

Supplies and IR drop
--------------------

The supply pins are the north-south TopMetal1 shapes of our grid, 24 for
``VDD`` and 23 for ``VSS`` (R11 LEF of release 1.2, the same as R10's):

- 22 ``VDD`` straps centred at x = 53.94 + 75.6 k um and 21 ``VSS`` straps
  centred at x = 91.74 + 75.6 k um, each 3.6 um wide and running from
  y = 13.02 to 1120.98 um.
- The west and east sides of the ring, 6 um wide, ``VSS`` outside
  (x = 14.04 to 20.04 and 1680.60 to 1686.60 um, y = 13.02 to 1120.98 um)
  and ``VDD`` inside (x = 23.04 to 29.04 and 1671.60 to 1677.60 um,
  y = 22.02 to 1111.98 um).

Each Metal1 rail joins each TopMetal1 strap of its net by a via stack.
East-west Metal5 straps join the TopMetal1 straps over the logic and cross
the SRAMs' Metal4 supply pins.

The IR figure assumes chip TopMetal2 straps running east-west over the
block, one ``VDD`` and one ``VSS`` in every 150 um, alternating, with
``VDD`` at y = 75 + 150 k um and ``VSS`` at y = 150 + 150 k um from our
south edge. Each strap joins through TopVia2 each TopMetal1 column of its
net that it crosses. The sign-off feeds the rails only at those crossings,
which ``scripts/feed_points.tcl`` writes into the ``[power]`` sources of the
sign-off configuration, in the part that every release shares. For the
layout of run R11 (the same as R10's):

==== ========================== ========================= ===========
net  our TopMetal1 columns      chip straps crossing      feed points
==== ========================== ========================= ===========
VDD  24 (22 straps, 2 ring)     7 (y = 75 to 975 um)      168
VSS  23 (21 straps, 2 ring)     7 (y = 150 to 1050 um)    161
==== ========================== ========================= ===========

A chip grid at this pitch or finer that crosses every column keeps within
the assumption. ``make feed-points`` rewrites the points from a database,
and ``make signoff`` fails (``feed-points-check``) when they no longer match
the final one. Where the chip's TopMetal2 lines are wider than 5 um and run
side by side for over 50 um, the kit's TM2.bR asks 5 um between them. We add
no TopMetal2 shape to that check (``scripts/check_gds_topmetal2.py``, passed
in R10 on releases 1.0 and 1.1 and in R11 on release 1.2).

The specification's static drop limit of 3% per rail (36 mV at the typical
1.20 V) covers the path from the bump to the cell, and the drops of chip and
block add. The sign-off measures the block from the feed points to every
cell and macro pin, with the activity of the bench's sustained workload, and
holds it to the whole 3%. What the block does not use is left to the chip's
bumps and TopMetal2 grid down to our pins:

===== ===================== ====================== ======================
rail  block, R11 sign-off   share of the 3%        left to the chip
===== ===================== ====================== ======================
VDD   1.24 mV               0.10%                  2.90% (34.8 mV)
VSS   1.41 mV               0.12%                  2.88% (34.6 mV)
===== ===================== ====================== ======================

Over the same workload the block draws 63.8 mW at the typical corner (R11
sign-off of release 1.2, power; 63.8 mW for release 1.1 in R10), about 53 mA at 1.20 V, of which the SRAMs
take 11.0 mW and the clock network 19.1 mW. The activity comes from a simulation without cell
delays, so glitch power is left out.

SRAM macros
-----------

=================================== ===== ================ =====================
macro                               count holds            write mask (``A_BM``)
=================================== ===== ================ =====================
``RM_IHPSG13_2P_256x32_c2_bm_bist`` 3     shot queue       all ones
``RM_IHPSG13_1P_256x64_c2_bm_bist`` 2     coefficient sets one 18-bit slot
``RM_IHPSG13_1P_256x32_c2_bm_bist`` 1     shaping tables   all ones
``RM_IHPSG13_1P_256x16_c2_bm_bist`` 1     settling table   all ones
=================================== ===== ================ =====================

Their pins are set in the wrappers (``rtl/dcu_sram_*.sv``) and none is
brought out:

- ``A_DLY``, and ``B_DLY`` on the two-port macros, are tied high by tie
  cells, as the kit's datasheets for these macros require.
- All BIST inputs, ``A_BIST_EN`` and ``B_BIST_EN`` included, are tied low,
  so the BIST port is unused.
- ``A_BM`` is a bit write mask. A coefficient write puts its value into
  every slot of the row and the mask selects one, and the other macros write
  whole words.
- The single-port macros read with ``A_REN`` low during a write, so a write
  keeps the last read data. The two-port macros write on port A and read on
  port B. They have no collision logic, and the queue never reads and writes
  one address at the same edge.
- ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``.

The kit models the SRAMs at the fast corner at -55 C only, so the fast views
combine cells at -40 C with SRAMs at -55 C.

Hand-off views
--------------

``make views RELEASE=R`` builds the views of release R from its final
database. ``RELEASE`` is 2.1 unless set.

======= =================== ================================
release views               database
======= =================== ================================
2.1     ``build/views-2.1`` ``build/eco-2.1/eco.odb``
2.0     ``build/views``     ``build/flow/compact/final.odb``
1.2     ``build/views-1.2`` ``build/eco-1.2/eco.odb``
1.1     ``build/views-1.1`` ``build/eco/eco.odb``
1.0     ``build/views-1.0`` ``build/flow/m9/final.odb``
======= =================== ================================

Each session is one run of ``flow/views.tcl`` on ``VIEWS_THREADS``
threads (4 unless set), and the first line of each file names the script
and the database. Release 2.1 has the two scan-shift models and their
latency files besides the files below (Release 2.1, scan_out in both
modes).

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - files
     - content
     - session
   * - ``coconut_dcu.lef``
     - abstract with signal pins, TopMetal1 supply pins and obstructions on
       Metal1 to Metal5
     - abstract
   * - ``coconut_dcu.v``, ``coconut_dcu_power.v``
     - gate netlist without and with supply pins, fill cells left out
     - abstract
   * - ``coconut_dcu_slow.lib``, ``coconut_dcu_slow.spef``,
       ``clock_latency_slow.txt``
     - timing model at 1.08 V and 125 C, parasitics, mean clock arrival
     - slow
   * - ``coconut_dcu_fast.lib``, ``coconut_dcu_fast.spef``,
       ``clock_latency_fast.txt``
     - timing model at 1.32 V and -40 C, parasitics, mean clock arrival
     - fast
   * - ``coconut_dcu_func.sdc``, ``coconut_dcu_scan_shift.sdc``
     - constraints of each mode, which read alone
     - func, scan_shift
   * - ``coconut_dcu_shift_slow.lib``, ``clock_latency_shift_slow.txt``
       (release 2.1)
     - timing model and mean clock arrival at the slow corner under the
       scan-shift constraints, timed on ``coconut_dcu_slow.spef``
     - shift_slow
   * - ``coconut_dcu_shift_fast.lib``, ``clock_latency_shift_fast.txt``
       (release 2.1)
     - the same at the fast corner, on ``coconut_dcu_fast.spef``
     - shift_fast

Each Liberty model is written in a session of its own with only its corner
loaded, because with both corners loaded ``write_timing_model`` gives the
fast model the slow corner's clock-to-output. The model is written without
the constraints' driving cell, which would otherwise add the buffer's delay
to each arc from a port, clock ports included, and with no source latency,
so its arcs count from the clock pin and contain the insertion delay. The
supply pins are ``pg_pin`` groups at the corner's voltage.

Each SDC is read with both corners' SPEF and written back by ``write_sdc``,
which turns the reference registers of the budgets into plain
``-reference_pin`` options. It sources nothing and reads alone on the
netlist.

The Liberty models and latency files reduce the block to its port arcs, so
the chip sees no path inside it. Their parasitics come from the kit's
extraction rules, which hold one nominal RC model; as in the sign-off, the
slow corner's SPEF scales its capacitance by 1.12 and the fast corner's by
0.88 (the ``*C_UNIT`` line), and the wires' resistance is nominal in
both. The standard cells are timed with the Liberty that the sign-off reads,
that of the flow's platform for this kit.

``make views-check`` (``scripts/check_views.tcl``, results in
``build/checks/views-R/`` for the release R given by ``RELEASE``) reads the
views back as the chip will. It checks
that all files are present, that the netlist links on the kit's Liberty and
the supply netlist has the same ports plus ``VDD`` and ``VSS``, and that
each SDC reads alone on the netlist with both clocks. It links each Liberty
model with the LEF in a one-instance wrapper, compares their ports with the
netlist's, and checks the pins' edges and layers, supply pins on TopMetal1
only and nothing on TopMetal2. At each corner the latency file must lie
within 5 ps of the routed mean, and each port arc of the model within
10 ps of routed timing and within its budget. ``make signoff`` runs it too.
For release 2.1 ``make views-check`` sets ``SHIFT_VIEWS=1``, and the
scan-shift models and latency files are checked in the same way under the
scan-shift constraints, each with a library name of its own. Their arcs to
``scan_out`` must lie within the shift budget, counted from the mean clock
arrival: 40 - 10 - 0.22 = 29.78 ns from ``clk`` to ``scan_out[6:0]`` and
40 - 10 - 0.6 = 29.40 ns from ``cfg_clk`` to ``scan_out[7]``.

On the views that R11 built from release 1.2's database all 47 items
passed, as did the 47 on each of release 1.1's and 1.0's views in R10.
At both corners the latency files match the routed mean, the port arcs of
the models lie within 3 ps of routed timing, and every port group is within
its budget.

``make eco-2.1`` writes release 2.1's ``build/eco-2.1/eco.gds``, ``make
eco-1.2`` release 1.2's ``build/eco-1.2/eco.gds``, ``make eco`` release
1.1's ``build/eco/eco.gds`` and ``make gds`` release 1.0's
``build/flow/m9/final.gds``, each from its routed DEF with the kit's cell
layouts and the SRAM layouts merged (``flow/stream.py``). The
sign-off's DRC and LVS run on those files.

Release
-------

Release 2.1 is commit dd2665d, built and signed off by run R17 (Runs,
scan-output gate ECO), from release 2.0's database of run R16, which R17
rebuilt byte for byte. It consists of these files. The repository commits
only ``runs/signoff.csv`` and the generated lists, and ``make signoff``
builds them all from a clean checkout. Release 2.0 (commit 724aac2, run
R16), 1.2 (commit ab5e1fe, run R11), 1.1 (commit c784476, run R10) and 1.0
(commit 981b8be, run R9) stay buildable, and R17 rebuilt their databases
byte for byte. ``make signoff-2.0``, ``make signoff-1.2`` and ``make
signoff-1.1`` sign them off again, and ``make views RELEASE=2.0`` (or 1.2,
1.1, 1.0) gives their views.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - files
     - command
   * - ``build/eco-2.1/eco.gds``
     - ``make eco-2.1``
   * - ``build/views-2.1/coconut_dcu.lef``
     - ``make views``
   * - ``build/views-2.1/coconut_dcu_slow.lib``, ``coconut_dcu_fast.lib``
       (functional mode)
     - ``make views``
   * - ``build/views-2.1/coconut_dcu_shift_slow.lib``,
       ``coconut_dcu_shift_fast.lib`` (scan shift)
     - ``make views``
   * - ``build/views-2.1/clock_latency_slow.txt``, ``clock_latency_fast.txt``,
       ``clock_latency_shift_slow.txt``, ``clock_latency_shift_fast.txt``
     - ``make views``
   * - ``build/views-2.1/coconut_dcu.v``, ``coconut_dcu_power.v``
     - ``make views``
   * - ``build/views-2.1/coconut_dcu_slow.spef``, ``coconut_dcu_fast.spef``
     - ``make views``
   * - ``build/views-2.1/coconut_dcu_func.sdc``, ``coconut_dcu_scan_shift.sdc``
     - ``make views``
   * - ``build/flow/compact/place.log`` (chain lengths, line ``scan chains``)
     - ``make place-2.0``
   * - views check, printed, with its session logs in ``build/checks/views-2.1/``
     - ``make views-check``
   * - ``build/signoff/coconut_dcu_scan_gate/report.json``, ``runs/signoff.csv``
     - ``make signoff SIGNOFF_ARGS=--record``

Known weaknesses
----------------

- The flow's own ECO stage, frozen with release 1.0, resizes cells only,
  and after repair and after that stage the design is routed again in
  detail from scratch. Release 1.1's clock-root ECO routes only its two
  nets, incrementally (Runs, clock-root ECO).
- Every scan chain ends on a flop without reset, so up to release 2.0
  ``scan_out`` is unknown after reset in functional mode. Release 2.1 holds
  ``scan_out`` low while ``test_mode`` is low, and its chain ends are
  unchanged.
- The root net ``clk_root`` gives its far loads a 0.54 ns edge at the slow
  corner, since one buffer drives its 2.2 mm of wire. The loads are buffers
  that restore the edge, and the clock pins of the registers see at most
  117.6 ps at typical, as in release 1.0.
- The timing models and latency files scale only the wires' capacitance
  for each corner, as the sign-off does, and take their resistance at
  nominal (see Hand-off views).
- In releases 1.0 and 1.1 a coefficient access has no upper bound while
  fields of two shots follow each other at the full rate (Register port).
  Release 1.2 bounds it.
- Release 1.2's scan chain 6 is one flop longer than in releases 1.0 and
  1.1, so a test program written for one release does not shift the other.
