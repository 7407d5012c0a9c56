=====================================================================
Run make-signoff-04: the four RTL mends laid out at both levels
=====================================================================

Both levels built again from empty build folders on a new machine of the
same kind (2.6 GHz Xeon, 15 cores, 47 GB), after the mends of the beat FIFO's
schedule, the configuration bridge, the MBIST status and the event register
decode. The partition was built by ``make port-final`` in a clone of commit
9fc2e28 (the beat FIFO mend and the flow margins taken out), 17:40 to 20:06
UTC. The clone was then moved to commit acab8af, which changes no file that
the partition's flow reads, and ``make signoff TOP_CORES=10
SIGNOFF_FLAGS=--record`` ran from there with the partition up to date. The
clone sat beside the locked limits, so sign-off's ``lock`` check ran. The
partition is port-route-20 and the top top-route-10 in the run table.

1. Changes since make-signoff-03
================================

* RTL, each with the bench test that failed before it: the beat FIFO drops a
  reserve release that a schedule floor has absorbed (lengths run, frame 20
  of the backlog sequence left after 19 cycles); the bridge holds a core
  reset until ``pclk`` answers it and takes a request only after seeing it
  low (rst_n run, a PN sent twice); the MBIST fail bits are kept through
  ``rst_n`` (tap_mbist run, a failing run read as a pass); the event
  registers ignore ``paddr[1:0]`` (config run).
* Constraints and flow: the flow margin on the frame inputs
  (``FLOW_INPUT_MARGIN``) is gone from both levels.
* The beat FIFO gains 16 absorbed flags, so the partition has 13,665
  registers (13,649 before).

2. Partition build (port-route-20)
==================================

``port-final`` took 8,761 s on 12 threads, the detailed route 1 h 44 min
(eight iterations: 15,445, 3,010, 2,428, 58, 3, 1, 1 and 0 violations;
peak 23.8 GB). For most of the detailed route, function runs of the mends
and a CI run took three to six more threads.

=====================  ===============  ================================
Stage                  make-signoff-03  this run
=====================  ===============  ================================
tree, setup (flow)     n/a              -2.8 ps
global route, setup    -14.7 ps         -23.5 ps (117 endpoints)
routed, before ECO     -12.3 ps         -32.1 ps
after route ECO        -2.3 ps          -20.6 ps, hold +2.3 ps
sign-off setup, SS     -5.3 ps          -20.9 ps (83 endpoints)
=====================  ===============  ================================

The global-route figure was read in a session of its own on
``5_1_grt.odb`` with the constraints sourced again: every failing endpoint
starts at ``out_ready``, 112 in the beat FIFO's select copies and 5 in the
read pointer. The flow's own report read -49.6 ps there, because the
constraints written after the tree keep the reference register that the
tree stage picked (an entry register at 357 ps), later than the mean of the
routed clock. The route ECO swapped 150 cells faster and 2 slower and set
41 capture clock leaves one flavour slower; SLVT 15.60% of 46,872 cells.

The worst path at sign-off (``func``, SS): ``out_ready`` arrives 630 ps
after the reference register's late clock (308.9 ps), passes the input
buffer, a BUFx3, three more buffers over about 100 um to the read enable's
AO21 at x = 87 um, a BUFx6f and the copy's AO22, and reaches the D pin
242 ps after the pin. The copy's early clock arrives at 291.7 ps through
its select-skew buffer. The copies lie near the middle of the partition,
between the slices whose read multiplexers they drive, while ``out_ready``
enters at the east edge (x = 184 um). In make-signoff-03 the worst
``out_ready`` paths ended at the output lanes instead, with the copies
inside the budget.

3. Partition sign-off
=====================

``signoff run signoff/secy_port.toml -j 5 --record`` inside ``make
signoff`` (2,361 s): **SIGNOFF FAIL, 26 checks passed, failed: clocks,
open: slack**.

* setup -20.9 ps at SS in ``func``, ``capture`` and ``mbist``, 83 of
  27,695 endpoints, 0.805 ns in all, from ``out_ready`` into the select
  copies (the pending row of the time, written for -5.3 ps, covered it);
