Coconut-DCU interface
=====================

Ports
-----

=============== ==== ===== ========== =============================================
port            dir  width clock      meaning
=============== ==== ===== ========== =============================================
``clk``         in   1                compute clock
``rst_n``       in   1                compute reset, active low, asynchronous assert
``cfg_clk``     in   1                configuration clock
``cfg_rst_n``   in   1                configuration reset, active low, asynchronous
                                      assert
``shot_valid``  in   1     clk        record offered
``shot_ready``  out  1     clk        queue accepts, registered
``shot_marker`` in   1     clk        the record is a field marker
``shot_data``   in   80    clk        shot record
``dac_valid``   out  1     clk        corrected shot present, one cycle per shot
``dac_data``    out  108   clk        corrected shot, holds until the next one
``reg_req``     in   1     cfg_clk    four-phase request
``reg_write``   in   1     cfg_clk    1 write, 0 read
``reg_addr``    in   12    cfg_clk    word address
``reg_wdata``   in   32    cfg_clk    write data
``reg_ack``     out  1     cfg_clk    four-phase acknowledge
``reg_rdata``   out  32    cfg_clk    read data, valid while ``reg_ack`` is high
``test_mode``   in   1     static     scan test, low in functional operation
``scan_en``     in   1     shift      scan shift enable, low in functional
                                      operation
``scan_in``     in   8     shift      chain inputs
``scan_out``    out  8     shift      chain outputs
=============== ==== ===== ========== =============================================

The record and result formats, the coefficient layout and the arithmetic are
given in the specification.

Shot link
---------

A transfer takes place at a rising edge of ``clk`` at which ``shot_valid``
and ``shot_ready`` are both high. A shot and a marker both need
``shot_ready``. A marker takes no queue entry and produces no output.

``shot_ready`` is registered. It is low when the queue holds 256 shots or
the marker list holds 4 entries. Because it is registered, it keeps room for
a transfer at each of the next two edges and counts each of them as possibly
a shot and possibly a marker. It can therefore drop for one cycle with 255
shots in the queue or 3 entries in the list, but the queue does fill to 256
shots and the list to 4 entries. A shot counts in the queue from the edge
after its transfer until issue reads it. A marker counts in the list until
issue reads the first shot of its field, and a marker that replaces the
previous one takes no new entry. A marker counts as a possible new entry in
the cycle after its transfer even where it replaces the tail, so
``shot_ready`` can also drop for one cycle with 2 entries.

``shot_ready`` goes low at once when ``rst_n`` falls. It first rises at the
fifth ``clk`` edge after ``rst_n`` rises.

``dac_valid`` is high for one cycle per shot, in the order in which the
shots were transferred, and has no backpressure. ``dac_data`` is loaded at
the same edge and holds its value until the next shot. Consecutive shots
leave at least two cycles apart with nine multipliers and at least three
with six.

Register map
------------

Addresses are word addresses on ``reg_addr[11:0]``. An address that is not
in the table below reads zero and ignores writes. Bits of a write above a
field's width are ignored, and no register has a read side effect.

================= ========== ===============================================
address           access     content
================= ========== ===============================================
0x000             read       identification, 0x44435531
0x001             read       status, fields below
0x002             read       shots delivered on ``dac_valid`` since ``rst_n``
                             was released, modulo 2^32
0x100 to 0x17F    read/write width table, entry = address - 0x100
0x180 to 0x1FF    read/write height table (shaping entries 128 to 255)
0x200 to 0x2FF    read/write settling table, bin = address - 0x200
0x800 to 0xFFF    read/write coefficients, fields below
================= ========== ===============================================

Writes to 0x000 to 0x002 are ignored.

