Coconut-DCU specification
=========================

Coconut-DCU is the deflection distortion correction unit of the mask writer's
control ASIC. Shot records arrive from the shot generator on the west edge,
wait in a 256-deep queue and pass through a pipeline of fixed latency. The
main-field position gets a cubic 2D polynomial correction per axis, the
subfield offset goes through a gain-and-rotation matrix, width and height go
through interpolated calibration tables, and a settling count is looked up
from the main-field step. The corrected shot leaves on the east edge, one
shot every two compute cycles (68.5 M shots/s at 137 MHz).

The block is one flat hard macro, ``coconut_dcu``, on IHP SG13G2. It contains
about 24,000 standard cells and seven SRAM macros. What is seen at the ports
and registers, and the performance, are specified in the interface notes.

Clocks and parameters
---------------------

==================== ========== ==========================================
item                 value      note
==================== ========== ==========================================
``clk``              7.30 ns    compute clock, pipeline and all macros
``cfg_clk``          20 ns      register-port front end only, asynchronous
scan shift           40 ns      both clocks, mode ``scan_shift``
``EVAL_MULTIPLIERS`` 9 or 6     9 gives one shot every 2 cycles, 6 every 3
==================== ========== ==========================================

The multiplier count was decided from the first synthesis at both values
(``make cell-counts``), which counted the standard cells without buffers.

==================== =========== ======================================
``EVAL_MULTIPLIERS`` cells       shots per kcycle
==================== =========== ======================================
9                    24,198      500
6                    19,212      333
==================== =========== ======================================

We keep nine. It is the nearer of the two to the planned 31,000 cells, and it
gives the full shot rate. The synthesis behind the floorplan run quoted under
Floorplan counted 24,201 cells at nine.

Number formats
--------------

Every field is two's complement (``s``) or unsigned (``u``) with the width
given. A position field is an integer count of its own least significant
bit (LSB).

