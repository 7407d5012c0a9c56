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

=========  ==========  ============
Iteration  Violations  Ended (UTC)
=========  ==========  ============
0          25,302      21:02
1          4,217       21:37
2          3,485       22:00
=========  ==========  ============

After iteration 1, 278 of the 4,217 markers name a supply net (6.6%,
against 21% in port-route-11), so the via stacks on the M3 and M4 tracks
hold. The leading kinds are M2 end-of-line keep-outs (1,218), M2 and M3
rechecks (504 and 334), M4 end-of-line keep-outs (342) and M2 end-of-line
spacing (263). No marker's lower-left corner lies within 0.6 um of the middle of a new
SRAM side strap pair.
The router peaked at 22.5 GB. The route was running when this record was
written.
