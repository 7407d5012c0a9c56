==================================================================
Run top-route-08: the top balanced on the partitions' mean arrival
==================================================================

1. Causes and changes
=====================

The top of run top-route-07, and a top built on port-route-17's views to
global route, missed setup at ``p*_out_ready`` by 21 to 29 ps, and flat
timing missed at the band inputs into the partitions by 16 ps, while each
partition met on its own. Path reads on trial tops built on this run's
partition at global route (views of its ``5_1_grt`` database, 3 threads,
build folders outside the project) found three causes:

* **What the balance aligned.** ``partition_clocks.tcl`` counted a
  partition's registers at the pin's arrival plus the view's maximum clock
  tree path, which is the partition's latest register (345.4 ps at SS on
  that global route, against a mean of 276.8 ps and a minimum of 234.1 ps),
  and both sides at late arrival. Sign-off counts the partition's port
  budgets from a register at the partition's mean, and the top's from a
  register at the top's mean, so the top left every partition's registers
  about 45 to 65 ps before its own on average. First trial: -55.8 ps at
  ``u_port3/out_ready``. Commit 49b22eb writes the mean clk arrival inside
  the partition beside each corner's view (``port_views.tcl``) and balances
  on it, with arrivals midway between early and late, as sign-off takes
  the mean. Second trial: -28.9 ps.
* **Stacked delay buffers.** ``insert_buffer`` puts every buffer of the
  register tree's delay chain on one point, and timed there the chain had
  no wire between its buffers; after legalization the top's registers came
  21.5 ps later on the routing stage's global route than the balance had
  read. Each balance edit is now legalized before it is timed. Third
  trial: the top's registers 6 ps later than the balance read, -17.0 ps.
* **The stages after the tree.** Hold repair, legalization and the
  routing stage's own global route still move the balance by 6 to 21 ps
  (three trials). ``partition_trim.tcl`` reads the differences again after
  the routing stage's repair and trims them by threshold flavour alone: the
  chain's delay buffers take SLVT (about 5 ps less at SS) or RVT one at a
  time, and each partition's pin buffer takes the flavour that brings its
  partition nearest. No cell moves and no wire changes.

A fourth trial with an SLVT delay chain at the tree stage (its delay scales
from FF to SS more like the partitions' trees) gave -31.6 ps, because the
drift after the tree stage was 21 ps again; it was not kept.

Two more changes of 49b22eb and 4d778b2:

* ``SRAM_CLOCK_BUFFER_WEST = 4.5`` at the top as in the partition: each
  register file's clock buffer stands 4.5 um west of its first clock pin,
  beside the first M5 strap pair with vias to the rails (top-route-07's
  worst drop, 2.057% on VSS, lay at such a buffer at its pins).
* The repair aims at 65% of each slew limit (``SLEW_MARGIN = 35``), and
  ``partition_pin_drivers.tcl`` sizes up every buffer that drives a
  partition input over that target after the routing stage's repair, which
  reported no violation left while five packet inputs read 96 to 140 ps
  against the views' 80 ps (``u_port1/in_sop`` behind a BUFx2 with 25.7
  fF). The five buffers became BUFx6f to BUFx10, and the pins read 44 to
  50 ps.

2. Flow
=======

Built on the views of run port-route-18 (``make top-cts``, then
``make top-final``, 10 threads), from an empty top build folder. The first
detailed route was stopped ten minutes in, when the pins above were found,
and the routing stage was run again with ``partition_pin_drivers.tcl``.
The fill stage first stopped in the route ECO, whose leaf round looked for
the reference pin under the partition's name for it (fixed in the commit
after 4d778b2), and was run again.

=================  ===========  ===========
Stage              Time         Peak memory
=================  ===========  ===========
synthesis          41 s         0.7 GB
floorplan          75 s         1.0 GB
placement          6 min 54 s   1.3 GB
clock tree         6 min 13 s   2.1 GB
global route       7 min 20 s   2.5 GB
detailed route     30 min 54 s  17.0 GB
fill and ECO       54 s         1.5 GB
final report       2 min 28 s   2.4 GB
=================  ===========  ===========

* Clock tree: 10 LVT delay buffers ahead of the register tree's root; the
  partitions' registers within 13.1 ps of the top's mean at SS and FF on the
  stage's global route (SS -8.9 to +2.6 ps, FF +9.4 to +13.1 ps). Setup
  -1.0 ps, hold -4.5 ps before the routing stage's repair.