Shot record (``shot_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ======== ======= ==============================================
bits      field    format  meaning
========= ======== ======= ==============================================
[79:62]   main X   s18     main-field position X, read as u = X / 2^17
[61:44]   main Y   s18     main-field position Y, read as v = Y / 2^17
[43:32]   sub X    s12     subfield offset X
[31:20]   sub Y    s12     subfield offset Y
[19:10]   width    u10     beam width
[9:0]     height   u10     beam height
========= ======== ======= ==============================================

A record offered with ``shot_marker`` high is a field marker. Its bits [5:0]
give the coefficient set of the next field, and its other bits are ignored.

Result (``dac_data``)
~~~~~~~~~~~~~~~~~~~~~

========= ======== ======= ==============================================
bits      field    format  meaning
========= ======== ======= ==============================================
[107:88]  main X   s20     corrected main-field X, LSB = 1/4 input LSB
[87:68]   main Y   s20     corrected main-field Y, LSB = 1/4 input LSB
[67:54]   sub X    s14     corrected subfield X, LSB = 1/4 input LSB
[53:40]   sub Y    s14     corrected subfield Y, LSB = 1/4 input LSB
[39:28]   width    u12     corrected width
[27:16]   height   u12     corrected height
[15:0]    settle   u16     settling count
========= ======== ======= ==============================================

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every truncation rounds to nearest with ties toward plus infinity. Dropping
k fraction bits of a two's complement value t is therefore

    rnd_k(t) = floor((t + 2^(k-1)) / 2^k)

which in hardware is one constant row of 2^(k-1) in the adder tree and an
arithmetic shift. Every DAC code saturates to the range of its field
(sat_s20, sat_s14, sat_u12). Intermediate results are sized so that they
never overflow and never saturate.

Main-field correction
---------------------

The polynomial per axis is evaluated in Horner form:

    P(u, v) = p0(v) + u (p1(v) + u (p2(v) + u c30))

Coefficients ``cIJ`` multiply u^I v^J. They are signed 18-bit integers whose
LSB is 1/16 of an input position LSB (1/4 of a DAC LSB). X and Y use the
integer positions directly, so a product Y * c carries 17 extra fraction
bits. With X and Y the record's main-field position and ``c..`` the
coefficients of one axis:

================ ================================================ ======
level            result                                           format
================ ================================================ ======
1                a  = rnd_17(c02 * 2^17 + Y * c03)                s19
1                b  = rnd_17(c11 * 2^17 + Y * c12)                s19
1                c  = rnd_17(c20 * 2^17 + Y * c21 + X * c30)      s20
2                a2 = rnd_17(c01 * 2^17 + Y * a)                  s20
2                b2 = rnd_17(c10 * 2^17 + Y * b + X * c)          s21
3                p  = rnd_19(c00 * 2^17 + Y * a2 + X * b2)        s20
3                out = sat_s20(4 * P + p)                         s20
================ ================================================ ======

P in the last row is the commanded position of the axis (X for the X axis,
Y for the Y axis). Since rounding half up commutes with adding an integer,
the position enters level 3's adder tree as one more row (P * 2^21) and the
saturation follows level 3's carry-propagate adder. The sum 4 * P + p needs
21 bits, and sat_s20 is applied to those 21 bits. The formats of a to b2
hold the largest magnitude that their inputs can give (for example
abs(b2) < 2^17 (1 + 2 + 3)), so the levels need no saturation of their own.

Subfield correction
-------------------

The gains gxx, gxy, gyx, gyy are s18 with 16 fraction bits (1.0 = 65536).
The offsets ox, oy are s18 in DAC LSB. With sX and sY the subfield fields:

    sub_x = sat_s14(rnd_14(gxx * sX + gxy * sY + ox * 2^14))
    sub_y = sat_s14(rnd_14(gyx * sX + gyy * sY + oy * 2^14))

Shaping correction
------------------

The shaping table has 256 words of 32 bits: entries 0 to 127 for width,
128 to 255 for height. A word holds ``base`` in bits [15:0] (u16, LSB = 1/16
of an output LSB) and ``slope`` in bits [31:16] (s16, change per segment in
the same unit). For a 10-bit width W, segment s = W[9:3] and fraction
f = W[2:0]:

    width = sat_u12(rnd_7(base[s] * 8 + slope[s] * f))

Height uses entry 128 + H[9:3] in the same way. How an output LSB relates to
the DAC is set by the calibration that writes the table.

Settling count
--------------

The step is the larger of the absolute X and Y differences between the
commanded main-field position of this shot and of the previous shot
(u18). Only shots update the previous position, markers do not, and it is
(0, 0) after a reset of ``clk``. The step is binned on a logarithmic scale
into 256 bins:

- step < 64: bin = step;
- otherwise, with e the position of the leading one (6 to 17):
  bin = 64 + 16 (e - 6) + step[e-1:e-4].

The settling count is the 16-bit word of the settling table at that bin.

Coefficient sets
----------------

A set holds 26 coefficients in four rows of 128 bits. Slot k of a row
occupies bits [18k+17:18k], k = 0 to 6, and bits 126 and 127 are zero.
Bits [63:0] of a row are in coefficient macro 0 and bits [127:64] in macro
1, at macro address 4 * set + row.

===== ======= ======= ======= ======= ======= ======= ======= =============
row   slot 0  slot 1  slot 2  slot 3  slot 4  slot 5  slot 6  consumer
===== ======= ======= ======= ======= ======= ======= ======= =============
0     c02 X   c03 X   c11 X   c12 X   c20 X   c21 X   c30 X   level 1, X
1     c02 Y   c03 Y   c11 Y   c12 Y   c20 Y   c21 Y   c30 Y   level 1, Y
2     gxx     gxy     gyx     gyy     ox      oy      unused  subfield
3     c01 X   c10 X   c00 X   c01 Y   c10 Y   c00 Y   unused  levels 2, 3
===== ======= ======= ======= ======= ======= ======= ======= =============

Pipeline
--------

Latency is counted from the clock edge at which the queue macro samples the
read address (edge 0) to the edge that loads ``dac_data``. Cycle n is the
interval after edge n. The issue unit decides in cycle -2 to read and
registers the read enable at edge -1. It reads one shot every two cycles
with nine multipliers and every three with six.

With nine multipliers the evaluator handles X and Y on alternate cycles
(Y one edge behind X). Each level is two pipeline stages, cut four 3:2
levels into its compression tree; level 3, whose second stage also holds the
saturation, is cut after five.

===== ======================================== ==============================
edge  evaluator with nine multipliers           other units
===== ======================================== ==============================
1     queue data in capture flops at the pins
2     transport stage, u and v Booth-recoded   settling step, width address
3, 4  level 1 (X result at 4, Y at 5)          width entry read at 3, height
                                               at 4, log bin at 3, subfield
                                               first stage X at 4, Y at 5
5, 6  level 2 (X result at 6, Y at 7)          subfield X at 5, Y at 6,
                                               settling read at 4, count at 6
7, 8  level 3 with position and saturation     width at 7, height at 8
      (X result at 8, Y at 9)
10    ``dac_data`` registered at the east edge
===== ======================================== ==============================

With six multipliers both axes are computed at once, each on two units. Unit
A forms one product and unit B two. A product's operands are applied in one
cycle and its result is registered two edges later.

====== ========================== ========================== ==============
cycle  unit A (one product)       unit B (two products)      result edge
====== ========================== ========================== ==============
2      a = c02 + v c03                                       4
3      b = c11 + v c12            c = c20 + v c21 + u c30    5
4      a2 = c01 + v a                                        6
5                                 b2 = c10 + v b + u c       7
7                                 p = c00 + v a2 + u b2, P   9
====== ========================== ========================== ==============

Unit A is busy in cycles 2 to 4 and unit B in cycles 3, 5 and 7, so two
shots collide when their reads are 1, 2 or 4 cycles apart. Issue therefore
keeps reads exactly three cycles apart or at least five, never four. Both
axis results load at edge 9 and ``dac_data`` at edge 10.

The latency is 10 cycles at both multiplier counts, four inside the cap of
14. Each unit's result register holds its value for one shot period, and
``dcu_output`` aligns the results to the ``dac_data`` edge with delay
registers. The result edges are constants of ``dcu_pkg``.

Fields and set loading
----------------------

A marker starts a new field. It takes no queue entry. The marker list holds
four entries, each the queue address at which the next shot will be written
(9 bits, with the wrap bit, so a full queue cannot alias) and the set
number. After a reset of ``clk`` the list holds one entry, set 0 at address
0, so the first shot after reset starts a field with set 0. A marker whose
address equals that of the list's tail had no shot since the tail was
written, and it replaces the tail's set. Only the last of consecutive
markers therefore takes effect. A trailing marker waits in the list for the
next shot. Issue finds the first shot of a field by comparing the address
of the list head with the read address, and it takes the head off the list
when it reads that shot (a tagged read).

The set loader reads the four rows of the head's set into four shadow rows.
Each shadow row carries the set number that it was loaded from, and every
copy asserts that number against the number carried by the shot. After a
tagged read at edge T the new head is visible in cycle T, and the loader
starts on it in that cycle. It reads rows 0 to 3 at edges T+2 to T+5 from
both coefficient macros at once and writes the shadow rows at edges T+4 to
T+7. The loader starts again from row 0 when the head's set is replaced
(``list_head_replaced``), when ``list_head_set`` changes for any reason, and
when a register write goes to the head's set.

Each consumer copies its own coefficients from the shadow when the first
shot of the new field reaches it. The copies are registered at these edges
of that shot:

============ ==================== ================ ==================
shadow row   consumer             nine multipliers six multipliers
============ ==================== ================ ==================
0            level 1, X           2                2
1            level 1, Y           3                2
2            subfield             X 3, Y 4         X 3, Y 4
3 (c01, c10) level 2              X 4, Y 5         4
3 (c00)      level 3              X 6, Y 7         5
============ ==================== ================ ==================

Every coefficient, constant terms included, enters its level's first stage,
so the last shot of the old field keeps its own set in every stage (Design
review, DR-8). A load started in cycle T writes each shadow row no earlier
than the last copy of that row for the shot read at T (row 0 at T+4 after
its copy at T+2, row 3 at T+7 with its last copy at T+7). The copy at edge
T+7 still takes the old row, because it samples the value held before the
edge.

``set_ready`` is high in cycle c when a tagged read may take place at edge
c+2. It rises two cycles after the load starts, while the read of row 1 is
being driven, and it is low in a cycle in which the load restarts. A field
of two or more shots whose marker is in the list by then never waits for
its set. A field of one shot makes the next
tagged read wait, and the interface notes give the cost.

Register access to the coefficient macros shares their port with the
loader. The access reaches the macro two edges after it is issued, and its
completion is signalled four cycles after issue. In releases 1.0 and 1.1 an
access is issued only in a cycle in which the loader issues no read, so the
loader never waits. With nine multipliers and fields of two shots back to
back the loader reads in every cycle, so an access then waits for a field of
three or more shots, and for as long as such a stream lasts.

In release 1.2 a waiting access (``coef_req`` high with no access in
flight) takes the port ahead of a load start or a restart, but never
between two row reads of a load. The reads of a load stay on consecutive
cycles, because ``set_ready`` rises with the read of row 1 and the first
copy of row 2 follows two edges later. An access therefore waits at most
for rows 1 to 3 of a load in progress. The start or restart that gave way
follows in the next cycle. A restart is held for that cycle in
``restart_held``, since one of its causes (``list_head_replaced``) is high
for one cycle only. Each access delays the loader by at most one cycle, and
the next field's first shot by at most one issue slot, as a table access
does. A write to the head's set still restarts its load, so a write that
finishes before a field's first shot is read reaches that field.

Register access to the shaping and settling tables takes an issue slot in
place of a shot. Issue grants a pending table access the next slot S ahead
of any waiting shot, and no shot is read at edge S. The granted slot runs
down the pipeline like a shot. The shaping macro is accessed at edge S+3
and the settling macro at edge S+4, which are the edges that a shot read at
S would have used. A shot read at edge T reads its width entry at T+3, its
height entry at T+4 and its settling bin at T+4, so shots read at or before
S-2 see the old word and shots read at or after S+2 the new one. The width
and height of one shot always come from the same version of the table.

Unit boundaries
---------------

These are the signals between units at the top level. Timing is given in
edges and cycles relative to edge 0 of the shot.

=========================== ===== ==========================================
signal                      width meaning
=========================== ===== ==========================================
``queue_read``              1     cycle -1: the queue reads at edge 0
``read_record``             80    capture flops, valid in cycle 1 until the
                                  next read's edge 1
``issue_start``             1     cycle 1 of every shot (a registered pulse)
``issue_new_field``         1     with ``issue_start``: first shot of a field
``issue_set``               6     with ``issue_new_field``: its set number
``list_head_valid``         1     the marker list is not empty
``list_head_addr``          9     queue address of the head's first shot
``list_head_set``           6     set of the list head
``list_head_replaced``      1     pulse: a marker replaced the head's set
``issue_pop``               1     cycle -1 of a tagged shot: head is taken
``set_ready``               1     a tagged read may take place two edges on
``table_request``           1     a register table access is pending
``table_grant``             1     cycle S+1 of a granted table slot S
``coef_req``, ``coef_done`` 1     register coefficient access and its end
=========================== ===== ==========================================

Timing budgets
--------------

The port budgets and loads are those of the constraints. Every input,
clocks included, is driven by ``sg13g2_buf_4``. The output loads are 10 fF
on ``shot_ready`` (about 30 um to the shot generator), 60 fF on ``dac_*``
(about 330 um to the first repeater toward the DAC interfaces) and 20 fF on
``reg_*`` and ``scan_out``. The budgets below take the slow corner, the
setup uncertainty and 5% OCV on cells and wires. The flop figures (setup
0.30 ns, clock-to-output 0.44 ns) and the macros' clock-to-output (5.0 to
5.6 ns) are read from the kit's slow-corner Liberty files.

