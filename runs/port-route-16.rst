==========================================================================
Run port-route-16: SRAM via pads, SRAM clock buffers, grid at the halo row
==========================================================================

1. Change
=========

The partition was built from synthesis inside ``make signoff`` on a clean
clone of commit 7c8d7f3 with an empty HOME and an empty build folder, on 12
threads (the run ``make-signoff-01``). The RTL is that of port-route-15
(1d62b36). Against port-route-15, the flow changed in three places, each for
an open item of that run:

* The SRAM grid's M4-to-M5 vias get a 0.072 um M4 pad inside the SRAM's
  0.096 um supply bar, with one cut bar, in place of pdngen's pad of the
  bar's height (``flow/secy_port/sram_vias.tcl``, 1,344 vias), for the
  1,337 M4.W.3 markers that the top's sign-off found over the SRAMs.
* The SRAM grid's south halo stops 135 nm short of the rows', so the core's
  M5 straps reach the upper rail of the top row under each SRAM (they ended
  at 68.063 um, below the rail at 68.58 um, before), for the 0.465% VSS drop
  on that rail.
* Each SRAM clock pin gets a buffer of its own, fed from the net that feeds
  the nearest ungated leaf buffer (``flow/common/cts_repair.tcl``), for the
  60.75 ps clock-pin slew on the leaf that carried the SRAM's pin.

The floorplan's power-grid stage and the clock-tree stage were tried first
on copies of port-route-15's databases; they gave the same log lines and
figures as this run.

2. Stages
=========

Times from the flow's logs (``Elapsed time`` of each step):

=====================  ==========
Step                   Time
=====================  ==========
Synthesis              1 min 17 s
Floorplan and grid     1 min 34 s
Placement              9 min 44 s
Clock tree and repair  4 min 38 s
Global route, repair   7 min 9 s
Detailed route         1 h 23 min 57 s
Route ECO and fill     1 min 46 s
Fill, GDS, report      3 min 24 s
=====================  ==========

``make port-final`` took 6,834 s (1 h 54 min) in all.

The tree put the ungated registers 5.2 ps after the gated ones (11,022 gated
at 315.2 ps, 2,627 ungated at 320.4 ps, placement estimate) with no balance
buffer, and the 126 read-select flip-flops behind 22 buffer pairs at 345.3 to
367.4 ps. Hold repair left 1,735 hold buffers in the final netlist (1,730
HB4xp67, 5 BUFx2), against 1,737 in port-route-15.

Global route: no overflow (43.32% of the resource), 55% utilization
(9,141 um2). After its repair the flow read setup -5.09 ps (TNS -41.3 ps),
both corners in one session (port-route-15: -2.0 ps). The worst path is
``out_ready`` into ``u_out_stage/g_data[1].u_lane/value[1]``: input buffer,
a BUFx4f, an INVx11, a BUFx12f with a fan-out of 25 and then a NAND2x1 of the
lanes' hold enable that drives 9 lanes at a 77 ps slew and takes 49.8 ps,
captured at 298.1 ps against the 325.3 ps of the register that the budgets
count from.

Detailed route, 12 threads, peak 22.3 GB:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          24,179      18.6
1          3,549       25.6
2          2,689       19.6
3          71          11.7
4          7           2.7
5, 6       3, 3        1.0
7          0           1.6
=========  ==========  =======

The route ECO read setup -9.4 ps (TNS -403.3 ps) and hold +5.4 ps on the
routed database; one driver faster for slew and 64 cells faster for setup
took TNS to -316.2 ps with the worst path unchanged. SLVT 15.15% of 46,381
cells; no pin over its slew limit.

3. Sign-off
===========

The whole run inside ``make signoff`` at 7c8d7f3 (``signoff run
signoff/secy_port.toml -j 5``, 26 min 51 s, beside the top's flow on 10
threads): SIGNOFF FAIL with 26 checks passed. ``clocks`` failed only because
its pending row no longer covered a miss; the row is removed in f9eb632.
Open: ``slack`` and ``ir``.

=======================  ============================  ============================
Figure                   port-route-15 (cd4242c)       port-route-16 (7c8d7f3)
=======================  ============================  ============================
Setup, SS                -6.5 ps, 51 endpoints,        -9.5 ps, 93 endpoints,
                         -157.7 ps                     -324.2 ps
Hold, FF                 +5.4 ps                       +7.3 ps
Slew over the limit      none                          none
Port skew, SS            35.3 ps                       33.6 ps
Clock-pin slew, TT       60.75 ps at 2 pins            35.4 ps
IR drop, VDD / VSS       0.29% / 0.465%                0.289% / 0.450%
Utilization              54.91%                        54.91%
DRC, LVS, routing        pass                          pass
=======================  ============================  ============================

* Clock-pin slew passes: the worst pin is the same register
  (``u_sc_lookup/sram_write_data[36]/CLK``), at 35.4 ps now that the SRAM's
  clock pin is on a buffer of its own.
* Setup: the path of section 2. The route ECO swaps threshold flavours of
  one footprint only, and the NAND2x1 and the buffers before it are SLVT
  already.
* IR: the worst VSS drop (3.15 mV) lies at ``sram_clkbuf_0`` and
  ``clkbuf_leaf_90_clk_regs`` (48.6, 91.26 um), side by side in the top
  rows west of the SA-table SRAM's halo, near the core's north edge. The
  new SRAM clock buffer stands beside the leaf buffer whose input net it
  shares, at the place where port-route-15 already read 3.05 mV. The rail
  under the SRAMs that carried port-route-15's worst drop no longer
  appears among the worst points.
* DRC: the deck's sampled windows hold no M4.W.3 marker; the top's windows
  over the SRAMs are read in run top-route-06.

4. Not run
==========

The ``out_ready`` path needs a larger hold-enable gate or one more
fan-out stage, which the route ECO does not do (it changes no footprint and
no net), or a repair after global routing that takes that gate; and the
SRAM clock buffer needs a place away from its sibling leaf buffer. Neither
was tried in this session.
