=======================================================================
Run top-route-06: the top on port-route-16, with the GDS merge repaired
=======================================================================

1. Change
=========

The top was built from synthesis inside ``make signoff`` on a clean clone
of commit 7c8d7f3, on the views of port-route-16's finished database, on 10
threads beside the partition's sign-off run (the run ``make-signoff-01``).
Against top-route-05, the changes of 7c8d7f3 that reach the top are:

* Every SRAM clock pin gets a buffer of its own, halfway between the
  nearest ungated leaf buffer and the pin (``flow/common/cts_repair.tcl``),
  for the 81.0 ps clock-pin slew at the configuration bridge's read
  registers beside the PN store.
* The partition's timing views give every data input a
  ``max_transition`` of 80 ps (``flow/secy_top/port_views.tcl``), the
  slew that the partition's own budgets assume at its pins, so that the
  top's repair sees it.
* The partition GDS that the top merges has its standard cells emptied
  (``scripts/partition_gds.py``), so the top's GDS no longer holds each
  standard cell's shapes twice.

2. Flow
=======

``make top-final`` took 3,224 s (53 min 44 s).

* Global route: no overflow (16.53%), 86% utilization of the top's free
  area. After its repair the flow read setup -30.4 ps at ``p3_out_ready``.
* Detailed route: 27 min, 14 iterations, no violation, peak 16.6 GB.
* Route ECO: setup -27.2 ps, hold +7.0 ps.

3. Sign-off
===========

The whole run inside ``make signoff`` (``signoff run
signoff/secy_top.toml -j 10``, 1,041 s): SIGNOFF FAIL with 23 checks
passed. The run was made with the pending rows of top-route-05, so the
``clocks`` and ``drc`` checks, which now pass, failed on their stale rows
(removed in 6086c4d).

=======================  ============================  ============================
Figure                   top-route-05 (932680f)        top-route-06 (7c8d7f3)
=======================  ============================  ============================
Setup, SS                -23.4 ps, 4 endpoints         -26.8 ps, 5 endpoints,
                                                       -88.3 ps, at ``p3_out_ready``
Hold, FF                 +7.0 ps                       +7.0 ps
Clock-pin slew, TT       81.0 ps at 12 pins            43.25 ps
DRC (kit deck)           1,337 M4.W.3 markers          none
IR drop, VDD / VSS       1.70% / 1.69%                 1.822% / 2.170%
Electrical               met                           5 pins over 80 ps at SS
LVS, gate level          pass                          pass
=======================  ============================  ============================

* DRC: the M4.W.3 markers over the partitions' SRAMs are gone with the
  partition's SRAM via pads (run port-route-16).
* Clock-pin slew passes at 43.25 ps with the SRAM clock buffers.
* IR fails at 2.170% on VSS (limit 2.0%), at ``sram_clkbuf_12`` and
  ``sram_clkbuf_13`` (155.52, 236.79 um), which stand beside
  ``clkbuf_leaf_127_clk_regs``; VDD's worst, 1.822%, is at
  ``sram_clkbuf_4`` and ``5``. Each register file has two clock pins, so
  its two new buffers, each halfway to the same leaf buffer, stood side by
  side with it. Commit b9a5d47 gives each register file one buffer at its
  pins (``SRAM_CLOCK_BUFFERS = macro``, top only).
* Electrical: 5 partition input pins over the views' new 80 ps limit at
  SS (2 at TT and FF): ``u_port2/cfg_wdata[5]`` 192.8 ps, on a BUFx16f
  (``wire7214`` at (84, 214.7) um) whose net of 5 loads reaches the west
  margin at y = 306 um; ``u_port3/scan_in[1]`` 128.4 ps, a BUFx12f at
  (182.8, 242.2) um driving the pin at (158.8, 347.3) um across
  ``u_port2``; ``in_valid`` of ``u_port0`` to ``u_port2`` at 83 to 85 ps,
  a BUFx3 input buffer into the partitions' 21.8 fF pin.
* Record: the top's cell area (3,672.5 against 3,562.4 um2) and power
  (169.6 against 74.8 mW; the partitions' 4 x 23.64 mW now count in the
  macros' power) differ from runs/signoff.csv.

4. Own checks
=============

``check-targets`` passed in 3 s. ``flat-sta`` read, from its logs (the run
was cut off before it wrote its summary, so these are not its verdict):
setup -24.1 ps at SS in func (TNS -9.8 ns) at
``u_port3/u_pn_client/response_exhausted``, hold +3.0 ps at SS, FF setup
+86.9 ps and hold +4.3 ps; at SS the PN bank's
``g_bank[4].u_bank.older_word[57]`` registers clocked 60.0 ps after the
mean (at most 45.5 ps); the FF boundary check passed. ``check-ir``,
``scan-shift``, ``xsim`` and ``handoff`` did not run: the machine was shut
down first.
