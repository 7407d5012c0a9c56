=====================================================
Run port-route-03: partition with SRAM pins on tracks
=====================================================

1. Change
=========

The partition was rebuilt from macro placement with both SRAMs six rows
lower (65.34 um), where their M4 pins lie on M4 tracks (run port-route-02),
and with the global route's repair skipped. Eight threads; the top's route
ran beside it on six.

2. Results by stage
===================

The table gives the flow's own figures at SS (setup) and FF (hold). Up to
the tree they use placement parasitics, at global routing the global
route's.

=====================  ==========  ==========  =========  ==============
Stage                  Setup (ps)  Hold (ps)   Instances  Utilization
=====================  ==========  ==========  =========  ==============
Placement              +23.2       -10.0       40,414     53.2%
Clock tree, repaired   -3.6        +9.8        43,757     56.8%
Global routing         -235.7      -26.1       47,697     58.7%
=====================  ==========  ==========  =========  ==============

The tree stage found 1,731 hold endpoints and inserted 3,939 hold buffers.
Its setup repair took 15 minutes, from -105.7 ps. Global routing converged
in 280 s with no overflow and 587,756 um of wire.

The worst path at global routing runs from the beat FIFO's read select
through the 14-way head multiplexer into the SecTAG builder's carry lanes.
Its slews reach 362 ps and 646 ps on two nets, where the global route's
wires are far longer than placement estimated:

::

   u_beat_fifo/place6109/A (BUFx3_ASAP7_75t_L)     slew 361.94  delay 112.61
   u_tag_builder/_1751_/A1 (AO22x1_ASAP7_75t_R)    slew 645.51  delay 215.92
   -235.72   slack (VIOLATED)

3. Detailed routing
===================

No pin access failed: the SRAM pins on tracks removed DRT-0255. The first
iteration of detailed routing took 76 minutes (7 h 41 min of CPU) and ended
with 27,396 violations:

::

   [INFO DRT-0199]   Number of violations = 27396.
   [INFO DRT-0267] cpu time = 07:40:40, elapsed time = 01:16:10, memory = 17574.38 (MB), peak = 19226.45 (MB)

The second iteration had reached 10% after 15 minutes, with no fall in the
count, and was stopped to leave the machine to the top's route and to CI,
because it could not end within the session. The partition therefore has no
routed database, GDS or final views from this run.

4. Diagnosis
============

The partition is routed at 58.7% utilization with 3,939 hold buffers, 512-bit
data paths on both sides and the beat FIFO's 14 x 521 gated entries in the
middle; the first iteration's count and time say that the routing is
congested, and the global route's long wires on the head multiplexer say
where. What follows from it, for the next run:

* fewer hold buffers. The clock-tree database holds 3,748 cells named
  ``hold*``; 1,554 of them drive another hold buffer, and the last of each
  string end at 950 scan inputs and 614 data inputs (629 more drive other
  buffers). By the module of their loads: the packet input register
  (``u_port_in``, 564, at the west edge and clocked about 50 ps after the
  mean arrival in run port-route-02), the beat FIFO (335), the PN client
  (304) and the rule registers (185);
* the beat FIFO's select fan-out (26 and 24 loads on the read select
  inverters) and the head multiplexer's placement against the SecTAG
  builder;
* the partition's size, 47,697 instances against a plan of about 25,000.