================= ======================================================
path              budget
================= ======================================================
macro read        7.30 - 0.22 - 0.30 - 0.28 (5% of 5.6 ns) leaves 6.5 ns,
                  so 0.9 to 1.5 ns remain after the macro's clock-to-output.
                  Read data goes straight into capture flops at the pins.
shot inputs       7.30 - 2.9 - 0.22 leaves about 4.2 ns from the pin to the
                  input registers, which have no logic in front.
``shot_ready``    2.9 ns outside, mirroring the inputs, which leaves about
                  4.2 ns from the clock to the pin. The port flop is
                  registered.
``dac_*``         7.30 - 3.65 - 0.22 leaves about 3.4 ns from the clock to
                  the pin, so the output registers sit at the east edge.
``reg_*``         9 ns outside on the 20 ns period in each direction, which
                  leaves 20 - 9 - 0.6 = 10.4 ns inside. Both directions are
                  registered at the north edge.
crossings         at most one period of the receiving clock (7.30 ns into
                  ``clk``, 20 ns into ``cfg_clk``) on every path between
                  the clocks, with no hold check between them.
evaluator stage   7.30 - 0.22 - 0.30 - 0.44 leaves 6.34 ns, and OCV on the
                  logic and the clock paths takes about 0.4 ns, so about
                  5.9 ns remain for logic. About 1 ns of it goes to the
                  fanout of the shared operands. Every stage must lie within
                  25% of the period (1.825 ns) of the slowest.
latency           10 cycles of the 14 allowed.
================= ======================================================

The crossing bounds hold because the request and acknowledge pass two-flop
synchronizers and the held address, data and read data are sampled only
after them. The reset pins are bounded by one period of their own clock,
since each is released through a synchronizer.

Floorplan
---------

The die is a rectangle of exactly 1.5:1, wide east to west. It is sized for
56% utilization, where utilization is the standard-cell area of the
scan-inserted netlist before timing repair plus the macro area, over the
core area. The macros cover about 552,800 um2 (2 x 93,180 for coefficients,
3 x 96,270 for the queue, 49,490 for shaping and 28,130 for settling).

