scan_out in the four-state run: release 2.0
===========================================

Release 2.1 holds every ``scan_out`` bit at 0 while ``test_mode`` is low.
The four-state run checks this when ``SAMPLE_SCAN_OUT=1`` is set: it then
also samples ``scan_out[7:0]`` at every falling ``clk`` edge after reset,
with ``test_mode`` low throughout, and fails on any bit that is X, Z or 1.
With or without it, the run fails unless a shot was taken, a
``dac_valid`` cycle was seen and the register read was acknowledged.
Without the variable the run is the one that releases 1.0 to 2.0 sign
off, because in those releases
``scan_out`` follows the last flop of each chain and those flops have no
reset (Design review, DR-20). We ran the option once on release 2.0's
netlist of run R16 to see it fail there:

.. code-block:: text

   SAMPLE_SCAN_OUT=1 bash scripts/sim_four_state.sh build/views/coconut_dcu.v /tmp/four_state_scan_out

   NONZERO scan_out[0] first at 80.30 ns, 7 of 234 samples X or Z, 0 at 1
   NONZERO scan_out[1] first at 94.90 ns, 14 of 234 samples X or Z, 0 at 1
   NONZERO scan_out[2] first at 80.30 ns, 10 of 234 samples X or Z, 0 at 1
   NONZERO scan_out[3] first at 80.30 ns, 234 of 234 samples X or Z, 0 at 1
   NONZERO scan_out[4] first at 80.30 ns, 234 of 234 samples X or Z, 0 at 1
   NONZERO scan_out[5] first at 80.30 ns, 7 of 234 samples X or Z, 0 at 1
   NONZERO scan_out[6] first at 80.30 ns, 15 of 234 samples X or Z, 0 at 1
   NONZERO scan_out[7] first at 80.30 ns, 24 of 234 samples X or Z, 0 at 1
   FAIL sim_four_state: scan_out not 0 with test_mode low after reset: bits 11111111 (scan_out[7:0]) wrong, 545 of 1872 bit samples X or Z and 0 at 1

Reset was released at 75.00 ns. Seven bits are X at the first sample
(80.30 ns) and bit 1 from 94.90 ns. Bits 3 and 4 stay X over the whole run. Their chains end on
``set_loader.shadow[0].row[14]`` and ``evaluator.nine.b2[13]`` (chain
report of R16's placement), which the eight shots and the one register
read of the run never load. No bit was seen at 1. The same netlist passes
without the option, and the control outputs are known in both runs:

=============================== ===================== =====================
figure (R16 netlist)            ``SAMPLE_SCAN_OUT=0`` ``SAMPLE_SCAN_OUT=1``
=============================== ===================== =====================
result                          PASS                  FAIL
control output samples, X or Z  554, 0                554, 0
shots taken, register acks      8, 1                  8, 1
``scan_out`` samples            not sampled           234
``scan_out`` bits not 0         not sampled           8 of 8
=============================== ===================== =====================

On a copy of this netlist in which each port buffer of ``scan_out`` was fed
through spare cells of groups 0 to 2 (three ``mux2``, three ``nand2`` with
``inv`` and two ``aoi`` with ``nor2``, with ``test_mode`` direct or through
the group's ``buf``), rewritten in the Verilog text only, the run passed
with the option: 234 samples, every bit 0. It failed on ``scan_out[0]``,
``[3]`` and ``[6]`` in turn when that one gate's ``test_mode`` input was
tied high. A second copy with the gates in groups 6, 8 and 20, and
``test_mode`` to group 8 through the ``buf`` cells of groups 20 and 6,
passed as well, and failed on ``scan_out[1]`` with that gate's input tied
high. The scan-shift run passed on both gated copies with all eight chains
at R16's lengths (470, 470, 470, 471, 470, 470, 471, 133 flops), and failed
on chain 4 of the first copy with that gate's ``test_mode`` input tied low.
No copy is kept in the project.

Not checked
-----------

- The option finds a missing gate only where the chain's last flop is X or
  1 during the run. On R16's netlist every tail is X soon after reset, so
  each bit was covered here, but no gate was tested against a tail that
  holds 1.
- ``scan_out`` is sampled at ``clk`` edges only. A glitch between two
  samples would not be seen.
- Release 2.1's own netlist was not run here.
