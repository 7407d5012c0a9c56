=====================================================
Run port-route-02: partition with scan, tree and route
=====================================================

1. Change
=========

The partition was rebuilt from the RTL of commit 77af59e (``out_ready`` on
load-enable registers, ``in_ready`` off the reset bypass), with chains
stitched after global placement (``scan_stitch.tcl``), the second SRAM moved
beside its strap pair (run port-route-01), and hold repair kept off the
buffer tree of ``out_ready``. Eight threads.

2. Clock tree and hold
======================

The first attempt of the tree stage stopped in hold repair:

::

   [INFO RSZ-0046] Found 11000 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8731 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A session of its own at FF counted 4,738 hold misses after the tree, 3,872
of them scan inputs in the beat FIFO, and 515 inputs of the packet input
register. The serpentine scan order ran across the FIFO's 14 gated entries
bit by bit, so each scan path joined two clock-gate subtrees whose arrival
differs by tens of picoseconds, and a direct QN-to-SI path cannot absorb
that. ``scan_stitch.tcl`` now keeps the flip-flops behind one clock gate
together within each band. The input register's misses are real: it sits at
the west edge, clocked about 50 ps after the mean arrival that the input
budget counts from, and takes one hold buffer a bit.

With the new order the stage passed:

=============================  ===============  ===============
Figure                         First order      Gate-grouped
=============================  ===============  ===============
Hold endpoints after the tree  11,000           1,767
Hold buffers inserted          8,731 (stopped)  4,085
Setup after repair, SS         n/a              -1.7 ps
Hold after repair, FF          n/a              +6.7 ps
Utilization after the tree     n/a              57%
=============================  ===============  ===============

3. Global and detailed routing
==============================

Global routing ended with no overflow and 575,392 um of wire. Its repair
then stopped on a net that the hold step had fixed (ODB-0372), so the nets
of ``out_ready`` are now freed before global routing. Run again, the
repair worked through 840 of 2,650 setup endpoints in 12 minutes (-82.4 ps
to -48.3 ps) and was stopped; global routing now skips it and leaves the
repair to the routed database.

Detailed routing stopped 38 minutes in, at pins of both SRAMs:

::

   Failed to find a path between pin u_sc_lookup/u_sa_table/u_macro/rd_out[2] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_sc_lookup/sa_read\[2\] in worker of routeBox ( 43890 63840 ) ( 47880 67830 ).

4. Diagnosis and fix
====================

Both SRAMs failed this time, so the strap pair of run port-route-01 was not
the whole cause. The SRAM pins are 24 nm M4 bars at a 48 nm pitch, centred
12 nm above a multiple of 48 nm from the macro's origin. The partition's M4
tracks lie at half a pitch (24 nm offset, ``tracks.tcl``), so that the top
can mirror the partition, and at the row-aligned height of 66.96 um every
pin centre sat 12 nm off its track: a wire on the nearest track overlaps
half the pin and comes within spacing of the next. ``macro_tracks.tcl``
now moves each SRAM down by whole rows until its pin centres lie on M4
tracks (six rows, to 65.34 um), and the top's PN banks up by one row (to
197.1 um). The partition was rebuilt from macro placement (run
port-route-03).
