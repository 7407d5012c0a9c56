===============================================================
Run make-signoff-02: make signoff on a clean clone of 6086c4d
===============================================================

``make signoff TOP_CORES=10 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 6086c4d with an empty build folder, started at 09:38 UTC. The
machine of this run routes about 2.3 times slower than that of
make-signoff-01 (a 2.0 GHz Xeon with 15 cores and 47 GB).

1. Partition
============

``port-final`` took 14,730 s (4 h 5 min) on 12 threads, against 6,834 s in
make-signoff-01. Every stage gave the same figures as port-route-16, from
which no partition input differs: global route setup -5.086 ps after its
repair, the detailed route's violations 24,179, 3,549, 2,689, 71, 7, 3, 3
and 0, and the route ECO's -9.4 ps setup, TNS -316.2 ps, hold +5.4 ps, 64
cells faster, SLVT 15.15% of 46,381 cells.

=====================  ==================  ==================
Step                   make-signoff-01     make-signoff-02
=====================  ==================  ==================
Synthesis              1 min 17 s          1 min 53 s
Floorplan and grid     1 min 34 s          4 min 6 s
Placement              9 min 44 s          15 min 30 s
Clock tree and repair  4 min 38 s          6 min 7 s
Global route, repair   7 min 9 s           12 min 29 s
Detailed route         1 h 23 min 57 s     3 h 15 min 48 s
Route ECO and fill     1 min 46 s          3 min 36 s
Report and GDS         3 min 24 s          4 min 55 s
=====================  ==================  ==================

A clean-clone CI run shared the machine during synthesis, floorplan and
placement.

2. Sign-off and top
===================

The partition's sign-off run and the top's flow started at 13:43 UTC side
by side. The partition's whole run (``signoff run signoff/secy_port.toml -j 5
--record``) took 3,425 s and ended **SIGNOFF OPEN** with 26 checks passed
and ``slack`` and ``ir`` open, both on their pending rows::

    fail setup/func/SS: -0.009527 ns (at least 0), out_ready to
        u_out_stage/g_data[1].u_lane/value[1]$_DFF_P_/D; 93 of 27663
        endpoints miss, by 0.3242 ns in all
    fail drop/VSS: 0.45029 % (at most 0.4), 3.15 mV at sram_clkbuf_0
        (48.6, 91.26)

The figures it wrote to runs/signoff.csv equal those already there from
the run at f9eb632 on port-route-16's database.

The top (run top-route-07) is built on port-route-16's views with one clock
buffer for each register file at its pins (``SRAM_CLOCK_BUFFERS = macro``,
commit b9a5d47). Its stages to global routing took 47 min on 10
threads beside the partition's sign-off (clock tree 16 min 21 s, global
route 9 min 7 s). The tree put each register file's buffer 2.6 to 22.1 um
from the leaf buffer whose input net feeds it; the file whose two buffers
carried top-route-06's worst VSS drop now has one, 4.7 um from
``clkbuf_leaf_127_clk_regs``. After its repair the global route read setup
-29.4 ps at ``u_port0/out_ready`` (4 endpoints, TNS -95.7 ps) and hold
+10.0 ps, against -30.4 ps in top-route-06. Its detailed route began at
about 14:35 UTC; it and the runs after it had not ended when this record was
written.

3. Resumed: the top to sign-off and the own checks
==================================================

The session that ran make-signoff-02 ended during the top's detailed route.
In the next session the same clone, with the partition's results and
sign-off and the top's results up to global routing kept, was resumed at
16:25 UTC with the steps that ``make signoff`` runs after that point:
``make top-final TOP_CORES=10`` (which began again at the detailed route),
``make signoff-top SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``, then
check-targets, flat-sta, check-ir, scan-shift, xsim and handoff. The clone
holds no change but the ``runs/signoff.csv`` that the recording runs wrote.
So this is one ``make signoff`` at 6086c4d, made in two sessions, not a run
that fits one.

=====================================  ==========  ======
Step (``build/signoff/times.txt``)     Time        Exit
=====================================  ==========  ======
port-final                             14,730 s    0
signoff secy_port                      3,425 s     0
top-final, resumed from 5_2_route      4,727 s     0
signoff secy_top                       2,484 s     2
check-targets                          7 s         0
flat-sta                               2,306 s     2
check-ir                               0 s         2
scan-shift                             213 s       0
xsim                                   88 s        0
handoff                                783 s       2
=====================================  ==========  ======

The top's flow and sign-off are in ``top-route-07.rst``: **SIGNOFF FAIL**,
25 passed; failed: ir (VSS 2.057%); open: slack (-23.0 ps at
``p3_out_ready``), electrical (3 partition input pins over 80 ps), levels.

Own checks on the final databases of this run:

* ``check-targets``: pass.
* ``flat-sta``: fail in func, capture and mbist at SS (setup -25.3 ps,
  TNS -14.33 ns, into ``u_port3``'s output register lanes; hold -1.2 ps at
  ``u_port1``'s beat FIFO read-select copies; boundary arrival 47.9 to
  50.9 ps against 45.5 ps), and in shift at SS (hold -1.2 ps); pass at FF
  in every mode. No driver without parasitics.
* ``check-ir``: fail. Partition 0.289% / 0.450%, top 1.897% / 2.057%;
  both levels at 1.25 times the workload's power 2.732% on VDD (pass) and
  3.134% on VSS (limit 3%).
* ``scan-shift``: pass, 64 chains of 901 to 905 flip-flops, 1,161 shift
  cycles. ``xsim``: pass.
* ``handoff``: the partition's views and manifest were written; the top's
  GDS check stopped: ``secy_port in build/secy_top/results/.../6_final.gds
  differs from build/handoff/secy_port/secy_port.gds in 21 cell layers,
  first ('VIA_VIA12', 19, 0): 2 against 1 shapes``. The top's own via
  cells and the partition's carry the same names, so the GDS merge joins
  them and each such via cell holds its shapes twice, as the standard cells
  did before ``scripts/partition_gds.py`` emptied them. Sign-off's DRC and
  LVS of the top passed on that GDS.

``make signoff`` ended with exit status 1 at 18:22 UTC. Counted from its
steps, it takes about 8 h on this machine: port-final 4 h 5 min; the
partition's sign-off 57 min, with the top's flow to global route (47 min)
beside it; the top from its detailed route 1 h 19 min; the top's sign-off
41 min; the own checks 56 min. The part of the first session's detailed
route that was cut off is not counted.
