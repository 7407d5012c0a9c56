=====================================================
Run rc-calibration: wire RC fitted to the extraction
=====================================================

1. Data and method
==================

The flow estimates wire parasitics twice before extraction: from Steiner
trees after placement (``set_wire_rc``) and from the global route
(``set_layer_rc``). With the platform's ``setRC.tcl`` both read optimistic
against the extracted partition. ``flow/common/wire_rc.tcl`` replaces
those figures with values fitted to the routed database of run
port-route-05 (``5_2_route.odb``) and its extraction with the kit's RCX
rules (``5_2_route_eco.spef``, one corner, coupling caps grounded).

All three estimates were made on the netlist of ``5_2_route.odb``. Its 47,731
instances and 45,180 nets equal those of ``5_1_grt.odb`` by name and
master, and it holds the global route's 582,908 guides, from which the
estimator rebuilds the route (590,959 um, the global route's own total).
Each estimate was timed in an OpenROAD session of its own, at SS only (the
SS NLDM lists for LVT, RVT and SLVT and ``fakeram7_128x64.lib``), with
``constraints/secy_port.sdc`` read after ``set ::clock_tree_built 1``,
``FREE_TEST_PINS`` set as in the flow, clocks propagated, and the
parasitics loaded again after the constraints. The extracted session
reproduces the sign-off setup figure of run port-route-05:

::

   worst slack max -105.27
   tns max -19868.92

Slack was compared on the 500 endpoints of clock ``clk`` that are worst
with extracted parasitics, as the difference estimate minus extraction (a
positive difference is optimism). Net capacitance was compared net by net,
and wire length by layer with ``report_wire_length -global_route
-detailed_route``. The sessions and fits were run from scratch scripts
outside the repository, and those scripts are not committed.

2. Where the estimates differ
=============================

The global route is 23% longer than the detailed route, mostly on M2 and
M3. The estimator does not use the router's length as it stands. It adds a
stub from every pin to its gcell center on the lowest routing layer (M2), and
its M3 to M6 lengths come out close to the detailed route. The table gives
the signal nets' length in um.

=====  ==============  ============  ===========================
Layer  Detailed route  Global route  Global-route estimate
=====  ==============  ============  ===========================
M2     61,403          103,910       118,109 (1.92 x detailed)
M3     109,158         145,067       105,462 (0.97)
M4     127,318         133,672       118,295 (0.93)
M5     51,999          58,010        51,967 (1.00)
M6     79,819          81,995        79,337 (0.99)
=====  ==============  ============  ===========================

The next table gives each estimate's total net capacitance over the
extracted one, by net class. Signal nets are sorted by detailed length.

==================  ======  ==========  ==========  ==========  ==========
Class               Nets    Placement,  Placement,  Global,     Global,
                            platform    fitted      platform    fitted
==================  ======  ==========  ==========  ==========  ==========
Signal, < 10 um     35,884  0.93        1.22        1.26        1.02
Signal, 10-50 um    4,678   0.90        1.17        1.08        1.04
Signal, 50-150 um   2,316   0.75        0.98        0.94        0.99
Signal, >= 150 um   165     0.68        0.89        0.93        1.00
Clock leaf          1,912   0.87        1.08        1.06        0.99
Clock trunk (NDR)   223     0.98        1.01        1.32        1.34
==================  ======  ==========  ==========  ==========  ==========

The placement estimate misses the detours of long nets. Their detailed
length is 1.20 times the Steiner length between 50 and 150 um and 1.33
times above. Through the M2 stubs, the global-route estimate
over-counts short nets and under-counts long ones with the platform's
figures. On long nets the global route often changes layer at every
gcell, so its vias carry 7.9 Mohm over all signal nets against 1.6 Mohm
extracted.

3. Fitted values
================

Layer capacitance is a least-squares fit of each signal net's extracted C
against its length per layer as the global-route estimate counts it (found
by estimating with unit capacitance on one layer at a time). M2 comes out
low because the stubs count as M2. Layer resistance is a fit of extracted
wire resistance against detailed length on 1,393 two-pin nets of 10 um and
more, with a term for each pin (about 19 ohm). The placement figures are
least-squares fits of extracted C and R (vias included) against each net's
Steiner length. The estimator gives the clock figures only to nets above
the leaf level, so those come from the 223 clock trunk nets. Vias keep the
platform's values, which the extraction also uses (17.2 and 11.8 ohm a
cut).

The values are listed below in ohm/um and fF/um.

