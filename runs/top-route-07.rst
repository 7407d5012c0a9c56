======================================================================
Run top-route-07: one clock buffer per register file, to sign-off
======================================================================

1. Change
=========

The top built inside the ``make signoff`` of run make-signoff-02 (clean
clone of commit 6086c4d), on the views of port-route-16's finished
database. Against top-route-06, one change reaches the top: each register
file of the PN store gets one clock buffer for all its clock pins, at the
pins (``SRAM_CLOCK_BUFFERS = macro``, commit b9a5d47), since two buffers
of one file beside ``clkbuf_leaf_127_clk_regs`` carried top-route-06's
worst VSS drop (2.170%).

The run was cut off in its detailed route when the session of
make-signoff-02 ended. In the next session the same clone, with its
results up to global routing kept, was resumed with ``make top-final
TOP_CORES=10``, which began again at the detailed route; the top's sign-off
(``make signoff-top SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``) and the own
checks followed, as ``make signoff`` runs them.

2. Flow
=======

* Global route (from make-signoff-02): no overflow, setup -29.4 ps at
  ``u_port0/out_ready`` after its repair, hold +10.0 ps.
* Detailed route: 1 h 6 min 47 s on 10 threads, 13 iterations (violations
  11,605, 2,690, 2,204, 268, ... 17, 0), peak 16.4 GB. The resumed
  ``top-final`` took 4,727 s in all.
* Route ECO: setup -33.4 to -23.0 ps (32 cells faster), hold +3.9 to
  +5.1 ps (5 slower), SLVT 17.72% of 26,928 cells; three partition input
  pins left over the views' 80 ps limit (``u_port3/scan_in[1]`` 139.3 ps,
  ``u_port1/in_valid`` 83.1 ps, ``u_port2/in_valid`` 82.1 ps), which a
  threshold swap cannot reach.

3. Sign-off
===========

The whole run (``signoff run signoff/secy_top.toml -j 10 --record``,
2,484 s): **SIGNOFF FAIL**, 25 checks passed; failed: ir; open: slack,
electrical, levels.

=======================  ============================  ============================
Figure                   top-route-06 (7c8d7f3)        top-route-07 (6086c4d)
=======================  ============================  ============================
Setup, SS                -26.8 ps, 5 endpoints         -23.0 ps, 4 endpoints,
                                                       -64.3 ps, ``p3_out_ready``
Hold, FF                 +7.0 ps                       +8.2 ps
Clock-pin slew           43.25 ps                      pass
IR drop, VDD / VSS       1.822% / 2.170%               1.897% / 2.057%
Electrical               5 pins over 80 ps at SS       3 pins over at SS
                                                       (``u_port3/scan_in[1]``
                                                       139.3 ps)
DRC, LVS, gate level     pass                          pass
Power (workload, TT)     169.6 mW                      169.6 mW
=======================  ============================  ============================

* IR: the worst VSS drop moved from ``sram_clkbuf_12``/``13`` (two
  buffers of one file) to ``sram_clkbuf_4`` at (106.92, 237.33) um,
  14.4 mV; VDD's worst is ``sram_clkbuf_3`` at (85.32, 237.6), 13.3 mV.
  The one-buffer change took 0.113 points off the VSS drop; the check
  still fails by 0.057 points.
* Power: both runs count each ``secy_port`` with the 23.64 mW of its own
  run (sign-off's note on the check); the 74.8 mW that runs/signoff.csv
  held came from an older run without them (top-route-06, section 3).
* Slack: the partition's own ``out_ready`` miss read through its view
  (``secy_port:slack``).
* Electrical: ``in_valid`` of ``u_port0`` now passes, and
  ``u_port2/cfg_wdata[5]`` (192.8 ps before) is gone.

4. Own checks
=============

``make check-targets`` passed (7 s): utilization 54.91%, SLVT 15.15% in
the partition and 17.72% in the top, all margins and channels.

``make flat-sta`` on the sign-off netlists and parasitics of both levels
(212,472 instances, every driver annotated) fails:

* setup -25.3 ps at SS in func and capture (TNS -14.33 ns);
* hold -1.2 ps at SS (TNS -5.1 ps) in func, capture and shift; at FF hold
  meets (+1.5 ps);
* boundary arrival at SS: the top's ``g_bank[4].u_bank.older_word[57]``
  47.9 ps and the partitions' beat FIFO read-select copies 49.0 to
  50.9 ps from the mean clk arrival (563.9 ps), against 45.5 ps.

The remaining own checks (check-ir, scan-shift, xsim, handoff) of the
resumed run are in make-signoff-02, section 3.

5. GDS merge of the via cells
=============================

The hand-off's GDS check stopped on this run's top GDS: the partition's via
cells (``VIA_VIA12`` and 15 others) carry the names of the top's own, and
the merge joined them, so each held its shapes twice. From the commit after
06e00a2, ``scripts/partition_gds.py`` gives the partition's via cells the
prefix ``secy_port_`` (the SRAM macro keeps its name, which the merge looks
up), ``scripts/handoff.py`` compares them under their own names, and a new
partition GDS copy removes the top's merged GDS so that the flow merges it
again.

On this run's clone, with those three files copied in, the copy renamed 16
via cells, ``make top-final`` merged the top's GDS again (19 s, no orphan
cell), and ``handoff.py gds`` passed on it (4 copies, 602,991 shapes in
3,064 cell layers as in the partition's own GDS), while it still stops on
the GDS merged before. ``signoff run signoff/secy_top.toml --only lvs`` on
the new GDS passed (7 of 7 items, 434 s). The DRC check was not run on it.