============= =================== ===========================================
register      bits                content
============= =================== ===========================================
status        [8:0]               shots in the queue (0 to 256)
status        [11:9]              entries in the marker list (0 to 4)
status        [21:16]             set of the last shot that started a field
status        [15:12], [31:22]    zero
shaping entry [15:0]              base, u16
shaping entry [31:16]             slope, s16
settling      [15:0]              settling count, u16
settling      [31:16]             zero, ignored on write
coefficient   [17:0]              coefficient, s18, sign-extended on read
coefficient   [31:18]             ignored on write
============= =================== ===========================================

A coefficient address is 0x800 + 32 set + 8 row + slot, with the set in
``reg_addr[10:5]``, the row in ``reg_addr[4:3]`` and the slot in
``reg_addr[2:0]``. Slot 7 of every row and slot 6 of rows 2 and 3 are
reserved. They read zero and ignore writes.

After ``rst_n`` the status reads zero shots, one list entry (the reset
entry, set 0 at queue address 0) and set 0. A trailing marker counts as a
list entry. A status or count read shows the state after ``clk`` edge 3 of
its transfer (edges as counted in Register port timing). ``status[21:16]``
takes a field's set at ``clk`` edge 2 after the queue read of its first
shot, and the count includes a shot from the ``clk`` edge that ends its
``dac_valid`` cycle.

The tables and coefficient memories are undefined after power-up, and
neither reset changes them. The user must write every entry in use.

Register handshake
------------------

All register-port signals are sampled and driven on ``cfg_clk``.

The requester works as follows:

- It sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
  ``reg_req``, and it keeps all four stable until ``reg_ack`` rises.
- When ``reg_ack`` is high it may take ``reg_rdata`` (reads only) and then
  lowers ``reg_req``.
- It raises ``reg_req`` for the next transfer only once ``reg_ack`` is low.

The block works as follows:

- The front end registers the pins. When a transfer starts it copies the
  write flag, address and data into held registers and raises its internal
  request. Between transfers it keeps that request low for at least two
  ``cfg_clk`` cycles.
- The compute side takes the request through a two-flop synchronizer and
  copies the held request when it starts. It performs the access and raises
  its acknowledge, which returns through a two-flop synchronizer.
- The front end then raises ``reg_ack``, loads ``reg_rdata`` and drops its
  internal request. It keeps ``reg_ack`` high until ``reg_req`` is low and
  the compute side's acknowledge has fallen.

``reg_rdata`` is valid only while ``reg_ack`` is high. If the synchronized
request falls before the compute side acknowledges, which happens only when
``cfg_rst_n`` cuts a transfer, the compute side finishes the access without
an acknowledge and treats the next request as a new transfer.

Register port timing
--------------------

A transfer takes the two synchronizers and the access, so its length depends
on the address and, for a coefficient, on the set loader. Below, ``cfg_clk``
edges are counted from the edge that first samples ``reg_req`` high (edge 0),
and ``clk`` edges from the first ``clk`` edge after the front end starts
(edge 1). The clocks are asynchronous, so an event at ``clk`` edge a is
taken by the first ``cfg_clk`` edge after it, which lies floor((a - 1) r) + 1
to floor(a r) + 1 ``cfg_clk`` cycles after the start, with r the ``clk``
period over the ``cfg_clk`` period (0.365 at 137 and 50 MHz).

The register port's timing and reset rules hold for r from 1/3 to 2. At the
low end, when ``rst_n`` cuts the compute side's acknowledge of a read that
the front end has already seen, the front end loads ``reg_rdata`` two
``cfg_clk`` cycles after its synchronizer first sees the acknowledge, and a
read repeated after a minimum-length ``rst_n`` reloads the compute side's
read data nine ``clk`` edges after ``rst_n`` fell; the two can meet once the
``cfg_clk`` period exceeds 3.5 ``clk`` periods, and ``reg_rdata`` can then
take a mixed word. At the high end, after ``cfg_rst_n`` cuts a transfer, the
compute side must see the front end's request fall before the next transfer
starts, and the request stays low only for the reset and about four
``cfg_clk`` cycles after it. With the ``clk`` period six times the
``cfg_clk`` period or more, a transfer that followed a cut could take the
cut transfer's acknowledge and not be performed.

