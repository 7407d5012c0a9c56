===========================================================
Run top-route-05: reset budgets, shift holds and slew margin
===========================================================

1. Change
=========

The top was rebuilt from synthesis on the same partition views as run
top-route-04 (port-route-15's finished database), with the changes of
commit 932680f, which answer that run's sign-off:

* ``rst_n``, ``presetn`` and ``trst_n`` take their input delay from their
  clock's edge instead of the register nearest the mean clock arrival.
  Their one-period bounds use ``-ignore_clock_latency``, which takes clock
  latency out of a path but not a reference pin's arrival out of an input
  delay.
* In shift mode, pclk-to-clk paths into the D pins of clk registers have no
  hold check. A stitched flip-flop takes its scan input there, and the
  unstitched ones are the synchronizers' first stages and held-data
  registers, as in the functional modes. The scan paths between the two
  clocks keep theirs.
* Repair holds each net to 80% of its slew limit (``SLEW_MARGIN = 20``).
* The partition's route ECO stage (``flow/secy_port/route_eco.tcl``) runs
  ahead of the top's fill.

The flow took 66 min 46 s on 10 threads, beside the partition's second
sign-off run and a clean-clone CI run, both on low priority or few threads.

2. Flow
=======

* Clock: the partitions' registers within 22.7 ps of the top's at SS and FF
  on ``partition_clocks.tcl``'s global route (SS: +3.7, +14.0, +8.9,
  -1.9 ps; FF: +20.0, +22.7, +18.5, +15.7 ps).
* Global route: no overflow (16.40%). After repair, setup -39.0 ps at
  ``u_port3/out_ready`` (6 endpoints, TNS -138.8 ps) and hold +10.0 ps.
* Detailed route: 34 min, 14 iterations, no violation (11,108 after the
  first), peak 16.7 GB.
* Route ECO: no pin within 20 ps of its slew limit; 45 faster cells took
  setup from -36.4 to -23.5 ps (TNS -195.9 to -71.8 ps), 4 slower cells
  took hold from +2.8 to +5.1 ps, SLVT 17.25% of 26,122 cells.

3. Sign-off
===========

Whole run at commit 932680f (``signoff run signoff/secy_top.toml -j 10
--record``): SIGNOFF FAIL with 24 checks passed. Failed: ``electrical``,
only because its pending row no longer covered a miss (removed in
2c91215). Open: slack, clocks, DRC, levels.

=====================  ===============================  ===============================
Figure                 top-route-04 (69ed066)           top-route-05 (932680f)
=====================  ===============================  ===============================
Setup, SS              -455 ps, ``rst_n``               -23.4 ps, ``p3_out_ready``
                       (11 endpoints)                   (4 endpoints, -71.4 ps)
Hold, FF               +7.0 ps                          +7.0 ps
Hold, SS, shift        -472 ps (50 endpoints)           +22.3 ps
Slew over the limit    199 pins, 384 ps                 none
Clock-pin slew, TT     65.7 ps at 8 pins                81.0 ps at 12 pins
IR, VDD / VSS          1.86% / 1.74%                    1.70% / 1.69% (at most 2%)
DRC                    1,337 M4.W.3                     1,337 M4.W.3 (the same shapes)
LVS, gate level        pass                             pass
=====================  ===============================  ===============================

* ``rst_n`` now meets its bound by 99 ps at SS.
* ``p3_out_ready``: the top's share is one 17 ps port buffer, within the
  40 ps that the partition's budget leaves it. The partition's view puts
  ``out_ready``'s setup 52.9 ps after the partition's clock pin, from the
  partition's own miss of 6.5 ps (port-route-15).
* Clock-pin slew: worst at ``u_bridge.read_data[20]/CLK``; the top's tree
  was built afresh and came out with 12 pins over 60 ps at TT.

4. Own checks
=============

* ``make check-targets``: 18 of 18 pass; SLVT 17.25% in the top.
* ``make check-ir`` first failed on the partition's report, whose ir check
  was open (a miss with a pending row), as if it had not run;
  ``scripts/check_ir.py`` reads an open check's figures now (2c91215). Both
  levels together: 2.484% on VDD and 2.696% on VSS at 1.25 times the
  workload's power (at most 3%). It fails on the partition's VSS drop alone.
* ``make flat-sta`` (211,049 instances, every driver annotated):

  =======  ================================  ==================================
  Mode     Setup at SS                       Hold at FF
  =======  ================================  ==================================
  func     -108.6 ps (TNS -10.6 ns) into     -4.5 ps (TNS -94.4 ps) at the beat
           ``u_port0/u_pn_client/            FIFO read-select copies of u_port1
           response_pn[5]``                  and u_port2
  capture  the same                          the same
  shift    met                               -4.5 ps, the same registers
  =======  ================================  ==================================

  The PN response paths meet in the top's sign-off, which reads the
  partitions through their timing views. Traced in a flat session of its
  own on the same netlists and parasitics: the path starts at
  ``g_bank[2].u_bank.response_valid`` (628 ps), and the top's OR4x1 (SLVT)
  at the end of the response crossbar drives 35.4 fF to ``u_port0``'s
  ``pn_rsp_pn`` pin with a 303 ps slew. Inside the partition the input's
  hold buffer (``hold9899``, HB4xp67) then takes 313 ps and the port buffer
  37 ps; the data arrives at 1,501.6 ps against 1,393.0 ps. The partition
  alone is driven by a BUFx4, and its view does not carry the top's slew
  into its setup arc. A stronger driver at the band's crossbar outputs, and
  no slow delay cell at the partition's band inputs, are the fixes to
  judge. The read-select copies (61.9 ps) and the top's
  ``u_bridge.read_data`` registers (53.8 ps) lie more than 45.5 ps after the
  mean clk arrival at SS; every other boundary register lies within it.
