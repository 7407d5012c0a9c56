=====================================================
Run top-route-02: top with bank pins on tracks
=====================================================

1. Change
=========

The top was placed again with the PN banks one row higher (197.1 um), which
puts their M4 pins on tracks, with ``test_mode`` left out of the flow's
timing, and with 14% of the routing capacity held back instead of 25%
(run top-route-01). Its partition views come from the partition's clock-tree
database of run port-route-02. Six threads.

2. Results by stage
===================

The figures are the flow's own, at SS (setup) and FF (hold), for the top's
registers and the partitions' pins as their views give them.

=====================  ==========  ==========  =========
Stage                  Setup (ps)  Hold (ps)   Instances
=====================  ==========  ==========  =========
Placement              +27.4       -8.7        31,644
Clock tree, repaired   -1.9        +6.5        32,209
Global routing         -186.4      -137.3      34,679
=====================  ==========  ==========  =========

The tree stage inserted 2,470 hold buffers. Global routing converged in 449 s
with no overflow, 382,848 um of wire and 21% of the capacity used. The
detailed router's violation count fell slowly after its first iteration:

=========  ==========
Iteration  Violations
=========  ==========
0          11,461
1          2,939
2          2,664
3          368
4          159
5          149
=========  ==========

The first iteration took the longest; from the fourth on, each took a few
minutes. The route was in its seventh iteration when the session's time ran
out, so the top has no routed database from this run. Its GDS would in any
case wait for the partition's.