The core lies inside the die by a margin of 35.04 um east and west and
34.02 um north and south (73 sites and 9 rows). The margin holds the power
ring on Metal5 and TopMetal1, a VDD and a VSS ring of 6 um each with 3 um
between them and 6 um from the core, which takes 21 um of it. The floorplan script
solves (1.5 h - 70.08) (h - 68.04) = (cell area + macro area) / 0.56 for the
die height h, rounds h up to a whole number of rows (3.78 um) and sets the
width to 1.5 h. The floorplan step of the frozen RTL (commit 9424e67,
``make floorplan BUILD_DIR=build/flow/r2``) gave the first column; the RTL
of commit fa26091, with the two changes below, gives the second (run R2,
``make floorplan`` with the outline held by ``DIE_HEIGHT``).

====================== ==================== ====================
item                   at the freeze        commit fa26091
====================== ==================== ====================
standard-cell area     419,921 um2          417,227 um2
macro area             552,777 um2          552,777 um2
core area              1,738,112 um2        1,738,112 um2
die                    1701.00 x 1134.00 um 1701.00 x 1134.00 um
core                   1630.56 x 1065.96 um 1630.56 x 1065.96 um
utilization            0.5596               0.5581
====================== ==================== ====================

The RTL was frozen at commit 3b44ac7, and the outline with it. Two changes
followed, each with its reason from routed run R1e (commit fa26091): the
marker list's ``list_head_valid`` is a register loaded from the next count,
for a setup miss of 0.039 ns on its path into the set loader's macro enable,
and level 3 of the evaluator is cut after five 3:2 levels in place of four,
for the stage balance. The die is 1701.00 by 1134.00 um, exactly 1.5:1, and
the Makefile holds it through ``DIE_HEIGHT``. The standard-cell area of the
scan-inserted netlist before timing repair is 419,921 um2 and the macro area
552,777 um2, which give 55.96% of the 1,738,112 um2 core. A later change of
the RTL needs a reason from a report, a review or a failing test, given in
its commit.

Every macro pin lies on the macro's bottom edge on Metal2. Macros are
placed only in R0 (pins facing south) or MX (pins facing north), always with
the pins facing logic. Each macro has a halo of 10 um with no rows under it,
and macros side by side are 2 um apart. The macros are about 4,330 um wide
in total against a core of 1,631 um, so we place them in three rows:

- South edge, MX: queue macros 0 and 1, west to east (1,408 um).
- Second row, R0, 150 um above the top of the first: queue macro 2 over
  queue macro 0, a gap of 201 um, then the shaping and settling macros
  (1,559 um).
- North edge, R0: the two coefficient macros (1,571 um, the widest row).

The band between the first two rows is the front channel. It holds the
input registers, queue control, read capture flops, shaping interpolation
and settling logic. The read record rises through the 201 um gap into the
middle band, which holds the evaluator, the subfield unit and, against the
east edge, the output stage. The set loader and shadow rows sit below the
coefficient macros.

Vertical layers cannot cross a macro, so two kinds of passage are kept free
of placed logic: the gaps of the second row and the strip east of it, through
which every net between the front channel and the middle band rises, and the
strip between coefficient macro 1 and the east edge of the core, through
which every register-port net reaches its pin on the north edge. Repair may
still put buffers there, and the register port's pin buffers stand in the
north-east strip beside their pins. In run R6, with the front end's
registers placed in that strip, 156 nets crossed it at global route, more
than its Metal4 tracks, and reg_rdata[22] and reg_rdata[12] were routed
round the die (Runs, V1).

Every switching port has a buffer of its own (``sg13g2_buf_4``), set at its
pin when it is made and held there by every later legalization, so that the
timing views, which give each port a lumped load from its buffer, describe
the wire that the chip sees.

