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

3. Detailed route
=================

The detailed route of the global-route database above ran on 12 threads
(``make do-5_2_route`` and the following stages, so that synthesis was not
run again) and ended with no violation after 7 iterations in 1 h 19 min
(port-route-14: 1 h 50 min), peak 22.7 GB.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          23,697      16.2
1          3,670       24.5
2          2,904       19.8
3          134         11.2
4          27          2.6
5, 6       1, 1        2.5
7          0           2.5
=========  ==========  =======

4. Route ECO
============

The route ECO (``flow/secy_port/route_eco.tcl``) ran three times on the
same routed database; the first two results were discarded.

* At commit 33256f1 the stage read setup -8.7 ps (TNS -401.9 ps) and hold
  -0.7 ps, both corners in one session. Its new slew round made 6 drivers
  faster and left no pin within 20 ps of its limit; 57 faster cells took
  TNS to -328.3 ps with the worst path unchanged. The first hold round
  (20 slower cells) took setup to -22.9 ps, and the new guard undid it.
  Its printed path showed why: the input budgets counted from a register
  behind ``u_pn_client/g_slot[7].u_lookup_gate`` whose clock buffers the
  round had slowed. The path drivers included the clock network, which
  the earlier stage also swapped (13 of 16 slower cells on port-route-14).
* The clock network is now skipped (commit 78845eb). Reading a pin's
  clocks between two paths' pins stopped the timer with an assertion, so
  the pins are gathered first.
* The third run: slew round 6 faster; setup rounds 57 faster (TNS -401.9
  to -328.3 ps, setup -8.7 ps unchanged); hold rounds 13 slower, hold -0.7
  to +3.4 ps; SLVT 15.15% of 46,387 cells; no pin over its slew limit.
  The fill, the final report and the GDS followed (``6_final``).

5. Sign-off
===========

Whole run at commit cd4242c (``signoff run signoff/secy_port.toml -j 5
--record``, 26 min 24 s, beside the top's flow on 10 threads): SIGNOFF FAIL
with 24 checks passed. Failed: ``electrical``, only because its pending row
no longer covered a miss (removed in the next commit), and ``ir``. Open:
``slack`` and ``clocks``.

=======================  ============================  ============================
Figure                   port-route-14 (14713d8)       port-route-15 (cd4242c)
=======================  ============================  ============================
Setup, SS                -7.9 ps, 30 endpoints,        -6.5 ps, 51 endpoints,
                         -97.7 ps                      -157.7 ps
Hold, FF                 +5.0 ps                       +5.4 ps
Slew over the limit      29 scan inputs, 361 ps        none
Port skew, SS            67.5 ps (at most 45.5)        35.3 ps (read-select copies
                                                       listed as clocked apart)
Clock-pin slew, TT       48.0 ps                       60.75 ps at 2 pins
IR drop, VDD / VSS       0.288% / 0.306%               0.29% / 0.465%
Utilization              55.05%                        54.91%
DRC, LVS, routing        pass                          pass
=======================  ============================  ============================

* Setup: ``out_ready`` to the output register lanes
  (``u_out_stage/g_data[1].u_lane/value[3]``). ``out_ready`` reaches the
  512 lanes' hold enable through an inverter, a BUFx12f with a fan-out of
  25 and an AND2 with a fan-out of 9, all SLVT, and the lanes' leaf is
  clocked at 274.7 ps against the 308.1 ps of the register that the port
  budgets count from. The SecTAG builder's head slot copies, worst in
  port-route-14, no longer appear among the worst paths.
* Clock-pin slew: 60.75 ps at TT at 2 pins, worst
  ``u_sc_lookup/sram_write_data[36]/CLK``, on one register-tree leaf.
* IR: the worst VSS drop (3.26 mV) lies at ``clkbuf_5_13__f_clk_regs``
  (61.45, 68.58 um), in the top row under the first SC-table SRAM's halo,
  beside two placement buffers of the SecTAG builder; the next worst
  points lie in the same row. The grid is that of port-route-14.

6. Not run
==========

The fixes for the three open items need a new clock tree (the output
register's leaves later, a faster or smaller leaf at the slew pins, no
tree buffer in the row under the SRAM), and with it a new detailed route
and a new top. The top was built on this database's views.

7. Trial: the output register clocked later
===========================================

A copy of ``register_balance.tcl``, not committed, gave each leaf net of
the output register (``u_out_stage``) one BUFx4f of its own ahead of the
register's clock pins, as the read-select copies have two. It ran from this
run's placement through the clock tree and global route on 4 threads, in a
build folder of its own. The 1,363 output register flip-flops came 332.4 to
360.1 ps at the placement estimate (ungated mean 320.3 ps). The flow's
global-route figures after repair: setup -6.2 ps, with the worst endpoint
moved to the beat FIFO's read pointer
(``u_beat_fifo/u_read_pointer/value[4]``), 55 endpoints, TNS -115.2 ps
(this run: -2.0 ps, 9 endpoints, -9 ps); hold +9.3 ps, within the 10 ps
margin (this run: -3.7 ps); no overflow (43.64%). The trial was not routed.
The read pointer takes ``out_ready`` as well, so the three groups that
capture it (output register, read-select copies and read pointer) want one
plan for their clock arrivals rather than a buffer each.