* clock-pin slew 70.7 ps at TT (at most 60 ps) at one pin of 13,665,
  ``u_tag_builder/g_carry[10].u_lane/value[0]``. The flip-flop stands
  32 um east of its leaf buffer ``clkbuf_leaf_170_clk_regs``, whose other
  loads are beside the buffer. The route ECO's slew round reads the
  Liberty limits (``report_check_types -max_slew``), not the 60 ps limit on
  clock pins at TT.

Other figures: hold +5.2 ps (FF), +10.0 ps (TT), +12.9 ps (SS); port skew
22.8 ps (at most 45.5 ps); utilization 55.05%; power 23.81 mW; IR drop
0.314% (2.20 mV); bench first-beat latency 18 cycles and 366.7 Mpps;
coverage 100% of lines and 99.6% of branches; DRC, LVS, routing,
electrical, equivalence, crossings, gate level and mutants pass. Both
misses are now pending rows with their figures.

A trial after the sign-off, on this run's placement and not kept: the
select copies clocked through two buffers (``register_balance.tcl``, as
before a7ea097), rebuilt from ``3_place.odb`` through global routing on four
threads. The tree put the copies at 352.5 to 366.4 ps at SS (335.0 to
348.8 ps with one buffer). At global route, read in a session of its own,
``out_ready`` setup went from -23.5 to -12.9 ps (43 endpoints against 117):
the read pointer, which has no skew buffer, is now the worst (-12.9 ps),
the copies -9.9 ps. Hold from ``out_ready`` read at least +12.9 ps. One
copy's clock read 419.7 ps, which the port skew limit (45.5 ps from the
mean) would not allow, so the trial is a direction, not a fix.

4. Top build (top-route-10)
===========================

``top-final`` took 4,615 s on 10 threads, beside the partition's sign-off
for its first 39 minutes: placement, the tree (6 min) and global route
(8 min), detailed route 42 min (15 iterations: 9,171, 2,589, 2,394, 462,
232, 206, 205, 189 three times, 24, 23, 21, 21 and 0 violations; peak
17.0 GB). Without the flow margin the trim after global routing set three
balance buffers and the pin buffers of ``u_port1`` and ``u_port2`` to SLVT
and read the partitions' registers within 7.1 ps of the top's at slow and
fast. The route ECO read setup -20.0 ps and hold +4.3 ps on the routed top
and left setup +4.3 ps and hold +4.3 ps (89 cells faster; SLVT 14.26% of
28,257 cells). It left one pin over its slew limit, ``u_port3/scan_in[15]``
at 177.2 ps against the view's 80 ps: its driver, the repeater
``wire8415`` (BUFx24, SLVT), stands about 108 um south of the pin, and a
threshold swap changes no wire.

5. Top sign-off
===============

``signoff run signoff/secy_top.toml -j 10 --record`` (1,352 s): **SIGNOFF
FAIL, 24 checks passed, failed: structure, crossings, slack, electrical,
levels**.

* ``structure``: ``paddr[0]`` and ``paddr[1]`` are unread inputs. The event
  registers now decode by word, so nothing reads the byte offset, as the
  interface specifies. Commit 5b53f67 lists them under ``[[allow]]``.
* ``crossings``: the bridge's echo of a core reset (``reset_seen``) reaches
  the netlist as ``u_bridge.error``, after the output that it drives, so
  the entry written for ``u_bridge.reset_seen*`` matched nothing and the
  crossing was unlisted. Commit 5b53f67 names the flip-flop as synthesis
  does. With both entries, ``signoff run --only structure,crossings`` on
  this run's database passes.
* ``slack``: setup +4.8 ps (SS) and hold +7.2 ps (FF) are met. The check
  failed only because the earlier run's pending hold rows had nothing left
  under them; 5b53f67 removes them.
* ``electrical``: slew 177.2 ps at SS (at most 80 ps) at
  ``u_port3/scan_in[15]`` in every mode (section 4).
* ``levels``: the partition's report says FAIL.