* Global route: no overflow, 367,372 um, M7 6.45% used. After its repair,
  setup -3.5 ps at ``u_port0/out_ready`` (top-route-07: -29.4 ps), hold
  +10.0 ps. The trim then read the partitions at -22.1 to -9.2 ps at SS and
  -2.7 to +2.8 ps at FF, took 5 delay buffers to SLVT and gave
  ``u_port0``'s pin buffer RVT and ``u_port2``'s SLVT: within 6.5 ps at
  both corners. On that database the worst path into a partition reads
  +11.2 ps (``u_port2/out_ready``), out of a partition +0.8 ps (a lockup
  latch after ``u_port0``'s chain 15), hold +4.0 ps.
* Detailed route: 13 iterations, violations 11,441, 2,519, 2,215, 361,
  221, 197, 167, 167, 167, 167, 28, 28, 0.
* Route ECO (its own extraction, both corners): setup -12.5 to +7.5 ps
  (19 cells faster), hold +5.0 ps, no pin over its slew limit, SLVT 17.09%
  of 27,777 cells.

3. Sign-off
===========

The top's rows (slack, electrical, ir, levels) were removed from
``signoff/pending`` first. Whole run ``make signoff-top SIGNOFF_CORES=10
SIGNOFF_FLAGS=--record`` at abd3449 (about 18 min): **SIGNOFF PASS
secy_top**, 29 checks passed; not applicable: frozen, antenna, rebuilt,
faults, record. DRC, LVS, gate level (24 of 24), bench (17 of 17),
coverage, mutants and levels (on port-route-18's passing run) among them.

=======================  ============================  ============================
Figure                   top-route-07 (6086c4d)        top-route-08 (abd3449)
=======================  ============================  ============================
Setup, SS                -23.0 ps, ``p3_out_ready``    +7.5 ps
Hold, FF                 +8.2 ps                       +8.5 ps
IR drop, VDD / VSS       1.897% / 2.057%               1.754% / 1.741%
                                                       (12.3 mV at ``u_port2``;
                                                       12.2 mV at
                                                       ``clkbuf_5_18__f_clk_regs``)
Electrical               3 pins over 80 ps at SS       pass
Clock-pin slew, TT       pass                          40.8 ps
Port skew                                              19.4 ps
Power (workload, TT)     169.6 mW                      169.5 mW
=======================  ============================  ============================

Neither level's worst IR point lies at an SRAM or register file clock
buffer now.

4. Own checks
=============

On the final databases and sign-off outputs of port-route-18 and this run:

* ``make check-targets``: pass, 18 of 18 (utilization 54.89%, SLVT 15.22%
  in the partition and 17.09% in the top, margins and channels).
* ``make check-ir``: pass. Partition 0.288% / 0.318%, top 1.754% /
  1.741%; both levels at 1.25 times the workload's power 2.552% on VDD and
  2.574% on VSS, at most 3%.
* ``make scan-shift``: pass, 64 chains, 1,161 shift cycles. ``make xsim``:
  pass.
* ``make flat-sta`` (17 min, two runs at a time): **fail**. Setup -12.4 ps
  at SS in func, capture and mbist (TNS -2.37 ns), at
  ``u_port3/u_pn_client/response_exhausted`` and the output register lanes
  of ``u_port2`` (-10.0 ps); hold -3.7 ps at SS and -3.8 ps at FF in every
  mode, at ``u_port0``'s beat FIFO read-select copies; boundary arrival at
  SS 53.4 to 60.6 ps after the flat mean (560.5 ps) at those copies, against
  45.5 ps. Boundary skew passes: each partition's boundary registers lie
  6.8 to 14.0 ps from the top's. Setup at FF passes (+93.0 ps). No driver
  without parasitics.

* ``make handoff``: both levels written and checked (the top's GDS with the
  partition merged against the partition's own, 22 files in each manifest)
  after commit 5098298; the first try stopped at the top's SS view, whose
  annotation check took the unused ``penable`` port, which has no wire, for
  a loaded driver.

The top's own sign-off passes where flat timing does not, because the
partition's timing view carries no derate: ``write_timing_model`` wrote the
same model with and without ``set_timing_derate`` on a small block of
three clock buffers and a flip-flop, tried here, and at a top that reads
the model the block's setup came out 7.2 ps better than in flat timing of
the same netlist. The top therefore reads the partition's internal clock
and data paths about 5% optimistic, about 10 ps on ``out_ready``. Inside
the partition ``out_ready`` reaches both the output lanes, clocked early,
and the read-select copies, clocked late on purpose; that window holds in
the partition's own run (+2.2 ps setup, +5.3 ps hold) but not under the
top's extra variation. The fix belongs to the partition: a wider window, or
views that carry the derate so that the top's repair sees it.
