=======================================================================
Run port-route-17: useful skew and faster capture registers in the ECO
=======================================================================

1. Change
=========

Commit 1ae9eb0 adds two rounds to the route ECO
(``flow/secy_port/route_eco.tcl``), after the data paths' threshold swaps
and before the hold swaps. Neither changes a wire:

* **Capture clock leaves.** A leaf buffer that clocks a register still
  under the setup target takes the next slower flavour of its footprint
  (LVT to RVT). Its registers are clocked about 9 ps later at SS. A leaf is
  kept only if every register it clocks still meets setup from its outputs
  by 25 ps and hold at its inputs by 5 ps; a leaf that clocks the port
  budgets' reference register, a macro or a clock gate is left. The tree
  builder's dummy loads (an inverter whose output drives nothing) count as
  no register.
* **Capture registers.** A register still under the setup target takes the
  next faster flavour of its flip-flop (SDFHx1 LVT to SLVT: 20.4 against
  24.2 ps of setup time at SS), if hold at its inputs and from its outputs
  keeps 5 ps.

Both rounds end with the stage's round guard, which undoes a round that
costs hold below its target.

The cause they answer: ``out_ready`` arrives 630 ps after the clock of the
reference register that the port budgets count from (the specification's
cipher-side budget of 590 ps plus 40 ps of top wire), and the output
register's lanes and empty-flag copies are clocked 38 to 43 ps before that
register (266 against 309 ps at SS), so their capture edge comes that much
earlier than the budget assumes. The data path's cells are SLVT already, and
its largest stage (the lanes' hold-enable NAND2x1 at a 75 ps slew) can only
be resized with a new route.

2. Flow
=======

The partition's database up to the detailed route is port-route-16's: the
results of make-signoff-02's clean clone of 6086c4d up to ``5_2_route``,
from which no input of those stages differs at 1ae9eb0, were copied into the
build folder, and ``make port-final`` rebuilt the fill stage (with the ECO),
the final report and the GDS (5 min 32 s and 5 min 57 s on 12 threads).

The ECO's own figures (its extraction, both corners)::

    before                    setup -9.4 ps, TNS -403.3 ps, hold 5.4 ps
    setup round 2             setup -9.4 ps, TNS -316.2 ps (64 cells faster)
    leaf round 0, 36 slower   setup -0.9 ps, TNS -2.2 ps,   hold 5.4 ps
    leaf round 1, 1 slower    setup -0.9 ps, TNS -2.3 ps
    flop round 0, 45 faster   setup +2.1 ps, TNS 0.0 ps,    hold 5.4 ps
    after                     SLVT 15.25% of 46,381 cells, no pin over its
                              slew limit

Two leaves, ``clkbuf_leaf_125_clk_regs`` and ``clkbuf_leaf_126_clk_regs``,
were restored, since their registers' hold fell to 4.7 and 4.4 ps; one flip-
flop was restored for hold.

Two attempts came before this one in this run and are not in the flow:

* A sizing ECO with a new route of the resized cells' nets: 18 drivers on
  the failing paths one size up (NAND2x1 to NAND2x2 and the like) read
  -4.6 ps on sign-off's parasitics, and with the same leaf swaps +3.2 ps.
  The resized cells moved at most 1.2 um in legalisation, and the global
  route's incremental step took 1 s, but the detailed router then began a
  full route of all 45,938 nets (232,516 vertical wires in track
  assignment, 8 GB at its first iteration), which takes over 3 hours on
  this machine. It was stopped.
* The leaf swaps without the dummy-load rule: a leaf that drives one of
  the tree builder's dummy inverters was left, and only 12 leaves were
  swapped (setup -9.5 ps).

3. Sign-off
===========

Whole run ``signoff run signoff/secy_port.toml -j 10 --record`` at commit
1ae9eb0 (1,429 s): **SIGNOFF OPEN**, 27 checks passed, ``ir`` open on its
pending row.

=======================  ===========================  ===========================
Figure                   port-route-16                port-route-17
=======================  ===========================  ===========================
Setup, SS                -9.5 ps, 93 endpoints        +1.7 ps, at ``out_ready``
                                                      into ``g_data[0]`` lane
Setup, TT                                             +57.2 ps
Hold, FF                 +7.3 ps                      +7.4 ps (empty flag copy to
                                                      a lane's scan input)
Port skew, SS            33.6 ps                      33.9 ps (limit 45.5)
Clock-pin slew, TT       35.4 ps                      35.4 ps
IR drop, VDD / VSS       0.289% / 0.450%              0.287% / 0.450%
Power (workload, TT)     23.64 mW                     23.62 mW
Utilization              54.91%                       54.91%
=======================  ===========================  ===========================

Every other check passed as before: routing, DRC, LVS, electrical,
equivalence, gate level (24 of 24), bench (15 of 15), coverage, mutants,
crossings, clocks, SDC and exceptions.

4. Flat timing with top-route-07
================================

``scripts/flat_sta.tcl`` in every mode at SS and FF, by hand with the same
inputs that ``make flat-sta`` gives it, on this run's sign-off netlist and
parasitics and those of top-route-07 (whose top was built on
port-route-16's views; the partition's pins are the same):

* func, capture and mbist at SS: fail. Setup -16.1 ps (TNS -3.33 ns,
  against -25.3 ps and -14.33 ns with port-route-16), now led by band
  inputs into ``u_port3`` (``u_port_cfg/rule_write_data[7]`` -16.1 ps,
  ``u_pn_client/response_exhausted`` -15.0 ps) and then the output register
  lanes (-11.1 ps); hold +2.0 ps (-1.2 ps before); boundary arrival 47.7 to
  50.6 ps after the mean, against 45.5 ps.
* shift at SS: pass (hold +2.0 ps). Every mode at FF: pass (setup +89.1 ps,
  hold +1.8 ps).

5. Open
=======

* IR on VSS, 0.450% at ``sram_clkbuf_0`` (pending row ``secy_port:ir``):
  the fix needs the buffer moved, which changes wires. A build from the
  clock tree with ``SRAM_CLOCK_BUFFER_WEST = 4.5`` was started after this
  sign-off run, to learn whether the ECO's new rounds now absorb the
  setup and hold cost that run port-cts-02 found at global route.
* Setup margin is 1.7 ps. The top reads the partition through its timing
  view, so the top's ``p*_out_ready`` margin is the partition's plus the
  40 ps of top wire that the budget leaves.
