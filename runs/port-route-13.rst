====================================================
Run port-route-13: SRAM side straps, release pointer
====================================================

1. Change
=========

The partition was rebuilt from synthesis on 12 threads with the RTL of
commit b5d96f9 and one grid change, committed later in f3d1ddf. The IR
study in ``runs/port-route-12.rst`` (section 3) put the drop in the rows
between the last whole core M5 pair and each SRAM halo, which were fed
from one side only. ``pdn.tcl`` now adds one M5 pair beside each side of
each halo, half a strap pitch off the regular pairs::

   pdn.tcl: SRAM side M5 pair at x 47.277 (u_sc_lookup/u_sa_table/u_macro)
   pdn.tcl: SRAM side M5 pair at x 68.877 (u_sc_lookup/u_sa_table/u_macro)
   pdn.tcl: SRAM side M5 pair at x 79.677 (u_sc_lookup/u_sci_table/u_macro)
   pdn.tcl: SRAM side M5 pair at x 101.277 (u_sc_lookup/u_sci_table/u_macro)

2. Global route
===============

The global route had no overflow (44.53% of the resource used, M5 at
19.07%). Utilization was 55% (9,131 um2). The flow's figures, both corners
in one session:

=========================  ==================  ==================
Figure                     port-route-12       port-route-13
=========================  ==================  ==================
Setup WNS (ps)             -5.1                -14.3
Setup TNS (ns)             -0.006              -0.265
Failing endpoints          1                   96 before repair
Hold WNS (ps)              +4.0                +9.1
=========================  ==================  ==================

The worst endpoint is again ``u_tag_builder/release_pointer[4]``, now at
-14.3 ps. Synthesis had folded ``out_ready`` into the pointer's increment,
so the pin reached the D input through six gates, all SLVT already::

   out_ready (in)                       961.82
   input585/Y (BUFx12f)                 979.57
   place8946/Y (BUFx12f)                998.08
   u_tag_builder/_1288_/Y (INVx8)      1006.86
   u_tag_builder/_1984_/Y (AND2x4)     1031.31
   u_tag_builder/_1995_/Y (OA31x2)     1060.58
   u_tag_builder/_1998_/Y (OR5x1)      1107.43
   u_tag_builder/_2501_/Y (XNOR2x2)    1137.03
   u_tag_builder/_2502_/Y (AND2x2)     1157.05
   data required                       1142.84
   slack                                -14.29

A session of the SS corner alone on the global route's parasitics found
77 failing endpoints after the repair. 62 of them are output register lanes
(``u_out_stage/g_data[*].u_lane``, worst -8.9 ps), whose hold enable came
from an RVT NAND2x2 driving nine lanes with 60 ps of slew. The repair after
global routing works on the worst 5% only and stayed on the release
pointer. The ungated registers were clocked 9.3 ps after the gated ones,
after ``register_balance.tcl`` added one buffer.

3. Outcome
==========

The pointer was made a ``secy_load_register`` in the next run
(``runs/port-route-14.rst``). Detailed routing was started on this
database to keep a fallback and was stopped after its first iteration,
which ended with 24,158 violations (23,223 in port-route-12), once
port-route-14 had reached the global route with better slack. The side
straps therefore cost about 4% more violations in the first iteration.
Nothing after that iteration was run on this database.
