==============================================================
Run make-signoff-01: make signoff on a clean clone of 7c8d7f3
==============================================================

``make signoff TOP_CORES=10`` on a fresh clone of commit 7c8d7f3 with an
empty build folder and an empty HOME. It builds the partition (run
port-route-16), then its whole sign-off run beside the top's flow (run
top-route-06), then the top's whole sign-off run and the own checks. The
machine was shut down during the own checks, so the run has no end and no
exit status; ``build/signoff/times.txt`` held these lines:

=====================  ==========================  =======
Step                   Time                        Exit
=====================  ==========================  =======
port-final             6,834 s (1 h 54 min)        0
signoff secy_port      1,611 s (26 min 51 s)       1
top-final              3,224 s (53 min 44 s)       0
signoff secy_top       1,041 s (17 min 21 s)       1
check-targets          3 s                         0
flat-sta               cut off                     none
check-ir, scan-shift,  not run                     none
xsim, handoff
=====================  ==========================  =======

The partition's sign-off ran on 5 threads beside the top's flow on 10; the
top's sign-off on 10. The time from start to the top's sign-off verdict was
3 h 35 min. The verdicts and figures of each level are in
``port-route-16.rst`` and ``top-route-06.rst``.

Both sign-off runs failed partly on stale pending rows (the partition's
clock-slew row, the top's clock and DRC rows), which are removed since, and
the top's record check on figures of an older run. The partition's rows of
runs/signoff.csv were written by a run with ``--record`` at f9eb632; the
top's rows still hold top-route-05's figures, and ``make signoff
SIGNOFF_FLAGS=--record`` writes both levels' rows from its own runs.