- The front end starts at ``cfg_clk`` edge 1. After ``cfg_rst_n`` it starts
  no earlier than the fourth ``cfg_clk`` edge after the first edge at which
  ``cfg_rst_n`` is high (the second in test mode), because the reset
  synchronizer and the two-cycle gap come first. Between transfers there is
  no further wait: a request first sampled at the edge after ``reg_ack``
  falls starts at the next edge.
- The compute side's synchronizer takes the request at ``clk`` edges 1 and 2,
  and the compute side copies the held command at edge 3.
- The compute side raises its acknowledge at the ``clk`` edge a of the table
  below. A shaping or settling access takes the next issue slot S (the queue
  read edge of a shot) at ``clk`` edge 6 to 5 + C, where C is 2 with nine
  multipliers and 3 with six. With the queue non-empty the slot shows at the
  ports as one missing ``dac_valid`` 10 cycles after S.
- The acknowledge passes the two-flop synchronizer, and ``reg_ack`` rises two
  ``cfg_clk`` edges after the first edge that follows it.

============================ ======= ============================== ===========
access                       ``clk`` ``reg_req`` to ``reg_ack``,    at 137 and
                             edge a  ``cfg_clk`` edges              50 MHz
============================ ======= ============================== ===========
identification, status,      5       4 + floor(4 r) to              5
count, unmapped address,             4 + floor(5 r)
reserved slot
coefficient, set loader idle 10      4 + floor(9 r) to              7
                                     4 + floor(10 r)
coefficient, release 1.2,    10 to   4 + floor(9 r) to              7 to 8
any shot stream              13      4 + floor(13 r)
shaping or settling entry    13 to   4 + floor(12 r) to             8 to 9
                             12 + C  4 + floor((12 + C) r)
============================ ======= ============================== ===========

In releases 1.0 and 1.1 a coefficient access is issued in the first cycle
in which the set loader reads no row, and each row read (four per field, and
four again after a restart) delays it by one ``clk`` cycle. While fields of
two shots follow each other at the full rate the loader reads in every
cycle, so a coefficient access then has no upper bound.

In release 1.2 a waiting access is issued ahead of a load start or a
restart, and only the rows still to be read of a load in progress come
first. With the loader idle the access is issued in the cycle in which it
is first seen, and a = 10. In the worst case the drivers hold row 0 of a
load in that cycle and rows 1, 2 and 3 follow in the next three, so the
access is issued three cycles late and a is 13. This holds for any stream,
with a restart among the fields or a write to the set being loaded, since a
restart that meets a waiting access gives way to it. The bound 4 + floor(13
r) lies within that of a shaping or settling access, 4 + floor((12 + C) r),
at both multiplier counts.

``reg_ack`` falls 3 + floor(2 r) to 3 + floor(3 r) ``cfg_clk`` edges after
the edge at which it rose (3 to 4 at 137 and 50 MHz). The front end drops its
internal request at that edge, and the compute side drops its acknowledge at
the third ``clk`` edge after it. If ``reg_req`` is still high then,
``reg_ack`` falls at the edge after the one that first samples ``reg_req``
low.

These times hold for a transfer during which neither reset is asserted, that
starts after the compute side has left reset, and that does not follow a
transfer cut by ``cfg_rst_n``, whose access the compute side may still be
finishing.

Where requests meet
-------------------

