=====================================================================
Run port-route-18: SRAM clock buffers beside a strap pair with vias
=====================================================================

1. Change
=========

Commit 49b22eb sets ``SRAM_CLOCK_BUFFER_WEST = 4.5`` in the partition's
configuration: each SRAM's own clock buffer stands 4.5 um west of the SRAM's
clock pin, beside the first M5 strap pair west of the halo, instead of
halfway between the pin and the leaf buffer whose input net it shares. The
strap pair beside the pin edge lies in the rows' halo and drops no vias to
the rails, so at the halfway point both buffers drew their current along
the M1 and M2 rails from the next pair, and carried sign-off's worst VSS
drop (0.450%, run port-route-17). Run port-cts-02 had read the move on the
flow's grid probe; this run routes it and signs it off.

Nothing else in the partition's inputs differs from port-route-17 (commit
1ae9eb0), whose route ECO rounds are unchanged.

2. Flow
=======

The partition was built from an empty build folder on this machine
(``make port-place``, then ``make port-final``), 12 threads:

=================  ===========  ===========
Stage              Time         Peak memory
=================  ===========  ===========
synthesis          40 s         0.5 GB
floorplan          34 s         1.0 GB
global placement   2 min 31 s   1.5 GB
resize and repair  2 min 7 s    1.1 GB
clock tree         3 min 1 s    1.6 GB
global route       6 min 41 s   2.6 GB
detailed route     1 h 19 min   23.4 GB
fill and ECO       2 min 34 s   1.7 GB
final report       2 min 54 s   2.5 GB
=================  ===========  ===========

All stages took 103 minutes. The clock-tree stage's figures equal run
port-cts-02's (setup -1.8 ps, hold +9.0 ps, 1,258 hold endpoints
repaired), as does its global route:

* Global route: no overflow; setup -6.55 ps at
  ``u_out_stage/g_data[1].u_lane/value[1]`` (TNS -65.3 ps, 18 endpoints),
  hold -3.53 ps at FF at ``u_beat_fifo/g_select[5].u_select_low/value[4]``.
  That hold path starts at ``out_ready``, whose buffer tree the hold repair
  leaves alone (``HOLD_KEEP_INPUTS``), and ends at a read-select copy that
  the partition clocks late on purpose; its setup slack is 78.9 ps at SS.
  The route ECO's hold round took it.
* Detailed route: 8 iterations, violations 24,204, 3,735, 3,037, 147, 2,
  15, 1, 0.
* Route ECO (``flow/secy_port/route_eco.tcl``, its own extraction, both
  corners)::

    before           setup -9.0 ps, TNS -253.1 ps, hold -0.7 ps
    slew round       4 drivers faster
    setup rounds     64 cells faster, setup -9.1 ps, TNS -134.2 ps
    leaf rounds      35 leaves one flavour slower, setup -0.4 ps
    flop round       18 capture flip-flops one flavour faster
    hold round       3 cells slower, hold +3.6 ps
    after            setup +2.5 ps, TNS 0.0 ps, hold +3.6 ps;
                     82 cells faster, 3 slower, SLVT 15.22% of 46,354 cells

3. Sign-off
===========

``make signoff-port SIGNOFF_FLAGS=--record`` at 49b22eb with the pending
row ``secy_port:ir`` still in place (1,609 s): SIGNOFF FAIL, 27 checks
passed, and ``ir`` failed only because nothing failed under that row
("remove the row"). With the row removed, the whole run was repeated; see
section 4.

=======================  ===========================  ===========================
Figure                   port-route-17                port-route-18
=======================  ===========================  ===========================
IR drop (worst rail)     0.450% (VSS)                 0.318%, 2.22 mV
Setup, SS                +1.7 ps                      +2.2 ps
Hold, FF                 +7.4 ps                      +5.3 ps
Port skew, SS            33.9 ps                      32.4 ps (limit 45.5)
Clock-pin slew, TT       35.4 ps                      33.4 ps
Power (workload, TT)     23.62 mW                     23.61 mW
Utilization              54.91%                       54.89%
=======================  ===========================  ===========================

Every other check passed: routing, DRC, LVS, electrical, equivalence,
gate level (24 of 24), bench (15 of 15), coverage, mutants, crossings,
clocks, SDC and exceptions.

4. Whole run without the IR row
===============================

With ``secy_port:ir`` removed from ``signoff/pending``, the whole run
``make signoff-port SIGNOFF_FLAGS=--record`` (1,576 s, 5 jobs) on the same
database: **SIGNOFF PASS secy_port**, 28 checks passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record. Its figures are in
``runs/signoff.csv``.

* IR: VDD 0.288% (2.01 mV at ``clkload17``, 171.5, 25.1 um), VSS 0.318%
  (2.22 mV at ``clkbuf_5_29__f_clk_regs``, 177.0, 57.8 um), at most 0.4%.
  The worst points no longer lie at an SRAM clock buffer. Sign-off counts
  every SRAM at its Liberty power plus the specification's 2 mW.
* Setup +2.2 ps at SS (every mode), hold +5.3 ps at FF, port skew 32.4 ps,
  clock skew 92.8 ps, clock latency 287.8 ps at SS, clock-pin slew 33.4 ps.
* Power 23.61 mW at TT on the workload; utilization 54.89%.

5. Views for the top
====================

``make top-views`` wrote the partition's abstract and one Liberty view per
corner from this database, each corner in its own session, and beside each
view the mean clk arrival inside the partition (``port_views.tcl``): 256.4
ps at SS, 194.3 ps at TT, 159.1 ps at FF. The views' clock tree paths span
216.2 to 319.0 ps at SS and 132.9 to 202.0 ps at FF; the top used to
balance against the upper end.
