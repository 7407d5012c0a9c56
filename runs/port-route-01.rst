=====================================================
Run port-route-01: first detailed route of secy_port
=====================================================

1. Change
=========

The clock-tree database of run port-cts-01 (run B) was taken through global
routing and into detailed routing with eight threads, to learn the later
stages before the RTL and scan changes that run port-cts-01 called for. The
repair after global routing was skipped (``SKIP_INCREMENTAL_REPAIR``),
because with the reset bypass still in the RTL it spent its moves on
``in_ready`` and made no progress (-77.6 ps after 460 moves).

2. Result
=========

Global routing took 27 s with no overflow (406,501 um of wire, 41,527
nets). Detailed routing stopped in its first iteration, 15 minutes in:

::

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_75_clk_regs in worker of routeBox ( 71820 87780 ) ( 75810 89640 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_sc_lookup/sci_read\[34\] in worker of routeBox ( 71820 71820 ) ( 75810 75810 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_sc_lookup/net7011 in worker of routeBox ( 71820 79800 ) ( 75810 83790 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_sc_lookup/sci_read\[0\] in worker of routeBox ( 71820 63840 ) ( 75810 67830 ).

Every failing net ends on a pin of the second SRAM (``u_sci_table``, west
edge at x = 73.494 um). None ends on the first SRAM (west edge at 44.82 um).

3. Diagnosis
============

The SRAM pins are M4 rectangles on the macro's west edge, reached along M4
from the west. The core grid's M5 straps run in pairs every 5.4 um, from
0.3 um past the core's edge, and drop M2 to M5 via stacks onto every rail.
For the first SRAM the pair lies at 44.58 um, inside the 1.08 um row halo
beside its pins, where there are no rails and so no via stacks. For the
second SRAM the pair lies at 71.58 um, 1.6 um out in the rows, and its via
stacks stand across the M4 escape of every pin at each rail's height. The
maze router found no path around them for four pins in the crowded
rows in front of the macro.

4. Fix
======

``flow/secy_port/macros.tcl`` now places each SRAM so that its west edge
lies 0.24 um east of a strap pair, as the first one already did by
chance: the second SRAM moves from 73.494 um to 77.22 um (a channel of
15.68 um instead of 12 um). ``flow/secy_top/floorplan.tcl`` applies the same
rule to the eight PN bank register files, whose pins are also M4 bars on the
west edge. The partition was then rebuilt from synthesis with the RTL of
commit 77af59e (run port-route-02).

=========================  ===============  ===============
Figure                     port-route-01    port-route-02
=========================  ===============  ===============
Second SRAM west edge      73.494 um        77.22 um
Strap pair to pin edge     1.91 um          0.24 um
=========================  ===============  ===============
