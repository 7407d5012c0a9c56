==========================================================
Runs port-route-06 to 09: partition rebuilt to global route
==========================================================

1. Change
=========

The partition was rebuilt from synthesis four times, each run stopped at
global routing once its paths had named the next cause. All ran on 12
threads, on the new outline (core 182.412 x 91.26 um, commit ddfb251), the
denser SRAM and band grid, HB delay cells for hold repair and clock gates
moved to their flip-flops before the tree.

==========  ========  ==============================================================
Run         Commit    Change against the run before
==========  ========  ==============================================================
06          ddfb251   beat FIFO in nine slices (def7daa); placed with the platform's
                      wire RC, fitted RC from global routing on
07          431f3d4   each slice's own read enables; head slot one-hot; fitted RC in
                      every stage (``LAYER_PARASITICS_FILE``)
08          a87e546   ungated registers balanced against gated ones after the tree
09          941af1f   beat FIFO select copies clocked two buffers after their leaf
==========  ========  ==============================================================

2. Placement and tree
=====================

The table gives the flow's own figures (both corners in one session, hold
repaired to +10 ps). Runs 07 to 09 share one placement.

=====  ==========  =========  ============  =========  ==========  ============
Run    Placed WNS  Placed     Tree WNS      Tree hold  Hold cells  Utilization
       (ps)        util.      before/after  after      inserted    after tree
=====  ==========  =========  ============  =========  ==========  ============
06     +13.4       50.0%      -45.7/-14.5   +9.1       1,470       n/a
07     +9.3        50.2%      -48.9/-25.7   +7.7       374         n/a
08     +9.3        50.2%      -47.2/-43.3   +3.6       1,262       n/a
09     +9.3        50.2%      -46.6/-14.4   +5.3       1,259       54.1%
=====  ==========  =========  ============  =========  ==========  ============

Run port-route-05 had inserted 3,929 hold buffers at 1,745 endpoints. A trial
of run 06's tree with the platform's ban on ``*xp*`` cells kept for hold
repair needed 3,218 buffers, and 1,470 HB cells without it.

The tree of run 09, read at SS with the fitted RC on the tree database
(``latency.tcl``, arrival at each clock pin, late):

=================  ======  ========  =========  ========
Sinks              Count   Min (ps)  Mean (ps)  Max (ps)
=================  ======  ========  =========  ========
Gated registers    11,061  287.4     317.5      359.2
Ungated registers  2,490   285.6     312.0      365.6
Clock gate pins    219     187.8     223.2      256.2
SRAM clock pins    2       315.3     325.9      336.6
=================  ======  ========  =========  ========

Port-register skew is judged by sign-off at each register's arrival midway
between early and late. On run 08's tree database the output registers spanned
283.9 to 311.1 ps and the input registers 269.3 to 304.8 ps around a mean of
294.2 ps, within the 30 ps rule. Before the balance, the ungated registers
were 14.2 ps later than the gated ones on average. The worst clock-pin slew
was 54.0 ps at SS (an SRAM), on placement parasitics.

3. Causes found at the tree and global route
============================================

Each run's worst paths were read in a session of its own at SS.

- Run 06, global route: -78.5 ps on 488 endpoints, and the repair stayed near
  -40 ps. ``u_tag_builder/release_pointer[2]`` into
  ``u_out_stage/out_data[186]`` (-64.7 ps on the tree database) spent 440 ps
  decoding the head slot in the PN client before its 16:1 multiplexer, and
  ``out_ready`` into the select copies (-42.3 ps) went through one enable
  gate and two buffers to all nine slices. Fixed in the RTL (431f3d4).
- Run 07, tree: the select copies' paths into the output register had
  +219.7 ps. The ungated registers were 14.2 ps late against the gated ones,
  and the output registers up to 57 ps past the mean at their late arrival.
  Fixed by ``register_balance.tcl`` (a87e546), which took one delay buffer
  out ahead of ``clk_regs``.
- Run 08, tree: with the ungated registers earlier, ``out_ready`` into the
  select copies read -48.5 ps: the copies were clocked 41 ps before the mean
  that the input delay counts from, and sign-off's 5% clock derates cost
  another 26 ps on an input path. Their clock now comes two buffers after
  the leaf (941af1f): -8.8 ps and +172.7 ps on their own paths, before repair.
- Run 09, global route (604,013 um, no overflow; M2 58.7%, M3 44.2%, M4 59.1%,
  M5 24.4%, M6 52.8%): 714 endpoints, all from input ports. The repair after
  global routing stayed at -16.0 ps for 1,400 iterations (25 minutes) on
  ``out_ready`` into ``u_tag_builder/u_frame_gate``'s enable, whose clock pin
  is clocked about 70 ps before the registers. The frame state now loads
  through its group enable instead (ef31622), and the repair after global
  routing takes the worst 5% of the failing endpoints.

The remaining failing endpoints of run 09 at the tree (-18.4 ps, 651 of them
at SS in a session of one corner) were all input-port paths: ``out_ready``
into the output register, carry register and select copies, and
``pn_req_ready`` into the PN client. The cipher interface's budget (630 ps of
909 ps at the partition) leaves about 200 ps for the buffer tree, the group
gate and the register's load gate once sign-off's clock derates and the
uncertainty are taken.

4. Not run
==========

No run reached detailed routing. The four-state simulation on the
synthesized netlists then found ``out_sop`` and ``out_eop`` unknown for six
cycles after reset, loaded from the unwritten FIFO head (fixed in ebe3b89).
No sign-off check was run on runs 06 to 09.

5. Run port-route-10
====================

The partition was rebuilt from synthesis at commit ef31622 with both fixes.
It placed at 50.1% (+6.2 ps at placement), and the tree's repair left -12.7 ps
of setup and +8.6 ps of hold (flow, both corners) with 1,389 delay cells for
hold. The global route had no overflow (M2 58.3%, M3 43.3%, M4 56.5%, M5 18.4%,
M6 50.2%), and its repair, on the worst 5% of 332 failing endpoints, inserted
360 hold buffers (the global-route stage bars the delay cells again after its
hook, so they were plain buffers; ``delay_cells.tcl`` frees them from commit
d446f64 on). Read at SS in a session of one corner with the fitted wire RC,
the global route's worst slack was -10.6 ps over 166 endpoints (-0.43 ns in
all), every one from ``out_ready``: 75 into the output register, 63 into the
select copies, 10 into the PN descriptor. Utilization after the repair was
54.35% (9,048 um2). Detailed routing started with that figure, just outside
the aim of -10 ps.

The detailed route shared the machine with the top's rehearsal route (4
threads) and had not ended at the close of this record. Its first two
iterations:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          25,853      44
1          4,449       about 60
=========  ==========  =======

Of iteration 1's violations (``5_route_drc.rpt-1.rpt``), 1,191 are M2
end-of-line keep-outs, 512 M2 rechecks, 487 M3 spacings and 330 M4
end-of-line keep-outs. They lie across the whole core (no 20 by 10 um bin
holds more than 152), in the rows from y = 10 to 70 um, and 2,910 of them
name a beat FIFO net or cell as a source. The placed design fills those rows
at the placement density of 0.62 and leaves the south-west and south-east
corners and the north-west empty (``runs/secy_port_place.png``), so the
beat FIFO's flip-flops and 14-input multiplexers sit at a higher pin density
than the 50% that the core would give them. The next run spreads them over
the empty area with a lower placement density.

