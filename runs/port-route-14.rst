=====================================================
Run port-route-14: release pointer and register skew
=====================================================

1. Change
=========

The partition was rebuilt from synthesis at commit f3d1ddf on 12 threads.

* Release pointer. The pointer is now a ``secy_load_register``. Its
  increment is made from the pointer alone, and ``out_ready`` reaches it
  through the load and hold selects only, the hold select with an empty
  flag copy of its own (-14.3 ps at the pointer in port-route-13).
* Ungated registers against gated ones. The first build of this RTL read
  -32.3 ps at global route (273 endpoints, TNS -2.25 ns, -69.4 ps before
  the repair). ``register_balance.tcl`` had left the ungated registers
  9.2 ps ahead of the gated ones, inside its window of plus or minus 12 ps,
  where port-route-13 had them 9.3 ps behind. The ungated registers capture
  ``out_ready``, and the port budgets count from the mean of all registers,
  so every ``out_ready`` path lost about 15 ps between the two builds. The
  script now sets the ungated mean as near as one buffer step allows to
  10 ps after the gated mean::

     register_balance.tcl: gated 11022 registers at 303.7 ps, ungated 2622 at 294.5 ps
     register_balance.tcl: gated 11022 registers at 303.7 ps, ungated 2622 at 318.0 ps
     register_balance.tcl: 0 delay buffers removed and 1 added ahead of clkbuf_regs_0_clk, ungated registers +14.3 ps from the gated

  The tree stage and the global route were run again on the same placement.

2. Global route
===============

The global route had no overflow (47.15% of the resource used) at 55%
utilization (9,164 um2). The flow's figures, both corners in one session:

=========================  ==============  ==============  ==============
Figure                     port-route-13   first build     port-route-14
=========================  ==============  ==============  ==============
Setup WNS (ps)             -14.3           -32.3           -9.75
Setup TNS (ns)             -0.265          -2.25           -0.122
Failing endpoints (flow)   96 before       556 before      362 before
                           repair          repair          repair, 52 after
Hold WNS (ps)              +9.1            -2.8            +10.0
=========================  ==============  ==============  ==============

The worst path now runs from ``out_ready`` into
``u_tag_builder/head_select_response[13]``, one of the one-hot head slot
copies that rotate with the pointer. Synthesis again made ``out_ready`` a
term inside the enable logic (INV, NAND2, AND2, two buffers, NAND2, OA211).
The ``rst_n`` path into ``u_port_bist/running``, which the constraints
bound to one period with ``set_max_delay``, misses by 1.8 ps through a 111 ps hold buffer
(HB4xp67, RVT) that the hold repair placed on it.

The run met the rule for starting the detailed route (no overflow and at
least -10 ps at global route), and the route was started at 20:28.

3. Detailed route
=================

The detailed route ended with no violation after seven iterations, in
1 h 50 min on 12 threads (port-route-11: 3 h 31 min), at a peak of 23.9 GB.

=========  ==========  =========
Iteration  Violations  Minutes
=========  ==========  =========
0          25,302      30.5
1          4,217       32.4
2          3,485       23.7
3          146         15.0
4          5           4.2
5          3           0.6
6          0           0.1
=========  ==========  =========

After iteration 1, 278 of the 4,217 markers name a supply net (6.6%,
against 21% in port-route-11), so the via stacks on the M3 and M4 tracks
hold. The leading kinds are M2 end-of-line keep-outs (1,218), M2 and M3
rechecks (504 and 334), M4 end-of-line keep-outs (342) and M2 end-of-line
spacing (263). No marker's lower-left corner lies within 0.6 um of the
middle of a new SRAM side strap pair. The first iteration's count is about
that of port-route-11 (25,556), but the route ended after seven iterations
instead of eight and in about half the time.

4. Route ECO
============

