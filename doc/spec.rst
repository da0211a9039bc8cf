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
about 31,000 standard cells and seven SRAM macros.

Clocks and parameters
---------------------

=================== ========== ==========================================
item                value      note
=================== ========== ==========================================
``clk``             7.30 ns    compute clock, pipeline and all macros
``cfg_clk``         20 ns      register-port front end only, asynchronous
scan shift          40 ns      both clocks, mode ``scan_shift``
``EVAL_MULTIPLIERS`` 9 or 6    9 gives one shot every 2 cycles, 6 every 3
=================== ========== ==========================================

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
saturation follows level 3's carry-propagate adder. The formats of a to b2
hold the largest magnitude that their inputs can give (for example
|b2| < 2^17 (1 + 2 + 3)), so the levels need no saturation of their own.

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
of a DAC LSB) and ``slope`` in bits [31:16] (s16, change per segment in the
same unit). For a 10-bit width W, segment s = W[9:3] and fraction f = W[2:0]:

    width = sat_u12(rnd_7(base[s] * 8 + slope[s] * f))

Height uses entry 128 + H[9:3] in the same way.

Settling count
--------------

The step is the larger of the absolute X and Y differences between the
commanded main-field position of this shot and of the previous shot
(u18). After a reset of ``clk`` the previous position is (0, 0). The step is
binned on a logarithmic scale into 256 bins:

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

Fields
------

A marker starts a new field. It takes no queue entry. It is kept in the
marker list as the queue address at which the next shot will be written
(9 bits, with the wrap bit, so a full queue cannot alias) and its set number.
A marker that arrives with no shot since the previous marker has the same
address and replaces that entry, so only the last of consecutive markers
takes effect. If the set loader had started on the replaced set, it starts
again. A trailing marker with no shot after it stays in the list and takes
effect with the next shot.

After a reset of ``clk`` the marker list holds one entry, set 0 at queue
address 0, so shots before the first marker use set 0.

The set loader reads the four rows of the set at the head of the list into
shadow registers. Each unit copies its own coefficients from the shadow when
the first shot of the new field reaches it, X coefficients in that shot's X
cycle and Y coefficients in its Y cycle. The last shot of the old field
therefore keeps its own set throughout. The set number travels with the
first shot, and each copy checks it in an assertion.

Fields of two or more shots run at full rate. A one-shot field costs issue
stall cycles until the next set is in the shadow (the figure is measured by
the bench and stated in the interface notes).

Pipeline
--------

Latency is counted from the clock edge at which the queue macro samples the
read address (edge 0) to the edge that loads ``dac_data``. Cycle n is the
interval after edge n. With nine multipliers:

===== ======================================== ==============================
edge  evaluator (X; Y one edge later)           other units
===== ======================================== ==============================
1     queue data in capture flops at the pins
2     transport stage, u and v Booth-recoded   settling step, width address
3, 4  level 1                                  log bin, width and height
                                               entries, subfield
5, 6  level 2                                  interpolation, settling read
7, 8  level 3, position, saturation (Y at 9)
10    ``dac_data`` registered at the east edge
===== ======================================== ==============================

The latency is 10 cycles with nine multipliers and at most 14 with six.

Unit boundaries
---------------

These are the signals between units at the top level. Timing is given in
edges relative to edge 0 of the shot.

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
``list_head_set``           6     set of the list head
``list_head_replaced``      1     pulse: a marker replaced the head's set
``issue_pop``               1     cycle -1 of a tagged shot: head is taken
``set_ready``               1     issue may read a tagged shot in this cycle
=========================== ===== ==========================================

Each result is held in its unit's output register from the edge below
until the next shot's result replaces it, and ``dcu_output`` aligns them to
the ``dac_data`` edge with delay registers. The edges are constants of
``dcu_pkg`` as functions of ``EVAL_MULTIPLIERS``.

Register access
---------------

The register map, the four-phase handshake, table access against the
pipeline and the resets are specified in the interface notes.