The registers at the macro pins stand in the rows beside those pins. These
are every flop that drives inputs of one macro only (write data, mask,
address, enables) and every flop that captures a macro output. A register
that feeds several macros (the queue addresses and read enable, the set
loader's write data, address and write enable) cannot stand at all of
them, so each group of its pins within 100 um along the edge gets a buffer
of its own at the pin edge when the driver is more than 120 um away. Each
hold repair applies the same rule again, since a hold buffer becomes the
driver of the pins it serves.

No cell on a macro signal net may stand more than 150 um from the macro
pin, measured from the driver of an input and from each load of an output.
At the kit's wire estimate of 0.173 fF/um, 150 um is 26 fF. A route that
doubles back around a macro makes it 52 fF, and with the pin's 3.6 fF an
``sg13g2_sdfrbpq_1`` gives about 0.37 ns of slew at the slow corner, against
the SRAM input limit of 0.595 ns. Routed run R3 shows the case that the
bound excludes: a driver 400 um from its pin, above the second row, was
routed round the row with 350 fF of wire and reached 1.81 ns.

Pins are placed by edge from the macro positions, on Metal3 on the west and
east edges and on Metal2 on the north and south edges (the pin placer may
use Metal4 there too, and in the routed runs it has not):

- ``shot_*`` on the west edge, across the mouth of the front channel;
- ``dac_*`` on the east edge, in the middle band between the second row and
  the coefficient macros;
- ``reg_*``, ``cfg_clk`` and ``cfg_rst_n`` on the north edge, east of the
  coefficient macros, where the front end sits;
- ``clk``, ``rst_n``, ``test_mode`` and ``scan_*`` on the south edge, east of
  queue macro 1.

Clocking and reset
------------------

``clk`` clocks the whole pipeline and all seven macros. ``cfg_clk`` clocks
only the register-port front end (``dcu_reg_port``). The request crosses into
``clk`` through a two-flop synchronizer without reset in ``dcu_reg_bank``,
and the acknowledge returns through a two-flop synchronizer in the front
end. The held write flag, address, write data and read data take no reset
and load only when their side starts or finishes a transfer, so a reset of
one side never changes what the other side is reading (Design review,
DR-10).

Clock gates are the kit's scan-enabled latch gate (``sg13g2_slgcp_1``)
behind ``dcu_clock_gate``. They sit in front of the shot input registers,
the read capture flops, the shadow rows, the coefficient copies, the
evaluator and subfield stages, the result and output registers, the shot
counter and the register read data. ``scan_en`` holds every gate open. The
clock tree is built at the slow corner from one ``sg13g2_buf_16`` root, with
leaf clusters of at most eight sinks and buffers every 100 um along the
trunk.

In release 1.0 the ``clk`` pin itself drives the seven cells at the root
of the tree: the register tree's root buffer, two other ``sg13g2_buf_16``
and four ``sg13g2_buf_8`` that clock the SRAMs, the farthest 1.19 mm from
the pin in x plus y, over 2.4 mm of routed wire. The pin then presents 0.471 pF at the slow
corner, and the chip's driver carries the whole root net. Release 1.1
(``eco/clock_root.tcl``) puts one ``sg13g2_buf_16`` (``clk_root_buffer``)
into the nearest run of fill cells, 60 um from the pin, and moves the seven
loads onto its output (``clk_root``). We chose the cell from the load:

- Its input is 0.016 pF, so with the 68 um of wire to it the pin presents
  0.0235 pF (slow) and 0.0244 pF (fast), against 0.030 pF allowed.
- ``clk_root`` carries 0.45 pF at the slow corner (0.37 pF of it in
  2.2 mm of wire), well within the cell's 4.8 pF. Its output edge is
  0.09 ns, and the routed root net's resistance slows it to 0.54 ns at
  the farthest load (``macro_clock_buffer_5``). With the constraints' ``sg13g2_buf_4`` at
  the pin, release 1.0 had 0.73 to 0.96 ns at those seven inputs.
- A two-level root would sharpen the far edges but add a second stage of
  delay to every clock path. The seven loads are buffers that restore the
  edge, the kit allows 2.5 ns at their inputs, and the slew at the register
  clock pins stays as in release 1.0, so one stage serves.

Each reset passes ``dcu_reset_sync``. Two flops cleared asynchronously by
the pin give ``rst_n_async``, which asserts at once and is released at the
second clock edge. Two more flops without reset give ``rst_n_sync``, whose
assertion is synchronized as well. In the ``clk`` domain ``rst_n_async``
clears ``shot_ready``, the output unit's shot cycles (``shot_history``),
``dac_valid``, ``dac_data``, the shot counter and the status set.
``rst_n_sync`` resets the queue pointers, the marker list, issue, the
evaluator, the subfield unit, the shaping and settling control, the register
bank and the set loader (Design review, R-1). Every macro input and every
clock-gate enable is driven from state on ``rst_n_sync``, from flops without
reset or from input pins, and not from a flop on ``rst_n_async``, with two
exceptions: ``dac_gate`` in ``dcu_output`` takes its enable from
``shot_history``, and ``count_gate`` in ``dcu_reg_bank`` from ``dac_valid``.
The registers behind those two gates, ``dac_data`` and the shot counter,
clear on ``rst_n_async`` themselves; a register without asynchronous reset
behind either gate would see its enable change between ``clk`` edges. The
flops that drive macro enables, address, data and mask take no asynchronous
reset (Design review, DR-9). In the ``cfg_clk`` domain ``rst_n_async``
clears the front end, and ``rst_n_sync`` is unused. In scan test
(``test_mode`` high) both outputs follow the pin directly.

We stitch eight chains by location. Chain 7 holds every ``cfg_clk`` flop, and
chains 0 to 6 divide the ``clk`` flops along one serpentine path over the
core. No chain ends on a synchronizer's first stage. In ``scan_shift``
both clocks run at 40 ns.

What each reset does at the ports, and the minimum reset lengths, are
specified in the interface notes.

Release 1.2
-----------

Release 1.2 bounds the coefficient access (Fields and set loading). Its RTL
is the frozen RTL with ``eco/coef_bound.patch`` applied to a copy in the
build folder (``make rtl-1.2``), and its layout is release 1.1's database
with the change made as an ECO (``eco/coef_bound.tcl``). We carry the change
as a patch and not as a parameter, because ``rtl/`` then stays byte for byte
as frozen with the specification's limits, so release 1.0 still synthesizes
and lays out exactly as in its run of record, and the patch itself is the
diff against which the change is reviewed. The patch touches only
``dcu_set_loader``:

- ``access_wait`` (``coef_req`` and not ``access_busy``) blocks ``start``;
- the new register ``restart_held`` takes ``restart & access_wait`` and is
  ORed into ``restart``;
- ``access_issue`` is ``access_wait`` without a row read;
- one assertion checks that ``restart_held`` is only ever set while the load
  is owned and its head is valid and not being popped, which is why it
  needs no qualifier of its own in ``restart``.

In the netlist the change is four gates, the register and its tie cell.
The ECO puts ``restart_held`` into scan chain 6 after ``load_owned``, so
that chain is one flop longer than in releases 1.0 and 1.1.

Release 2.0
-----------

Release 2.0 is release 1.2's function, the frozen RTL with
``eco/coef_bound.patch``, laid out anew on a die 8% smaller. It is built by
the flow from synthesis to GDS in ``build/flow/compact`` (``make final-2.0``),
not by an ECO, and it brings into the flow what releases 1.1 and 1.2 mended
or left open: the clock root is buffered by clock tree synthesis on a
planned trunk, the design carries spare cells, and the last ECO stage routes
only the nets that it touched. Limits, modes, clocks and port budgets are
release 1.2's, and every pin stays on its edge. The settings live under
variables and in files of their own (``flow/macro_plan_2.0.tcl``,
``flow/clock_trunk.tcl``, ``flow/clock_subtrees.tcl``,
``flow/clock_balance.tcl``, ``flow/spares.tcl``, ``flow/eco_route.tcl``),
so that releases 1.0 to 1.2 still build byte for
byte.

Outline
~~~~~~~

The outline may cover at most 1,775,000 um2 at exactly 1.5:1. With the
margins of 1.x, (1.5 h) h <= 1,775,000 gives h <= 1087.8 um, and the
largest whole number of rows below it is 287 (288 rows give 1,777,709 um2).
The core's width rounds down to a whole number of sites.

====================== ==================== ====================
item                   release 1.2          release 2.0
====================== ==================== ====================
die                    1701.00 x 1134.00 um 1627.29 x 1084.86 um
die area               1,928,934 um2        1,765,383 um2
core                   1630.56 x 1065.96 um 1557.12 x 1016.82 um
core area              1,738,112 um2        1,583,311 um2
standard-cell area     417,227 um2          418,384 um2
macro area             552,777 um2          552,777 um2
utilization            0.5581               0.6134
====================== ==================== ====================

The standard-cell area is that of the scan-inserted netlist before timing
repair, as in the Floorplan section; release 2.0's is the synthesis of the
patched RTL, 1,157 um2 more than the frozen RTL's, and its floorplan step
(``make floorplan-2.0``) prints the figures in the right-hand column.

Macro plan
~~~~~~~~~~

The 1.x plan cannot simply shrink. The two coefficient macros side by side
are 1,571 um wide, 14 um more than the new core. So one coefficient macro
must stand inside the core, and any macro inside the core is a wall for
the vertical layers. The trials (Runs, release 2.0 floorplan trials) showed
that a wall costs nothing only when the logic on its two sides is not
connected: where the placer put connected registers on both sides of a
coefficient macro, their nets went round it, up to 5 mm of global route
for 0.6 mm of span. We therefore stack coefficient macro 0 directly on
queue macro 2, halo to halo, so that the pair is one wall with the front
channel below it and the set loader above it, and no logic between.

- Row 1, south edge, MX: queue macros 0 and 1, west to east, as in 1.x.
- Row 2, R0, 150 um above row 1: queue macro 2, with its east end under
  that of coefficient macro 0 (at x = 116.7 um), a record gap of 130 um,
  and the shaping table.
- Directly on queue macro 2, MX: coefficient macro 0, pins facing north,
  20 um above it (two halos, no rows).
- North edge, R0: coefficient macro 1 at the west, pins facing south, and
  the settling table beside it.

The front channel holds the input registers, queue control, read capture
and shaping interpolation as in 1.x. The set loader and shadow rows lie
between the two coefficient macros, in a channel of 335 um at the west that
opens east into the middle band, which holds the evaluator, the subfield
unit, the settling logic below its table and, against the east edge, the
output stage. The register port has the north edge east of the settling
table, 534 um of it, with open rows below, so it needs no passage of its
own.

Two passages rise through row 2: the record gap and the strip east of the
shaping table, 130 and 225 um wide (355 um against 1.x's 272). Every net
between the front channel and the middle band crosses row 2 there. Global
placement sees them as soft blockages; once it has spread the cells, each
becomes a hard blockage, so that no cell, repair buffer or spare stands in
them. In the trials with soft blockages only, seven logic cells and a port
register stayed in the passages.

Pins keep their edges: ``shot_*`` on the west edge across the front
channel, ``dac_*`` on the east edge above row 2, ``reg_*``, ``cfg_clk``
and ``cfg_rst_n`` on the north edge east of the settling table, and
``clk``, ``rst_n``, ``test_mode`` and ``scan_*`` on the south edge east of
queue macro 1. The 1.x rules hold unchanged: pins facing logic, halos of
10 um, registers at the macro pins and every cell on a macro signal net
within 150 um of the pin.

Global route runs with FastRoute in release 2.0. On this plan CUGR, which
1.x needs for its detours round the second row, reported 651 overflows and
2.4 ns of setup lost to its detours before repair, where FastRoute found no
overflow (trial F5, Runs).

Clock tree
~~~~~~~~~~

The tree of release 2.0 is planned from the ``clk`` pin down and budgeted
at the slow corner, with the placement estimate of the flow's wire model,
before any sign-off figure. Every cell obeys the kit's fanout limit of
eight.

=============================== ===================== ======= =========
stage                           cell                  fanout  budget
=============================== ===================== ======= =========
pin and root buffer             ``sg13g2_buf_16``     1       0.20 ns
spine, 60% of the way           ``sg13g2_buf_16``     3       0.25 ns
hub, one for each half          ``sg13g2_buf_16``     <= 8    0.40 ns
branch, skipped by late trees   ``sg13g2_buf_16``     <= 6    0.30 ns
clock gate or free buffer       ``sg13g2_slgcp_1``,   1, <= 8 0.25 ns
                                ``sg13g2_buf_16``
root beside the gate            ``sg13g2_buf_16``     <= 8    0.20 ns
leaves of <= 8 sinks            ``sg13g2_buf_4``,     <= 8    0.20 ns
                                ``sg13g2_buf_8``
=============================== ===================== ======= =========

The sum, 1.80 ns, leaves 0.1 ns below the 1.9 ns target for the mean
arrival. A tree of more than 56 registers has a level of at most eight
buffers between its root and its leaves (0.25 ns), and the balance step
below moves such late trees from their branch to the hub, which saves the
branch's 0.30 ns. Run R16 measured 1.772 ns at the sign-off (Runs, release
2.0 runs). The root buffer stands beside the pin, so
that the pin sees its input and some 20 um of wire, well under the
0.030 pF allowed. The pin is at the south-east corner and most sinks are
over 1 mm away, so the spine splits the root wire before the hubs. The
spine drives the two hubs and a macro hub beside it, which drives the
seven macro clock buffers; each SRAM clock thus passes four buffers from
the pin, 0.44 to 0.99 ns ahead of the registers in R16. Each branch drives at
most six loads, chosen by a k-means split of the clock gates and of six
groups of free registers, each group behind a buffer at its centroid.

The clock gates hang on the branches directly, so that a gated register
sees as many stages as a free one: gate and the root beside it against the
free buffer, which is the root of its group. Before the trunk is planned,
each gate moves to the register with the least route distance to the
others, since placement left some gates on the far side of a macro from
most of their registers. The trees below the gates, the free buffers and
the cfg_clk pin are the flow's own (``flow/clock_subtrees.tcl``): sinks in
groups of at most eight by capacity-limited k-means, each leaf within
80 um of its sinks, and levels of at most eight buffers above them. The
distance between two points goes round a macro that stands across every
monotone path between them, so that no leaf or level is split across the
stack of queue macro 2 and coefficient macro 0. The tree builder's
H-trees, which release 1.x and run R14 used, put up to six buffers
between a gate and its registers and 1,111 ``sg13g2_buf_16`` into the
design.

The balance of the trees is the project's own step,
``flow/clock_balance.tcl``, after the trees and their legalization. Every
tree whose registers arrive on average later than the mean moves, the
latest first, from its branch to the branch's hub while the hub drives
fewer than eight loads. Then every tree whose registers arrive on average
more than 0.10 ns before the mean gets one ``sg13g2_buf_4`` in front of its
gate or free buffer, and that step repeats up to four times. The port
registers are behind the gates of the shot input, the result and the
output stages, so the balance holds them near the mean as well.

Spare cells
~~~~~~~~~~~

Spare cells are placed in groups after global placement and scan
stitching (``flow/spares.tcl``). A group is one row of nine cells: a scan
flop ``sg13g2_sdfrbpq_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_mux2_1`` and
``sg13g2_a21oi_1``, with two ``sg13g2_tielo`` that hold every input low,
eight inputs each. Every output is open, and the cells are named
``spare_<group>_<kind>``. The groups stand on a staggered grid planned to
170 um, so that every placed cell lies within 200 um, in x plus y, of a
group after legalization; a grid point over a macro or a passage moves to
the nearest free row, and a region that is still uncovered gets a group of
its own.

The gates and tie cells are held by ``dont_touch``. A ``dont_touch`` flop
would stop the tree builder, and a flop whose clock pin is tied is an
unclocked register to the constraint checks, so the spare flop's clock pin
is on the tree, where it counts as one more free sink. With every input
tied, its reset held and its output open, it lies on no timed path, and no
repair changes it. The spares join no scan chain and are not in the
synthesized netlist, which the equivalence check allows for cells without
outputs.

Release 2.1
-----------

Release 2.1 is release 2.0 with every ``scan_out[k]`` held at 0 while
``test_mode`` is low. In test mode ``scan_out[k]`` is still the output of
chain k. Function, RTL, bench, limits, modes, clocks, port budgets and
outline are release 2.0's. The change is a metal-only ECO
(``eco/scan_gate.tcl``, ``make eco-2.1``) on release 2.0's final database of
run R16. It reconnects spare cells that 2.0 placed and routes the changed
nets again, so the base layers are those of 2.0's final layout, and the
sign-off's ``frozen`` check must find ``cells_added``, ``cells_removed`` and
``cells_moved`` at 0.

Gates on the chain tails
~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 each chain's last flop reaches its pin through two to four
repeaters (``sg13g2_buf_8`` and ``sg13g2_buf_4`` put in by repair) and the
port buffer (``sg13g2_buf_4``, named ``outputNNNN``), which stands at the
pin and drives ``scan_out[k]``. The gate goes on this path, between the last
flop and the port buffer, so every output keeps its buffer at the pin and
the timing views' lumped port load still describes the wire that the chip
sees (Floorplan). Six gates feed the port buffers. The two gates of group 8
feed the last repeater of chains 1 and 3 instead, because group 8 lies
about 480 um from the port buffers and in a trial a 488 um gate-output wire
from group 8 to the port buffers broke the antenna rule. Ahead of the last
repeater the gate output is short, and the long wire from that repeater to
the port buffer stays as 2.0 routed it.

Each gate is the AND of the chain data and ``test_mode``, made in one of
three ways from the cells of one group:

- ``sg13g2_mux2_1``: A1 takes the chain, S takes ``test_mode``, and A0
  stays on its tie;
- ``sg13g2_nand2_1`` (A the chain, B ``test_mode``) followed by
  ``sg13g2_inv_1``;
- ``sg13g2_a21oi_1`` (A1 the chain, A2 ``test_mode``, B1 on its tie)
  followed by ``sg13g2_nor2_1`` (A from the a21oi, B on its tie).

One group therefore gives three gates, and the eight gates need at least
three groups. We use group 20, which lies beside the port buffers, group 6,
about 160 um north of them where the tails pass, and group 8, about 310 um
west of group 6.

.. list-table::
   :header-rows: 1
   :widths: 7 28 20 6 11 14 8 6

   * - scan_out
     - chain tail flop
     - gate cells
     - group
     - feeds
     - source, distance (um)
     - to fed cell (um)
     - detour (um)
   * - 0
     - ``subfield.y_operand[9]``
     - ``spare_20_mux2``
     - 20
     - ``output9161``
     - ``wire11817``, 820.4
     - 128.1
     - 256.2
   * - 1
     - ``set_loader.mem_addr[4]``
     - ``spare_8_mux2``
     - 8
     - ``wire13709``
     - ``wire13710``, 312.1
     - 15.8
     - 1.4
   * - 2
     - ``evaluator.nine.level3_operands[28]``
     - ``spare_6_mux2``
     - 6
     - ``output9163``
     - ``wire13185``, 234.8
     - 172.6
     - 0.0
   * - 3
     - ``set_loader.shadow[0].row[14]``
     - ``spare_8_nand2``, ``spare_8_inv``
     - 8
     - ``wire12101``
     - ``wire12102``, 278.9
     - 77.4
     - 0.0
   * - 4
     - ``evaluator.nine.b2[13]``
     - ``spare_20_nand2``, ``spare_20_inv``
     - 20
     - ``output9165``
     - ``wire13477``, 771.4
     - 113.8
     - 227.5
   * - 5
     - ``evaluator.nine.u_level1_c.level[4].row[0][65]``
     - ``spare_6_nand2``, ``spare_6_inv``
     - 6
     - ``output9166``
     - ``wire13078``, 219.6
     - 184.1
     - 0.0
   * - 6
     - ``reg_bank.command_addr[5]``
     - ``spare_6_aoi``, ``spare_6_nor2``
     - 6
     - ``output9167``
     - ``wire12467``, 239.9
     - 169.0
     - 0.0
   * - 7
     - ``reg_port.reg_rdata[31]``
     - ``spare_20_aoi``, ``spare_20_nor2``
     - 20
     - ``output9168``
     - ``wire13729``, 533.2
     - 143.2
     - 219.6

The distances are in x plus y between cell centres of R16's placement, as
the ECO prints them, taken at the gate's first cell. The source is the
repeater whose output net the gate cuts, and the detour is the path
through the gate less the direct distance from the source to the fed
cell. Group 20 lies east of the pins while the tails arrive from the
north-west, so its three gates cost 220 to 256 um of detour, and they
stand 114 to 143 um from their port buffers.

The ECO stops where a tail differs from this plan: a cell between the flop
and the port buffer that is not a buffer, or a tail net with a load besides
the next cell of the scan path, since a functional load would see the new
wire and the gate.

Tie cells and dont_touch
~~~~~~~~~~~~~~~~~~~~~~~~

A tie stays only on an input that sets the function: A0 of the mux2, B1 of
the a21oi and B of the nor2. With those inputs low the three forms above
are ANDs. No data input of a used spare is left on a tie, and every other
input of a used cell is taken off its tie and connected:

================== ============================== =================
cell               pins taken off their tie       left on the tie
================== ============================== =================
``sg13g2_mux2_1``  A1 (chain), S (``test_mode``)  A0
``sg13g2_nand2_1`` A (chain), B (``test_mode``)   none
``sg13g2_inv_1``   A (from the nand2)             none
``sg13g2_a21oi_1`` A1 (chain), A2 (``test_mode``) B1
``sg13g2_nor2_1``  A (from the a21oi)             B
``sg13g2_buf_1``   A (``test_mode``)              none
================== ============================== =================

A pin is released only from a tie cell of its own group. Each tie that
gives up inputs must still drive at least one, and in each of the three
groups both tie cells keep two or more loads. OpenDB will not connect a pin
of a ``dont_touch`` cell, so the ECO clears ``dont_touch`` on the 15 cells
that it uses and on no other: the mux2, nand2, inv, a21oi, nor2 and buf of
groups 6 and 20, and the mux2, nand2 and inv of group 8. The tie cells and
every unused gate keep it.

test_mode to the gates
~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` drives four cells in release 2.0. To keep every net within
the kit's fanout of eight, it reaches the groups in a line through their
spare buffers:

===================== ================ ==================================== =======
net                   driver           loads added by the ECO               in all
===================== ================ ==================================== =======
``test_mode``         port             the three gates of group 20 and      8
                                       ``spare_20_buf``
``test_mode_group_6`` ``spare_20_buf`` the three gates of group 6 and       4
                                       ``spare_6_buf``, 301 um away
``test_mode_group_8`` ``spare_6_buf``  the two gates of group 8, 312 um     2
                                       away
===================== ================ ==================================== =======

The count leaves out the antenna diodes that 2.0's route put on
``test_mode``. ``test_mode`` is a constant in both modes (low in ``func``,
high in ``scan_shift``), so the delay of these buffers is on no timed path.

Incremental route
~~~~~~~~~~~~~~~~~

The ECO may change only Metal1 to Metal5 and Via1 to Via4, the layers that
signals route on from the cells' Metal1 pins up. The ``[frozen]`` table of
2.1's sign-off configuration holds the base layers, the clock tree, the
pins and the outline to R16's, and its ``layers`` are those compared with
R16 besides: TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry the
grid and no signal. The sign-off reports the metal below them as the nets
rerouted. Neither antenna diodes nor fill cells are placed, since either
would change the base layers. The route checks antennas without repairing them, and an
antenna or routing violation stops the ECO. A violation is fixed by a
layer change, a jumper or another place for the gate on its tail, as for
group 8.

The global router enters its incremental mode before any net changes. Only
the nets whose pins change lose their wires and are routed again: the
eight tail nets that the gates cut, the eight gate outputs, the five nets
inside the two-cell gates, the six tie nets of groups 6, 8 and 20, and
``test_mode`` with its two copies, 30 nets in all. The detailed router
may move the wires of a few neighbouring nets to make room, and
``eco/scan_gate_nets.py`` lists every net whose route differs from R16's
DEF. After the route the ECO compares every cell's place and orientation
with the start and stops on any difference.

The detailed router's result depends on its thread count, so the ECO runs
at a count of its own, ``THREADS_2.1`` = 6, apart from ``THREADS``. The
start database must be R16's ``build/flow/compact/final.odb``. ``make
signoff`` compares the hashes of the rebuilt ``final.odb`` and
``final.def`` with those of R16 in ``runs/r16_hashes.txt`` (``make
r16-hashes``) and fails when they differ, and ``make eco-2.1`` runs the
same comparison before it starts.

Gated scan outputs in a full-layer build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next release built by the flow from synthesis can take the same
function at stitching. ``flow/stitch.tcl`` drives each ``scan_out[k]`` from
an ``sg13g2_and2_1`` of chain k's last flop and ``test_mode`` when
``SCAN_OUT_GATE=1``, with one ``sg13g2_buf_1`` on ``test_mode`` for the
eight gates. The variable is 0 by default and enters the placement stamp
only when set, so releases 1.0 to 2.0 build as before.

The functional constraints hold ``test_mode`` at 0, so the gated ports are
constant there, and ``buffer_ports`` skips them. The stitching step
therefore makes each port buffer itself, an ``sg13g2_buf_4`` named
``scan_out_buffer_k`` at the pin, and ``flow/pin_cells.tcl`` holds those
buffers at their pins through every later legalization, as it holds the
others. The gates stand beside them. The trial to placement is recorded
in Runs (gated scan outputs at stitching).
