Register clones
===============

``flow/clone.tcl`` runs after global placement and before scan stitching.
It reads the slack of every register after a trial electrical repair, and
clones each register of more than 32 loads whose slack there is under
1.0 ns. Above 32 loads a driver needs two levels of buffers at the kit's
fanout limit of 8, and 1.0 ns covers the 0.6 ns that setup loses from
placement to global route on this design. Each register becomes two to four
copies, one for every 32 loads, and each copy is placed at the centroid of
its group of loads (k-means on the load locations).

The list below is from the placement of the final layout (commit f320613,
``clone.txt`` beside the placed database). Slack after cloning is the worst
over the copies once the placement is repaired.

========================= ======= ============ ======== ============ =========
register                  fanout  placed slack copies   loads        after
========================= ======= ============ ======== ============ =========
``subfield.shot[4]``      51      +0.727 ns    2        28, 23       +1.344 ns
``subfield.shot[3]``      95      +0.844 ns    3        38, 28, 29   +1.364 ns
========================= ======= ============ ======== ============ =========

The nearest registers that stayed single:

=========================== ======= ============
register                    fanout  placed slack
=========================== ======= ============
``subfield.shot[2]``        51      +1.017 ns
``evaluator.transport[38]`` 53      +1.080 ns
``evaluator.transport[55]`` 53      +1.475 ns
``evaluator.transport[56]`` 60      +1.475 ns
``issue.issue_start``       161     +4.382 ns
=========================== ======= ============

On the placement before it (commit 97846a4) the same rule cloned
``subfield.shot[3]`` (0.721 ns), ``subfield.shot[2]`` (0.789 ns) and
``subfield.shot[4]`` (0.902 ns). The X/Y phase select is these three flags,
and the shared operands (``evaluator.transport``, the recoded v) kept more
than 1 ns at placement, so they were not cloned.