==========  ==============  ==============  ==============  ==============
Wire        R, platform     R, fitted       C, platform     C, fitted
==========  ==============  ==============  ==============  ==============
M2          46.2            30.4            0.185           0.098
M3          36.3            41.3            0.154           0.190
M4          20.3            22.8            0.189           0.196
M5          19.3            23.2            0.172           0.178
M6          11.9            13.3            0.176           0.218
Signal      32.3            39.0            0.173           0.226
Clock       51.4            28.8            0.145           0.148
==========  ==============  ==============  ==============  ==============

Four other resistance sets were timed at global route with the fitted
capacitance. The resistance has a strong effect, because the worst paths
cross long beat FIFO select and SecTAG builder nets whose far-end slew is
far above the 320 ps limit (531 ps extracted against 625 ps estimated at
``u_beat_fifo/place6196/A`` with the first set below).

===========================================  =========  =========  ======
Resistance set                               Mean (ps)  S.d. (ps)  WNS
===========================================  =========  =========  ======
Fit against the estimate's lengths           -8.5       16.7       -150.2
Platform                                     +11.6      11.3       -96.4
Nets on one layer only                       +9.7       10.8       -102.2
Fit with the estimate's own vias, long nets  +10.7      11.0       -98.3
Two-pin nets, detailed length (chosen)       +5.1       12.0       -112.5
===========================================  =========  =========  ======

4. Result
=========

The table compares each estimate with the extraction over the worst 500
endpoints. The extracted worst slack is -105.3 ps and its total negative
slack -19.87 ns.

=================  =========  =========  =========  =========  =============
Estimate           WNS (ps)   TNS (ns)   Mean (ps)  S.d. (ps)  Within 15 ps
=================  =========  =========  =========  =========  =============
Placement, before  -9.7       -0.55      +38.8      16.4       2.6%
Placement, after   -55.2      -14.24     +12.6      20.9       40.0%
Global, before     -87.2      -15.94     +10.0      14.6       71.4%
Global, after      -112.5     -17.81     +5.1       12.0       80.6%
=================  =========  =========  =========  =========  =============

At global route the estimate now predicts the routed slack of these
endpoints with a mean difference of +5.1 ps and a spread of 12.0 ps, and 81%
of them fall within 15 ps. The worst slack reads 7 ps pessimistic, and the
differences span -32.7 to +53.4 ps. The outliers at both ends cross two or
three long nets of the beat FIFO read select and the SecTAG builder. On
those nets the estimate's length is within 2% of the detailed route and its
resistance and capacitance within 13% of the extraction, but the resistance
lies elsewhere along the route, so the wire's Elmore delay to the farthest
load is off by 5 to 30% in either direction. The table gives five of them.
The delays are computed from the extracted network and from the estimator's
own network with the fitted values, without pin capacitance.

========================  =====  ===========  ===============  ===============
Net                       Loads  Length (um)  Elmore, extr.    Elmore, est.
========================  =====  ===========  ===============  ===============
u_beat_fifo/_14023_       26     294          95.3 ps          87.6 ps
u_beat_fifo/_14053_       30     256          48.1 ps          34.3 ps
u_tag_builder/net5428     3      202          122.9 ps         106.2 ps
u_beat_fifo/net6205       20     309          163.7 ps         172.5 ps
u_tag_builder/net5497     3      229          119.1 ps         138.6 ps
========================  =====  ===========  ===============  ===============

Placement cannot reach 15 ps. A single figure per um cannot follow the
spread of detours, nor the threefold difference in resistance between M2
and M6. Raising the signal figures until the mean difference fell below
zero (0.254 fF/um and 45 ohm/um) gave a mean of -20.8 ps and a spread of
23.9 ps, with the short nets' capacitance 37% high, so the fitted values
stand. Placement-stage slack should be read as about 13 ps optimistic,
with a spread near 21 ps.

5. Not checked
==============

- Only setup at SS was compared. Hold and the FF corner were not timed.
  The kit's extraction rules have one corner, so the same RC serves both.
- The fit and the test use the same build. No flow run with the new file
  has been made, and no second build was held out.
- The global-route estimate gives the clock trunks one capacitance per
  layer, and it does not see their double spacing. Their capacitance reads
  34% high, and the clock latency at the register that
  ``report_clock_skew`` names reads 31 ps high (374.4 ps against 343.0
  ps). On the paths above this mostly cancels between launch and capture.
- ``cts_prepare.tcl`` sets the clock wire figures from M5 for the tree
  stage, which overrides the fitted clock figures there.
- M7 keeps the platform's values and was not checked at the top.
- Paths in the ``path delay`` group (``rst_n``) were left out of the
  endpoint comparison.
- Where the flow's final report runs its own drop analysis, it may read
  these layer resistances. That was not checked.