Other figures: IR drop 1.764% on VDD (12.3 mV; at most 2.0%), clock-pin
slew 17.9 ps, port skew 22.8 ps, power 170.2 mW, utilization 86.5% of the
core with the partitions, DRC, LVS, routing, clocks, gate level, bench
(17 runs), coverage (99.3% of lines, 96.6% of branches) and mutants pass.
One mutant survived, the APB reset bypass stuck asserted in test mode;
commit 3e26b8f adds the bench check that catches it, after this run's
commit.

6. Flat timing and the own checks
=================================

``make flat-sta`` (1,704 s) on this run's sign-off netlists and parasitics,
every driver annotated:

=====================  ====================  ==================================
Item                   make-signoff-03       this run
=====================  ====================  ==================================
setup, SS              -21.5 ps, -8.52 ns    -33.4 ps, -7.19 ns
hold, SS               -4.0 ps               +9.8 ps
hold, FF               -11.8 ps              +1.2 ps
boundary arrival, SS   45.8 to 67.6 ps       38.2 to 48.9 ps (``u_port3``)
boundary skew, SS      17.0 to 38.8 ps       9.3 to 20.4 ps
=====================  ====================  ==================================

Flat hold now passes, and the partitions' registers lie within 20.4 ps of
the top's. The setup miss is the partition's own miss at ``out_ready``
with the derate over the top's clock insertion on top of it. Only
``u_port3``'s select copies arrive beyond the limit, 3.4 ps over.

``check-targets`` passed (18 of 18): utilization 55.05%, SLVT 15.60% in the
partition and 14.26% at the top, both channels 5.46 um. ``check-ir``
passed: 2.564% on VDD and 2.543% on VSS over both levels at 1.25 times the
workload's power (at most 3%). ``scan-shift`` traced and shifted 64 chains
in 1,174 cycles (60 chains of 905 flip-flops, and the four mixed chains of
917 and 918). ``xsim`` found every control output known after reset.

``handoff`` wrote and checked both levels' views with their manifests.

=====================  ==========
Step                   Time
=====================  ==========
port-final             8,761 s (``make port-final`` at 9fc2e28)
signoff secy_port      2,361 s
top-final              4,615 s (beside the partition's sign-off)
signoff secy_top       1,352 s
check-targets          5 s, passed
flat-sta               1,704 s, failed (above)
check-ir               0 s, passed
scan-shift             160 s, passed
xsim                   94 s, passed
handoff                1,050 s, passed
=====================  ==========

``make signoff`` ran from 20:13 to 22:43 UTC (2 h 30 min, exit status 1
from the two sign-off runs and flat timing) with the partition already
built, so the partition's 2 h 26 min come on top: about 4 h 56 min for
the whole build, within the 6 hours but not measured as one command.

7. Sign-off again at the head's configuration
=============================================

The same databases were signed off again from a tree of commit 5b53f67
(its configuration entries and pending rows, the bench check of 3e26b8f),
with an output folder of its own beside the locked limits.

* ``secy_port`` (1,970 s): **SIGNOFF OPEN, 26 checks passed, open: slack,
  clocks**. Every figure equals the first run's.
* ``secy_top`` (1,682 s): **SIGNOFF OPEN, 27 checks passed, open:
  electrical, levels**. ``structure``, ``crossings`` and ``slack`` pass
  with the head's entries, and the mutant check reports no survivor with
  the bench check of 3e26b8f. ``levels`` is open because the partition's
  report is.

``runs/signoff.csv`` holds the figures that these two runs recorded
(``--record``).

8. Outcome and next steps
=========================

The mends are laid out and both levels read SIGNOFF OPEN at the head's
configuration, on three pending rows of their own (the partition's
``out_ready`` setup and one clock pin's slew, the top's slew at
``u_port3/scan_in[15]``) and the flat timing row. Flat hold and the
top's hold at ``p*_out_ready`` are clean again without the flow margin.

Next: clock the read pointer with the select copies and give them a second
skew buffer inside the port skew limit (the trial above), and teach the
route ECO two routing changes, a nearer leaf for a clock pin over its slew
limit and a repeater halfway along a data net over its limit, each with an
incremental route of that net only. Then one ``make signoff`` from a clean
clone, and the release.
