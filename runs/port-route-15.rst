=====================================================
Run port-route-15: head slot copies as load registers
=====================================================

1. Change
=========

The partition was rebuilt from synthesis at commit 1d62b36 on 12 threads.
The SecTAG builder's release pointer and both head slot copies are
``secy_load_register`` instances with their own load and hold selects, for
the -7.9 ps path of port-route-14's sign-off. The scan chains are of 905
(15 chains of 905 and a segment of 74 over 13,649 flip-flops). The tree put
the ungated registers 5.1 ps after the gated ones without a balance buffer.

2. Global route
===============

The global route had no overflow (43.32% of the resource used) at 55%
utilization (9,142 um2). The flow's figures, both corners in one session:

=========================  ==============  ==============
Figure                     port-route-14   port-route-15
=========================  ==============  ==============
Setup WNS (ps)             -9.75           -2.0
Setup TNS (ns)             -0.122          -0.009
Failing endpoints          362 before      36 before
                           repair, 52      repair, 9
                           after           after
Hold WNS (ps)              +10.0           -3.7
=========================  ==============  ==============

The worst setup endpoint is now an output register lane
(``u_out_stage/g_data[1].u_lane/value[0]``). The hold repair stopped at
-3.7 ps (TNS -28.7 ps) at the beat FIFO's select flip-flops
(``u_beat_fifo/g_select[5].u_select_low/value[4]``), whose clocks come two
skew buffers after their leaves.

3. Not run
==========

Detailed routing was started at 00:07 and had not ended when this record
was written. No sign-off run exists for this database.