Below, S is the issue slot that a table access takes, counted as the edge
at which a shot would have been read. A shot's queue read is 10 ``clk``
cycles before its ``dac_valid`` edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - Register write to a shaping or settling entry, and shots
     - The write takes slot S ahead of any waiting shot. Shots read at or
       before S-2 use the old word, and shots read at or after S+2 the new
       one. At the ports, a shot whose ``dac_valid`` came before ``reg_req``
       rose uses the old word, and a shot transferred after ``reg_ack`` rose
       uses the new word. Between those the order is free, but there is
       exactly one boundary, with every earlier shot on the old word and
       every later shot on the new. The width and height of one shot always
       come from the same version of the table.
   * - Register read of a shaping or settling entry, and shots
     - The read takes slot S and returns the word as of slot S. Shots are
       not changed.
   * - Register coefficient access and the set loader
     - From release 1.2 a waiting access is issued ahead of a load start or
       restart, after any rows still to be read of a load in progress, and
       then takes about four ``clk`` cycles. It delays the loader by at most
       one cycle, so a coefficient read or write can cost the next field's
       first shot one issue slot. A read returns the word in the macro when
       the access is made. In releases 1.0 and 1.1 the loader goes first:
       the access waits until the loader issues no read, and the loader
       never waits.
   * - Register coefficient write and a field whose set is being loaded or
       is still to be loaded
     - A write acknowledged before the queue read of the field's first shot
       reaches that field, because a write to the set of the list head
       restarts its load. A write whose ``reg_req`` rose after that read
       reaches only later fields that select the set. Between those the
       order is free. A restarted load can hold the field's first shot for
       up to two cycles.
   * - Marker whose set is being written
     - The same as the row above, for the field that the marker starts.
   * - Register coefficient write to the set of the field in progress
     - The field in progress keeps the coefficients that it copied at its
       first shot. The write reaches later fields that select the set.
   * - Queue full (256 shots)
     - ``shot_ready`` is low, and shots and markers wait. No record is lost.
   * - Queue empty
     - Issue waits. A shot transferred into an empty queue reaches
       ``dac_data`` 13 cycles after its transfer. The first shot of a field
       takes 14 when its marker entered an empty marker list at the edge
       just before it.
   * - Marker list full (4 entries)
     - ``shot_ready`` is low for shots and markers until issue reads the
       first shot of the head's field.
   * - Consecutive markers with no shot between them
     - The last marker takes effect, and the sets of the earlier ones are
       never used. A load already started for a replaced set restarts. The
       load of the last marker's set starts or restarts no earlier than the
       second cycle after that marker's transfer edge, as for a marker into
       an empty list, so the field's first shot is read no earlier than five
       edges after that marker (``dac_data`` no earlier than 15 cycles after
       it).
   * - Trailing marker with no shot after it
     - It waits in the list and takes effect with the next shot.
   * - Register read and register write to the same address
     - The port serializes transfers, so the read returns the value before
       the write when its transfer came first and the written value when it
       came after. The order is the requester's.
   * - ``rst_n`` and a shot transfer or shots in flight
     - ``shot_ready`` falls at once, so no transfer takes place. Shots in the
       queue and pipeline are dropped without ``dac_valid``.
   * - ``rst_n`` and a register transfer in flight
     - The transfer is performed once or twice, and it is acknowledged
       exactly once.
   * - ``cfg_rst_n`` and a register transfer in flight
     - ``reg_ack`` falls at once. The access may or may not be performed,
       and it is never acknowledged.
   * - ``rst_n`` and ``cfg_rst_n`` together
     - Each does what it does alone. A transfer in flight may or may not be
       performed and is not acknowledged.
   * - Table or coefficient write and either reset
     - The target word holds the old or the new value, and no other word
       changes.

Resets
------

A reset of ``clk`` alone (``rst_n``) does the following:

- ``shot_ready`` and ``dac_valid`` go low and ``dac_data`` goes to zero at
  once.
- The queue empties and the marker list returns to its reset entry. Shots
  in the queue and in the pipeline are dropped.
- The shot count and the status set clear, and the previous position of
  the settling step becomes (0, 0).
- The tables and coefficient memories keep their contents.
- The configuration side keeps running, but no register access is
  performed while the compute side is in reset. A request made while
  ``rst_n`` is low waits, and it is performed and acknowledged after the
  release.

