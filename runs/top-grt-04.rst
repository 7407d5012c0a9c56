=====================================================
Run top-grt-04: M7 over the inner partitions
=====================================================

1. Cause
========

In run top-grt-03 the nets between the PN band and the outer partitions
went around the inner partitions through the east margin, and M7 carried
5.2% of its capacity. The global router's resource table shows why. M7 had
no more resources than M6, which the partitions obstruct, because both
counted only the area outside the four partitions (about a fifth of the die)::

   Layer     Direction    Resources     Resources    Reduction (%)
   M6         Horizontal     422704        330128          21.90%
   M7         Vertical       425319        330351          22.33%

The partition's abstract obstructs M1 to M6 only, and the floorplan and
power-grid scripts leave no obstruction or blockage in the database. The
33 M7 straps over a partition take about 11% of its M7 tracks, and the 14%
adjustment of ``grt_adjust.tcl`` applies to the whole die. The cause lies
in the global router itself. Its ``extendObstructions`` step closes the top
layer of the routing range over any block (``CLASS BLOCK``) whose
obstructions reach the layer below it. With M2 to M7 as the range and M6
obstructed, every partition was closed on M7 too, so no guide of any net,
on any layer, lay inside u_port1 or u_port2. The clock and band nets of the
outer partitions could only use the margins.

2. Fix
======

``grt_adjust.tcl`` now ends the global router's signal range one layer
above ``MAX_ROUTING_LAYER`` (M8) and sets that layer's capacity to zero.
M7 is then no longer the range's end, and it stays open over the
partitions. ``grt_restore.tcl``, the new hook after global routing, stops
the flow if any guide lies above ``MAX_ROUTING_LAYER`` and sets the range
back to M2 to M7, because the detailed router takes its layers from the
database. The fix names no layer or coordinate of this floorplan. The check
was seen to fail on the routed database with ``MAX_ROUTING_LAYER`` set to M6
(1,083 guides of 905 nets above it) and on the clock-tree database, which
holds no guides.

With the fix the router found the capacity and gave M8 none::

   M7         Vertical      1069296        811005          24.16%
   M8         Horizontal    1220010             0          100.00%

3. Results
==========

Both runs start from the same clock-tree database (run top-cts-04), take
the global route without its repair (``make do-5_1_grt`` with
``SKIP_INCREMENTAL_REPAIR=1``, four threads), and are timed with the global
route's parasitics in one OpenROAD session per corner, with the partition
view of that corner. The "before" run uses the flow at commit def7daa. Guides
are counted inside each inner partition, 1 um in from its edges, from the
run's ``route.guide``. The band nets are the 392 nets on the M5 pins of
u_port0 and u_port3.

The table below compares the two runs.

======================================  =====================  =====================
Figure                                  Before                 After
======================================  =====================  =====================
Guides over u_port1 on M7 (boxes, um)   0                      123, 10,780
Guides over u_port2 on M7 (boxes, um)   0                      133, 11,656
Guides over both on M2 to M6 (boxes)    0                      61 (1)
M7 demand and usage                     17,322, 5.2%           56,225, 6.9%
Total wire length                       384,218 um             363,625 um
Router time, extra rounds               277 s, 16              159 s, 9
Clock wire to u_port0's pin buffer      321.5 um, 1.1 on M7    95.2 um, all on M7
Clock wire to u_port3's pin buffer      304.4 um, none on M7   96.9 um, 95.8 on M7
Delay of those wires at SS              222.9, 136.3 ps        10.1, 10.4 ps
Slew at u_port0's pin buffer at SS      668.4 ps               39.0 ps
clk pin arrival at SS, u_port0 to 3     558, 280, 278, 445 ps  279, 279, 290, 292 ps
Band nets, total and on M7              62,573, 3,134 um       41,650, 22,933 um
Band nets, median and longest           209, 365 um            123, 312 um
Setup WNS and TNS at SS                 -301.5 ps, -139.2 ns   -145.7 ps, -1.9 ns
Hold WNS at SS                          -217.5 ps              -0.8 ps
Setup WNS at FF                         -77.0 ps               +126.9 ps
Hold WNS at FF                          -230.5 ps              -18.5 ps
Hold at u_port0, u_port3 out_ready, FF  -229.8, -130.3 ps      +11.7, +0.8 ps
Slew and capacitance misses, SS, FF     879, 39                866, 61
======================================  =====================  =====================

(1) Via stacks from M5 to M7 in the bottom 0.97 um of u_port1, which its
abstract leaves unobstructed, next to the channel above u_port0.

The worst setup path after the fix is still the crossbar's response to
u_port0, now through a straight wire::

    10   34.1  557.5  189.0  944.9 ^ _18528_/Y (NAND2x1_ASAP7_75t_R)
     1   31.2  346.7  133.2 1313.9 ^ _22843_/Y (OR4x1_ASAP7_75t_SL)
                            -145.7   slack (VIOLATED)

Its drivers are left unsized in these two runs. The worst hold at FF is on
scan inputs inside the PN banks (``g_bank[5].u_bank.write_word[4]``,
-18.5 ps), away from the partitions. Both are the work of the repair that
the flow runs after global routing.

Of the nets that run in a margin past u_port1 for half its height, 191
remained before and 77 after. Of those 77, all but 6 have their pins within
40 um of that margin, so the margin is their direct way (for example
``scan_in`` from the east edge to u_port0's east end).

4. With the repair
==================

The same database was routed once more with the repair that the flow runs
after global routing (``make do-5_1_grt`` with the ``top-grt`` target's hold
margin of 10 ps, four threads, 904 s). It added 267 buffers on slew, resized
28 cells for setup and inserted 417 hold buffers. Its own session, with both
corners loaded, ended at +1.2 ps of setup and -1.7 ps of hold::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 417 hold buffers.
   grt_restore.tcl: none of 312984 guides above M7

Read as above, it has +2.6 ps of setup and +22.1 ps of hold at SS, and
+0.8 ps of hold at FF (u_port3 ``out_ready``), with six slew misses at SS
and three at FF left. The M7 guides over the inner partitions barely
changed (123 and 135 boxes). The same repair on the detour
was stopped at -223.4 ps of hold after 1,456 hold buffers (run top-cts-04).

5. Not checked
==============

No run was detailed-routed. Whether the detailed router places the M5 to M7
via stacks at the inner partitions' edges, where the guides put them, is
not known, nor whether M8 stays free in the detailed route. A global route
that fails and still writes its database skips ``grt_restore.tcl`` and
leaves M8 in the range. The repeater and the inner pins' delay buffers of
``partition_clocks.tcl`` were sized for the long wire and were kept as they
are. M7 over the partitions got about half the resources per area that it
has outside them, and the rule in the router that halves it was not traced.
Every figure rests on the partition's clock-tree views and is an estimate.