``route_eco.tcl`` ran ahead of filler placement on the routed database,
both corners in one session (72 s)::

   route_eco.tcl: before setup -24.1 ps, TNS -58.9 ps, hold 1.3 ps
   route_eco.tcl: setup round 0, 31 faster, setup -3.2 ps, TNS -14.1 ps, hold 1.3 ps
   route_eco.tcl: setup round 1, 0 faster, setup -3.2 ps, TNS -14.1 ps, hold 1.3 ps
   route_eco.tcl: hold round 0, 9 slower, setup -1392.7 ps, TNS -33018.6 ps, hold 4.3 ps
   route_eco.tcl: hold round 1, 5 slower, setup -3.2 ps, TNS -13.8 ps, hold 2.0 ps
   route_eco.tcl: hold round 2, 2 slower, setup -3.2 ps, TNS -13.8 ps, hold 5.3 ps
   route_eco.tcl: 31 cells faster, 16 slower, SLVT 14.78% of 46524 cells

In its first version the stage extracted the parasitics in its own
session and then wrote the database. ``extract_parasitics`` rewrites the
nets' wires (2,774,771 wire entries became 518,375, read on a copy), so
that database had lost the router's patches and short segments. The whole
sign-off run on it (at commit 9f8c5bd, the flow of f3d1ddf) failed routing
(14,420 M2 minimum-area and 7,960 corner-spacing faults), DRC (10,213
V1.M2.EN.2 markers among others), LVS (nine shapes missing from the GDS)
and clocks, with setup -7.9 ps. Commit 14713d8 runs the extraction in a
separate openroad session on ``5_2_route.odb`` and reads only its SPEF.
The stage was run again from the same routed database with the same
swaps, as listed above, and the finish stage after it.

No net was routed again. The setup figure after hold round 0 (-1,392.7 ps)
is not explained. It appeared in both runs. Round 1 only slowed five more
cells, and yet setup read -3.2 ps again, so the figure may be a stale
timing update rather than the design's state, but this was not traced.
The script keeps no guard that undoes a round which worsens the other
check, which is a weakness. The flow's final report (both corners in one
session) reads -8.54 ps of setup.

5. Sign-off
===========

The whole sign-off run at commit 14713d8 on the finished database ended
SIGNOFF FAIL with 24 checks passed. IR failed only because its pending row
no longer covered a miss, and clocks because the port skew miss had no
row; both rows were put right, and the whole run at 361db5d then ended
SIGNOFF OPEN with 26 checks passed and slack, clocks and electrical open.

===============  ========================================  ========================================
Check            port-route-11 (b01fe55)                   port-route-14 (14713d8)
===============  ========================================  ========================================
slack            setup -37.0 ps, 345 endpoints, -2.79 ns   setup -7.9 ps, 30 endpoints, -97.7 ps
hold             +4.9 ps                                   +5.0 ps (FF), met in every mode
ir               0.52% VDD, 0.53% VSS                      0.288% VDD, 0.306% VSS (limit 0.4%)
electrical       3 pins over 320 ps, worst 355 ps          29 pins over 320 ps, worst 361 ps
clocks           pass                                      port skew 67.5 ps at SS (limit 45.5)
routing          pass, 0 router violations                 pass, 0 router violations
drc, lvs         pass (38 of 190 windows), pass            pass (38 of 190 windows), pass
gatesim, bench   24 of 24, 15 of 15                        24 of 24, 15 of 15
utilization      54.40%                                    55.05%
===============  ========================================  ========================================

The worst setup path runs from ``out_ready`` into
``u_tag_builder/head_select_response[13]``, the same path as at global
route. The 29 slew misses are all at beat FIFO scan inputs; their cause
was not traced. The port skew miss is at the beat FIFO's select
flip-flops, which ``register_balance.tcl`` clocks through two buffers of
their own (339.9 to 377.1 ps at SS on the placement estimate after the tree) so that they take
``out_ready`` later. With the ungated registers now 14.3 ps after the gated
ones, the latest of them comes 67.5 ps after the mean at SS. Leakage is
0.40 mW of 23.8 mW at sign-off's power corner.

6. Not run
==========

The top on this partition's views was built only to global route, in run
top-grt-05, and cannot be placed on this database, whose scan chains are
of 899 (the flow's length is 905 from commit 915ff3f). The database was
built with the flow of f3d1ddf; ``make`` at a later commit rebuilds the
partition with chains of 905, which has not been run. Flat timing,
``check-ir`` and ``check-targets`` were not run.