A reset of ``cfg_clk`` alone (``cfg_rst_n``) clears the front end. ``reg_ack``
goes low at once and no request is taken while ``cfg_rst_n`` is low. The shot
path runs on undisturbed. A transfer cut by the reset may or may not be
performed. After the release the front end takes a new request once its
reset synchronizer has released and the compute side's acknowledge of any
earlier transfer has fallen. A ``reg_req`` that is still high when the
front end leaves reset is taken as a new transfer.

The minimum lengths are given with the clock running.

================ =================== =======================================
reset            minimum             reason
================ =================== =======================================
``rst_n`` low    4 ``clk`` cycles    The asynchronously reset flops clear at
                 (29.2 ns)           once. The synchronous reset reaches the
                                     state behind the macro pins and the
                                     clock-gate enables, but for two gates
                                     (specification, Clocking and reset),
                                     through two plain flops that sample the
                                     asynchronous fall. It is asserted by
                                     the second edge, the state clears at
                                     the third and the macros see inactive
                                     enables at the fourth.
``cfg_rst_n``    4 ``cfg_clk``       The front end clears at once, and its
low              cycles (80 ns)      request falls. At the rated clocks four
                                     ``cfg_clk`` cycles are about eleven
                                     ``clk`` cycles, much longer than the
                                     compute side needs to see the request
                                     fall through its synchronizer and
                                     cancel the cut transfer. The release
                                     then passes the two-flop reset
                                     synchronizer.
================ =================== =======================================

In test mode (``test_mode`` high) both synchronizers are bypassed and each
reset pin drives its domain directly. The asynchronously reset flops clear at
once and the others at the first edge of their clock while the pin is low, so
an ``rst_n`` pulse that contains one rising edge of ``clk`` is enough.
``cfg_rst_n`` keeps its minimum length, which the compute side needs to see
the request fall. ``shot_ready`` first rises at the first ``clk`` edge after
``rst_n`` rises. Because the synchronous reset then comes straight from the
pin, ``rst_n`` can meet a table or coefficient write inside a macro's sampling
window (design review, R-1), so a tester asserts it with the register port
idle. ``test_mode`` changes only while both resets are asserted.

The bench runs ``reset_clk``, ``reset_cfg`` and ``reset_both`` apply the
resets at these lengths, alone and together, in mid-traffic and in each
cycle of a register transfer, and ``test_mode`` applies them in test mode.

Performance
-----------

The figures below were printed by the testbench (``FIGURE`` lines) in the
runs named, with nine multipliers in the sign-off bench and with six in the
six-multiplier run script (``tb/run_variants.sh``).

============================== ============== ============== ===================
figure                         9 multipliers  6 multipliers  run
============================== ============== ============== ===================
sustained rate, shots/kcycle   500            333            ``test=workload``
fields of 2, 3 and 4 shots     500            333            ``test=fieldrate``
one-shot fields, shots/kcycle  250            200            ``test=fields``
transfer into an empty queue   13             13             ``test=workload``
to ``dac_data``, cycles
============================== ============== ============== ===================

The latency from the queue read to ``dac_data`` is 10 cycles at both
multiplier counts. Together with three cycles from a transfer to the queue
read this gives the 13 cycles above.

A one-shot field costs two stall cycles. With nine multipliers the next
tagged read comes four cycles after the previous one instead of two, and
with six it comes five cycles after it instead of three. Fields of two or
more shots run at full rate.

A shaping or settling access costs one issue slot (two cycles with nine
multipliers, three with six). From release 1.2 a coefficient access is
issued ahead of a load start or restart and delays the loader by at most
one cycle, so a coefficient read or write can cost the next field's first
shot one issue slot, and a write to the set of the next field can hold that
field's first shot as stated above. Other registers cost no slot. In
releases 1.0 and 1.1 coefficient accesses cost no slot, apart from a write
to the set of the next field.
