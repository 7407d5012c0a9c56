==============================================================
Run top-route-04: the top on the routed partition's final views
==============================================================

1. Build
========

``make top-final TOP_CORES=10`` at commit cd4242c built the top from
synthesis to GDS in 49 min 43 s, on views written from the finished
database of run port-route-15 (abstract and one Liberty view per corner,
each in a session of its own). The partition's sign-off ran beside it on
5 threads.

* Scan: 64 chains, 60 of 905 and 4 of 901 flip-flops, with the partitions'
  chains of 905 (mean 904.8, within -0.4% and +0.0%).
* Clock: ``partition_clocks.tcl`` kept 11 delay buffers ahead of the
  register tree and none on the partition trunk, and put the partitions'
  registers within 14.3 ps of the top's at SS and FF on its own global
  route (SS: -5.0, +5.0, +4.3, -5.2 ps; FF: +12.0, +14.3, +13.7, +11.9 ps).
* Global route: no overflow (16.29% of the resources). After repair, the
  flow read setup -20.0 ps at ``u_port3/out_ready`` (4 endpoints) and hold
  +5.5 ps.
* Detailed route: 25 min on 10 threads, 14 iterations, no violation
  (10,757 after the first), peak 16.4 GB.

2. Sign-off
===========

Whole run at commit 69ed066 (``signoff run signoff/secy_top.toml -j 12
--record``): SIGNOFF FAIL with 20 checks passed. Four of the five failures
were pending rows that no longer covered a miss, and passed: gate level
(24 of 25 items, the 25th being that row), LVS, IR drop and the partition
abstract. Those rows are removed. Failed: DRC. Open: slack, clocks,
electrical, levels.

=====================  ===========================  ===============================
Figure                 top-route-02 (fd74a4f)       top-route-04 (69ed066)
=====================  ===========================  ===============================
Setup, SS, func        -515 ps                      -455 ps, ``rst_n`` (11 endpoints)
Hold, FF, func         -238 ps (2,161 endpoints)    +7.0 ps
Hold, SS, shift        n/a                          -472 ps (50 endpoints)
IR, VDD / VSS          4.91% / 3.87%                1.86% / 1.74% (at most 2%)
LVS                    2 shorts                     pass
Clock-pin slew, TT     548 ps                       65.7 ps at 8 of 3,377 pins
Slew over the limit    1,455 pins, 778 ps           199 pins, 384 ps
DRC                    pass (164 of 817 windows)    1,337 M4.W.3 (180 of 900 windows)
=====================  ===========================  ===============================

* ``rst_n``: its input delay counts from the register nearest the mean
  clock arrival, 603 ps at SS behind the partition balance, and
  ``-ignore_clock_latency`` on its one-period bound does not take that
  arrival out of an input delay. The path reached the partition pin at
  1,152 ps against 697 ps.
* Shift-mode hold: the constraints leave the pclk-to-clk crossings'
  exceptions out of shift mode, for the scan chains that join both
  clocks. The D pins of the configuration bridge's clk registers are then
  timed against pclk registers whose tree is 540 ps shorter.
* ``p0_out_ready`` in capture: -14.8 ps through the partition's view, where
  ``out_ready`` misses by 6.5 ps inside the partition (port-route-15).
* Slew: 199 pins at SS, in the PN band, where x1 drivers (for example
  ``_18679_``, NAND2x1 LVT, 8 loads, 24.7 fF of wire) drive routed wires
  that the global route's estimate read within the limit.
* DRC: all 1,337 M4.W.3 markers lie inside the partition copies, over their
  SRAMs, where the partition's 0.216 um M5 straps meet the SRAMs' M4 supply
  pins (0.216 by 0.096 um shapes at a 0.384 um pitch); for example
  (58.13, 191.82) um in u_port1 is (52.1, 90.8) um in the partition. The
  partition's own sign-off drew a sample of its windows and found none.

3. Own checks
=============

* ``make check-targets``: 18 of 18 pass, utilization 54.91%, SLVT 15.15%
  (partition) and 17.25% (top), every margin and channel within 10 um. Its
  self-test fails the faulty copies.
* ``make check-ir``: 2.688% on VDD and 2.760% on VSS over both levels at
  1.25 times the workload's power (at most 3%); it fails on the partition's
  VSS drop of 0.465% alone.
* ``make flat-sta`` first stopped in every session on a top port among the
  drivers without parasitics; ``scripts/flat_sta.tcl`` now finds a port's
  net by name (d8e4d71). Then, over 211,049 instances:

  ==========  ============================  =================================
  Mode        Setup at SS                   Hold
  ==========  ============================  =================================
  func        -294.4 ps, ``rst_n`` into     -3.2 ps at FF, u_port2's read-
              the partitions' reset         select copies (+5.4 ps in the
              synchronizers                 partition alone)
  capture     -104.3 ps into                -3.2 ps at FF
              ``u_port0/u_pn_client/
              response_pn[3]``
  shift       met                           -472.0 ps at SS, bridge crossing
  ==========  ============================  =================================

  Every partition's boundary registers lie within 22.3 ps of the top's at
  every corner. The read-select copies come 50.5 to 62.9 ps after the mean
  clk arrival at SS, the registers that the partition's sign-off lists as
  clocked apart; the script holds them to 45.5 ps and fails.

4. Next
=======

A second build (top-route-05) takes the reset budgets from the clock's edge,
the shift-mode hold exception on the crossing D pins, a 20% slew margin in
repair and the route ECO stage.
