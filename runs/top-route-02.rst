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
with no overflow, 382,848 um of wire and 21% of the capacity used.

3. Detailed routing
===================

Detailed routing ended with no violation after 2 h 18 min (9 h 46 min of
CPU), most of it in the first iteration, while the partition's route shared
the machine. The router's count after each iteration:

=========  ==========
Iteration  Violations
=========  ==========
0          11,461
1          2,939
2          2,664
3          368
4          159
5 to 9     149 to 142
10         30
last two   24, then 0
=========  ==========

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:45:45, elapsed time = 02:17:50, memory = 9946.25 (MB), peak = 11962.50 (MB)

The routed database (``5_route.odb``) is the top's first. Fill, the final
report, extraction and the GDS were not run: the GDS merges the partition's,
which does not exist yet, and the top's timing after routing was not read.
The layout picture ``secy_top_route.png`` is drawn from this database.
