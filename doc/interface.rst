Coconut-DCU interface
=====================

Ports
-----

=============== ==== ===== ========== =============================================
port            dir  width clock      meaning
=============== ==== ===== ========== =============================================
``clk``         in   1                compute clock
``rst_n``       in   1                compute reset, asynchronous assert
``cfg_clk``     in   1                configuration clock
``cfg_rst_n``   in   1                configuration reset, asynchronous assert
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
``test_mode``   in   1     static     scan test
``scan_en``     in   1     shift      scan shift enable
``scan_in``     in   8     shift      chain inputs
``scan_out``    out  8     shift      chain outputs
=============== ==== ===== ========== =============================================

Shot link
---------

A transfer takes place at a rising edge of ``clk`` where ``shot_valid`` and
``shot_ready`` are both high. ``shot_ready`` is registered. It is low when
the queue is full (256 shots), when the marker list is full (4 entries), and
while ``rst_n`` is low or its release has not yet passed the synchronizer.
A shot and a marker both need ``shot_ready``.

``dac_valid`` is high for one cycle per shot and has no backpressure.
``dac_data`` holds its value between shots and is zero after reset.

Register map
------------

Addresses are word addresses on ``reg_addr[11:0]``. An address outside the
map reads zero and ignores writes. No register has a read side effect.

================= ========= ===============================================
address           access    content
================= ========= ===============================================
0x000             read      identification, 0x44435531
0x001             read      status: [8:0] queue occupancy, [11:9] marker
                            list occupancy, [21:16] set of the last shot
                            that started a field
0x002             read      shots delivered on ``dac_valid`` since ``rst_n``
                            was released, modulo 2^32
0x100 to 0x17F    read/write width table, entry = address - 0x100
0x180 to 0x1FF    read/write height table (shaping entries 128 to 255)
0x200 to 0x2FF    read/write settling table, bits [15:0]
0x800 to 0xFFF    read/write coefficient: address = 0x800 + 32 set + 8 row
                            + slot; bits [17:0], reads sign-extended.
                            Slot 7, and slot 6 of rows 2 and 3, are
                            reserved: they read zero and ignore writes.
================= ========= ===============================================

Register handshake
------------------

All register-port signals are sampled and driven on ``cfg_clk``. The
requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``. It keeps them stable until ``reg_ack`` rises. The block raises
``reg_ack`` when the access is complete, with ``reg_rdata`` valid for a read.
The requester then lowers ``reg_req``, and the block lowers ``reg_ack``. The
next request may start once ``reg_ack`` is low.
