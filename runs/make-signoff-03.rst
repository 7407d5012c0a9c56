==================================================================
Run make-signoff-03: the constraints for flat timing, one make signoff
==================================================================

``make signoff TOP_CORES=10 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 62f99c4 with an empty build folder, started at 02:02 UTC on the
machine of port-route-18 (a 2.6 GHz Xeon, 15 cores, 47 GB). The clone did
not sit beside the locked limits, so sign-off's ``lock`` check reported
itself not applicable in this run. The partition is also called
port-route-19 and the top top-route-09 in the run table.

1. Causes
=========

``make flat-sta`` on port-route-18 and top-route-08 failed (run record
top-route-08). The failing endpoints of ``func`` at SS, read by start and
end in a flat ``sta`` session on the same netlists and parasitics (5,000
endpoints, scripts outside the project):

=====================================================  =========  ==========================
Start, end                                             Worst      Cause
=====================================================  =========  ==========================
``p*_out_ready`` into the output lanes, carry lanes,   -10.0 ps   derate over the top's
descriptor bytes, empty flag copies (about 900                    clock insertion; view
endpoints)                                                        without derate
bank data registers into ``response_exhausted``,       -12.4 ps   HB4xp67 hold buffer on
``response_pn``                                                   the pin, 124 ps at SS
bridge register into ``u_port0``'s                     -5.9 ps    HB4xp67 hold buffer,
``rule_write_data``                                               114 ps at SS
``p*_in_sop``, ``p*_in_valid`` into ``occupancy``      -4.8 ps    as ``out_ready``
hold, ``p0_out_ready`` into the read-select copies     -3.7 ps    copies two buffers late
=====================================================  =========  ==========================

* A path from a top port is timed against the budget's reference register
  at its late arrival and captured at the early one, with no reconvergence
  credit. Across the top's clock insertion ahead of a partition (about
  270 ps at SS) the 5% derates cost about 27 ps more than in the partition
  alone, of which the top's 40 ps allowance returned about 10 ps. The
  partition's timing view is written without the derate, so the top's own
  sign-off met these paths.
* The hold buffers sat on the band inputs because their minimum input
  delay was 0, while hold through ``pn_rsp_*`` met by at least 108 ps and
  through ``cfg_*`` by at least 57 ps at FF in flat timing.
* Setup into the read-select copies read +62.8 ps and out of them
  +159.5 ps, so their second clock buffer was not needed; they also lay
  53.4 to 60.6 ps after the flat mean clock arrival.

2. Changes
==========

* a7ea097: one select-copy clock buffer (``register_balance.tcl``); a
  minimum input delay of 40 ps on ``pn_rsp_valid``, ``pn_rsp_exhausted``
  and ``pn_rsp_pn`` (SDC and the partition's sign-off port entry); a
  flow-only margin on ``out_ready`` (partition 20 ps, top 10 ps).
* 62f99c4: the same minimum on ``cfg_valid``, ``cfg_write``, ``cfg_addr``
  and ``cfg_wdata``; the flow margin (``FLOW_INPUT_MARGIN``) on every frame
  input. Sign-off, the timing views and flat timing read the budgets
  themselves.
* 59d1b1e, after this run's partition sign-off (section 4): the minimum
  applies in shift mode as well.

3. Partition build (port-route-19)
==================================

``port-final`` took 7,550 s on 12 threads, the detailed route 1 h 34 min
(eight iterations: 15,395, 3,017, 2,384, 69, 17, 13, 13 and 0
violations; peak 23.7 GB). For 28 minutes of it a trial below took three
more threads.

The flow's figures include its 20 ps margin on the frame inputs; the
figures in brackets are against the budgets themselves.

=====================  ===================  ===================
Stage                  port-route-18        port-route-19
=====================  ===================  ===================
global route, setup    -6.55 ps             -34.5 (-14.7) ps
routed, before ECO     n/a                  -32.3 (-12.3) ps
after route ECO        +2.5 ps              -22.3 (-2.3) ps
sign-off setup, SS     +2.2 ps              -5.3 ps
=====================  ===================  ===================

At global route (real budgets, own session on ``5_1_grt.odb``) the worst
slack by port group was: ``out_ready`` -14.7 ps (output lanes), ``in_*``
controls +14.4, ``in_data`` +42.1, ``pn_rsp_*`` +73.8, ``cfg_*`` +128.3
(before: the hold buffers), outputs ``out_*`` +99.8, ``in_ready`` +72.6,
band outputs +60.9, register to register +52.4. Hold at global route:
``in_data`` +0.8, ``out_ready`` +10.1, ``pn_rsp_*`` +9.2, ``cfg_*``
+11.2 ps. The hold repair after global routing inserted 260 buffers at
510 endpoints. The route ECO swapped 464 cells faster and 4 slower (77
capture clock leaves one flavour slower for setup); SLVT 16.22% of
46,275 cells.

The margin did not buy setup at ``out_ready``: the path (input buffer, a
chain of BUFx12f, an inverter, AND2x4, the lane's AO22x2) was already
SLVT throughout, and the repair at global route ended at -14.7 ps against
-6.55 ps without the margin in port-route-18.

Trial (not kept): registers that capture ``out_ready``
------------------------------------------------------

On this run's placement, with three threads beside the detailed route,
the clock-tree stage clocked every register that ``out_ready`` reached
with negative slack (976 of them, the select copies aside) through one
BUFx4f after its leaf, about 20 ps later. At global route: ``out_ready``
setup -9.5 ps (against -14.7 ps), but the output lanes spread from
+18.5 to +55.9 ps after the mean clock arrival, beyond the 45.5 ps port
skew that sign-off allows, and hold from ``out_ready`` into
``u_tag_builder/extra_pending`` read -15.8 ps, where the flow keeps hold
buffers off ``out_ready``'s tree. The change was reverted.

4. Partition sign-off
=====================

``signoff run signoff/secy_port.toml -j 5 --record`` inside ``make
signoff`` (2,191 s): **SIGNOFF FAIL, 26 checks passed, failed: slack**.

* setup -5.3 ps at SS in ``func``, ``capture`` and ``mbist``, from
  ``out_ready`` into ``u_out_stage/g_data[60].u_lane/value[4]``, 27 of
  27,663 endpoints, 50.5 ps in all;
* hold in ``shift`` -28.7 ps (SS), -23.7 (TT), -21.8 (FF) from
  ``pn_rsp_pn[10]`` into ``u_pn_client/response_pn[10]``, 55 endpoints:
  the new minimum was given in the functional modes only. Commit 59d1b1e
  gives it in shift mode too.

The same database signed off at 59d1b1e (a clone of that commit with the
partition's build folder linked in): **SIGNOFF FAIL, 26 checks passed,
failed: slack**, only the setup miss above left (69 of 72 slack items
pass). With the pending row of a8cd289, the same database signed off at
ce42322 reads **SIGNOFF OPEN, 27 checks passed, open: slack**, and the
top's ``levels`` check then reads OPEN too (``--only levels``), since the
partition's miss is listed at its own level.

Other figures, the same in both runs: utilization 54.90%, power
23.61 mW, IR drop 0.352% (2.46 mV), clock-pin slew 37.9 ps, port skew
24.1 ps (32.4 ps in port-route-18), hold in ``func`` +11.3 ps (SS),
+5.5 ps (FF), DRC, LVS, routing, electrical, equivalence, gate level,
bench, coverage and mutants pass.

5. Top build (top-route-09)
===========================

``top-final`` took 5,035 s on 10 threads, beside the partition's sign-off
for its first 36 minutes: global route 11 min (setup -30.8 ps with the
flow's 10 ps margin on the frame inputs), detailed route 44 min (14
iterations: 9,199, 2,481, 2,412, 325, 190, 169, 167 five times, 20, 17,
17 and 0 violations; peak 17.1 GB). The trim after global routing set 8
balance buffers to SLVT, the pin buffers of ``u_port1`` and ``u_port2`` to
SLVT, and read the partitions' registers within 5.2 ps of the top's at
slow and fast. The route ECO read setup -2.0 ps and hold -9.5 ps on the
routed top and left setup 0.0 ps and hold -8.4 ps (11 cells faster, 3
slower; SLVT 16.71% of 27,707 cells).

6. Top sign-off
===============

``signoff run signoff/secy_top.toml -j 10 --record`` (1,589 s): **SIGNOFF
FAIL, 26 checks passed, failed: slack, levels**.

* hold -5.9 ps at FF and -2.4 ps at TT in every mode, from
  ``p3_out_ready`` to ``u_port3/out_ready``, one endpoint. The new
  partition's view asks about 5 ps more hold at ``out_ready`` on the fall
  arc (104.9 ps against 99.5 ps at FF), and the top's flow, closing
  ``p*_out_ready`` 10 ps inside its setup budget, left the path as it was;
* ``levels``: the partition's report says FAIL.

Setup met (worst 0.0 ps), IR 1.781% (12.5 mV; limit 2.0%), clock-pin
slew 37.2 ps, port skew 19.6 ps, power 169.4 mW, DRC, LVS, electrical and
clocks pass.

7. Flat timing
==============

``make -j4 flat-sta`` on this run's sign-off netlists and parasitics (every
driver annotated), beside the ``flat-sta`` step of ``make signoff``
itself:

=====================  ====================  ==================================
Item                   top-route-08          this run
=====================  ====================  ==================================
setup, SS              -12.4 ps, -2.37 ns    -21.5 ps, -8.52 ns
                                             (``u_port0`` lanes, ``out_ready``)
hold, SS               -3.7 ps               -4.0 ps (``u_port3/output_empty``)
hold, FF               -3.8 ps               -11.8 ps (same)
boundary arrival, SS   53.4 to 60.6 ps       45.8 to 67.6 ps (select copies)
boundary skew, SS      6.8 to 14.0 ps        17.0 to 38.8 ps (passes)
band inputs            -12.4 ps, -5.9 ps     not among the failing endpoints
=====================  ====================  ==================================

The band paths are answered: no ``pn_rsp_*`` or ``cfg_*`` path is among the
worst. The frame inputs are not: the partition's own setup at
``out_ready`` got worse (section 3), and the top's hold miss at
``p3_out_ready`` carries into flat timing at ``output_empty``. The
partitions' registers also lie 17 to 39 ps after the top's in flat
timing at SS, where the trim read 5.2 ps from the views' mean arrivals,
so the select copies, one buffer late, still come up to 67.6 ps after the
flat mean. Read at the first buffer inside each partition in a flat
session at SS (midway between late and early), the clock reaches
``u_port0`` at 292.5 ps, ``u_port1`` at 299.8, ``u_port2`` at 308.0 and
``u_port3`` at 313.7 ps: a 21 ps gradient along the trunk that the trim,
reading the global route's estimate, saw as -5.2, +0.1, +1.9 and -3.1 ps
from the top's registers. The detailed route made the trunk to the far
partitions slower than estimated, and nothing trims the balance again
on the routed top.

8. Times and what did not finish
================================

=====================  ==========
Step                   Time
=====================  ==========
port-final             7,550 s
signoff secy_port      2,191 s
top-final              5,035 s (beside the partition's sign-off)
signoff secy_top       1,589 s
check-targets          2 s, passed (18 of 18)
flat-sta               1,157 s, failed (section 7)
check-ir               0 s, passed (6 of 6)
scan-shift             130 s, passed
xsim                   56 s, passed
handoff                701 s, passed
=====================  ==========

``check-targets`` read utilization 54.90% (target 54% within 2.28),
SLVT 16.22% in the partition and 16.71% at the top (at most 32%), and both
channels 5.46 um (at most 10 um).

``check-ir`` read 2.632% on VDD and 2.618% on VSS over both levels at 1.25
times the workload's power (at most 3%), from the partition's 0.352% /
0.314% and the top's 1.754% / 1.781% at the workload's power.
``scan-shift`` traced 64 chains (16 in each partition, 905 flip-flops
long, every ``clk`` and ``pclk`` flip-flop on a chain) and shifted them in
1,161 cycles; ``xsim`` found every control output known after reset.

``make signoff`` started at 02:02 UTC and ended at 06:33 UTC (4 h 30 min)
with exit status 1, from the two sign-off runs and flat timing.
``handoff`` wrote and checked both levels' views with their manifests. A clean-clone ``.ci/run`` with an
empty HOME passed at a8cd289 in 1,310 s beside it.

9. Outcome and next steps
=========================

Neither level signs off at this commit, where port-route-18 and
top-route-08 (abd3449) both did. What the run settles:

* the 40 ps minimum on ``pn_rsp_*`` and ``cfg_*`` removes the band classes
  from flat timing, with no hold miss at those pins in the top's sign-off;
* the flow margin on the frame inputs did not help the partition's
  ``out_ready`` setup, and at the top it took away the room that hold
  repair had at ``p*_out_ready``;
* one select-copy buffer still leaves the copies 45.8 to 67.6 ps after the
  flat mean, since the partitions came out late against the top in flat
  timing.

Next: take the flow margins out again (both levels), trim the partition
balance once more in the top's route ECO on extracted parasitics (by
threshold flavour, as after global routing, so that no wire changes), and
give the ``out_ready`` lanes their time from the clock inside the port
skew limit, or restructure the buffer tree of ``out_ready`` in the
partition.
