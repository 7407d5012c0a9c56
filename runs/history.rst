=========================
Status before the rebuild
=========================

The README's status section up to commit ddfb251 is kept here, as it stood.
Its figures belong to the runs and commits that it names.

::


   The design is **not signed off**. The latest whole `signoff run` of each
   level is at commit fd74a4f, on the partition database of run port-route-04
   and the top database of run top-route-02. secy_port ended FAIL with 23
   checks passed (routing, DRC, LVS, equivalence, crossings and power among
   them) and 5 failed: slack, clocks, electrical, IR drop and gate-level
   simulation. secy_top ended FAIL with 19 passed (DRC on 164 of 817 windows)
   and 10 failed: slack, clocks, electrical, IR drop, LVS (2 shorts against the
   routed partition), its partition abstract, levels, structure, crossings and
   gate-level simulation.

   Three of those failures were the project's own and are fixed since: the
   bench's output monitor judged `out_valid` at cycle 0 before reset acted on
   the netlists' random flip-flop values (commit aed7793), the top's
   configuration named the core reset's second stage, which synthesis merges
   with `rst_stage_n`, and left the APB `penable` input, unread by design,
   unlisted (`--only structure,crossings` at aed7793: both PASS). The bench now
   also starts `trst_n` high, so that power-up gives the TAP's asynchronous
   clear an edge (commit 3472eb9). Every other miss stands in `signoff/pending`
   with its figure.

   The partition was built again from synthesis on a new build machine (run
   port-route-05, commits 8874727 to 6f35485), with port buffers on every scan
   port, the IR feed points moved to where the top's M7 straps really cross it,
   and a route ECO stage (`route_eco.tcl`). The route ended with no violation
   after 3 h 10 min on 12 threads. The ECO's repair took setup from -105.3 ps to
   -5.4 ps and hold from -26.1 ps to -0.3 ps on its own estimate, but its
   reroute was killed when the machine ran out of memory, so the ECO has no
   routed result yet. A copy finished without the ECO had every sign-off check
   run at commit 6f35485, as five `--only` groups side by side rather than one
   whole run. Gate-level simulation passed all 24 runs on the synthesized and
   final netlists, `test=tap_mbist` and `test=mbist_traffic` (MBIST started and
   read through the TAP, every SRAM passing) among them. Routing, DRC, LVS,
   equivalence, crossings, coverage, mutants and power passed. Slack (-105.3 ps
   setup at SS, -26.1 ps hold at FF), clock slew (76.7 ps at one pin), slew
   (741 pins at SS) and IR drop (0.77% and 0.81% against 0.4%) stay open, and
   structure failed on a netlist fault of the new scan port buffers, fixed in
   commit fea36d2 but not yet rebuilt.

   The top's clock is now built for the partitions (`partition_clocks.tcl`,
   runs top-cts-01 to 04, on the partition's clock-tree views): each partition
   pin gets its own buffer (pin slew 157 ps before, 14 to 30 ps after), the
   inner partitions' pins are delayed to the outer ones', and the register
   tree's delay brings the partitions' registers to the top registers' mean
   (within 10.6 ps of each other and +2.3 ps of the mean at SS, on placement
   parasitics). The global route of run top-grt-03 then showed that the router
   takes the outer partitions' clock and band nets around the inner partition,
   by the east margin on M4 and M5, instead of straight over it on M7 (191 ps
   of clock wire, -229 ps setup on the PN response to u_port0, -99 ps hold at
   FF). The top was not routed again.

   Studies of the static IR drop with OpenROAD's PDNSim on the placed
   databases (estimates, not sign-off figures) match the last sign-off figures
   within 0.1 point at both levels and place the cause at the SRAMs. Sign-off
   counts each SRAM at its Liberty power plus 2 mW (5.09 mW for an SC table,
   8.05 mW for a PN bank, where the requirements count 2 mW), and the grid
   crosses an SC table with three M5 strap pairs and a PN bank with one. Denser M5 straps over each macro,
   M5-M6 connects, extra M6 straps across the partition's SRAM band, and at the
   top M8 and M9 straps every 5.4 um for each rail and M7 pairs over the banks,
   read 0.27% for the partition (0.4% allowed) and 1.77% for the top (2.0%
   allowed) in those studies. The grids are not yet changed in the flow.

   **RTL freeze** is declared at commit fd74a4f, with these outlines. After it,
   an RTL change needs a reason from a report, a review or a failing test, named
   in its commit.

   | level | die (um) | die area (um2) | core (um) | core area (um2) |
   |---|---|---|---|---|
   | secy_port | 177.12 x 89.64 | 15,877.0 | 174.96 x 87.48 from (1.08, 1.08) | 15,305.5 |
   | secy_top | 189.216 x 427.68 | 80,923.9 | 189.216 x 427.14 from (0, 0.27) | 80,821.7 |

   The table gives every target against its measured figure, with the run and
   commit it comes from. Run records are in `runs/`.

   | target | specification | measured | run | commit |
   |---|---|---|---|---|
   | port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | whole `signoff run`, secy_port (bench on RTL, goal PASS) | fd74a4f |
   | first beat in to first beat out | at most 18 cycles | 18 cycles, largest over every run | same | fd74a4f |
   | bench runs on RTL | all pass | 12 of 12 at both levels (the partition in place); partition bench 3 of 3 | whole runs, both levels | fd74a4f |
   | gate-level runs, synthesized and final netlists | all pass | secy_port 24 of 24 from four starts each; secy_top not rerun since the bench fix (0 of 24 at fd74a4f, stopped at cycle 0 by the bench's monitor) | `--only gatesim`, secy_port, port-route-05 finished without the ECO | 6f35485 |
   | MBIST through the TAP on the final netlists | all 16 SRAMs pass | partition final netlist (in place in the top bench): `test=tap_mbist` and `test=mbist_traffic` PASS from all four starts; top netlists not yet passed | same | 6f35485 |
   | mutants caught | 85% of 30, 70% of 20 in control | secy_port 100% of 30 and 95% of 20; secy_top mutants PASS | sign-off checks, secy_port; whole run, secy_top | 6f35485, fd74a4f |
   | line and branch coverage | 90% each | secy_port 100% and 99.6% (design bench alone 99.3% and 98.9%) | whole run, secy_port | fd74a4f |
   | Murphi models of the PN store | no error, under 5 min each | no error; 52.5 M states in 74 to 88 s, 0.9 M states in 1 s; 8 seeded faults caught | `make model` | 0330683 |
   | synthesized size | at most 1.5 times the planned cells | 36,679 partition (limit 75,000), top PASS | whole runs | fd74a4f |
   | partition size | about 25,000 instances | 40,456 placed, 45,713 at sign-off | port-route-05 | 6f35485 |
   | partition utilization | 54% (within the two-stage reserve, 2.48 points) | 58.73% by sign-off's placement figure: FAIL | sign-off checks, secy_port, port-route-05 | 6f35485 |
   | detailed routing | no violation | partition 0 after 7 iterations (3 h 10 min, 12 threads); top 0 after 13 (2 h 18 min) | port-route-05, top-route-02 | 8874727, b8bae03 |
   | routing, DRC, LVS of the partition | clean | routing PASS (0 violations, 481,229 um), DRC PASS (36 of 162 windows), LVS PASS | sign-off checks, secy_port, port-route-05 | 6f35485 |
   | DRC, LVS of the top | clean | LVS: 2 shorts between top nets and the inside of u_port1 and u_port2; DRC see `signoff/pending` | whole run, secy_top | fd74a4f |
   | partition setup, four modes, SS | no violation | -105.3 ps, 802 endpoints, -19.87 ns total (beat FIFO read select into the output register); the route ECO's estimate -5.4 ps, not yet routed | same | 6f35485 |
   | partition hold, four modes, FF | no violation | -26.1 ps, 122 endpoints (scan inputs of the beat FIFO); the route ECO's estimate -0.3 ps | same | 6f35485 |
   | top setup and hold, func | no violation | setup -515 ps at SS (partition `cfg_rdata` to the bridge), hold -238 ps at FF (`out_ready` into the partitions, 2,161 endpoints) | whole run, secy_top | fd74a4f |
   | clock slew | at most 60 ps | partition 76.7 ps at one pin (TT); top 548 ps at a lockup latch (fd74a4f) | sign-off checks, secy_port; whole run, secy_top | 6f35485, fd74a4f |
   | static IR drop | 0.4% partition, 2.0% top | partition 0.77% VDD, 0.81% VSS; top 4.91% VDD, 3.87% VSS (fd74a4f), both at SRAMs | sign-off checks, secy_port; whole run, secy_top | 6f35485, fd74a4f |
   | scan: 64 chains within 5% | each within 5% of the mean | 64 chains, 60 of 889 and 4 of 885 flip-flops (0.42% from the mean), lockup latches at every join; SCAN CHAINS PASS | `make scan-chains` on the final netlists | fd74a4f |
   | scan shift through every chain | all 64 chains shift | SCAN PASS: 64 chains, 1,145 shift cycles | `make scan-shift`, final netlists | fd74a4f |
   | four-state simulation | no control output unknown after reset | XSIM PASS on the final netlists (and in CI on the synthesized ones) | `make xsim` | fd74a4f |
   | top die, channels | channels and margins at most 10 um | 5.4 um channels, margins 2.112 to 6.048 um: PASS | `make check-targets`, final databases | fd74a4f |
   | SLVT share | at most 32% | 13.08% partition, 15.99% top: PASS | same | fd74a4f |
   | flat timing | no violation, partition registers within 45.5 ps of the top's | func: setup -558.7 ps at SS, hold -167.7 ps at FF; shift hold -342.9 ps at SS; partition registers clocked 59 to 308 ps after the top's; 5,512 drivers without parasitics in the flat session | `make flat-sta` on the sign-off netlists and parasitics | fd74a4f |
   | IR drop of both levels together | at most 3% at 1.25 times the workload's power | 7.86% VDD, 6.58% VSS (1.73% partition and 6.14% top on VDD) | `make check-ir` | fd74a4f |

   Every failing item of the whole runs is in `signoff/pending` with its
   figure. The work that follows from them:

   - Partition timing: the route ECO (`route_eco.tcl`, run ahead of filler
     placement) repairs setup and hold to within 5.4 ps on its own estimate,
     but the detailed router takes up every net again after it, at the cost of
     a full route (see `runs/port-route-05.rst`). The repair moves ahead of
     detailed routing, or the reroute is limited to the changed nets.
   - Top: rebuild from the tree on the routed partition's views and final
     abstract, whose obstructions reach 0.145 um from the south edge (the cause
     of the two LVS shorts), find why the global router keeps off M7 over the
     partitions, and repair after global routing (`top.mk` now does).
   - IR drop: build the grids that the PDNSim studies propose at both levels,
     with the sign-off feed points moved to match, and judge them by sign-off.
   - Partition utilization 58.73% against 54%, with 13,393 scan flip-flops and
     3,929 hold buffers, and 45,713 instances against a plan of about 25,000.
   - Gate-level runs and MBIST on the final netlists pass at the partition
     (commit 6f35485); the top's wait for its rebuild.
   - The partition's netlist ties 16 scan inputs to their port buffers'
     outputs (sign-off structure check); fixed in the flow at commit fea36d2,
     not yet rebuilt.
   - Mutant survivors that no test reaches: an SRAM chip enable held high
     (secy_port, extra reads that no output uses) and PN bank 2's write clock
     inverted (secy_top, the bank forwards every word written in the same
     cycle).
   - `out_sop` and `out_eop` are unknown while `out_valid` is low after reset,
     until the first frame passes; the four-state simulation judges them only
     with `out_valid`, as the interface treats them as sideband of a beat.


==================================================
Status at commit 1af5a63, before run port-route-11
==================================================

The README's status section at commit 1af5a63 is kept here, as it stood.

::

   The design is **not signed off**. No whole `signoff run` has been made of
   the current RTL and outline. The last whole runs (commit fd74a4f) were of an
   earlier outline and RTL; their status, as it stood, is kept in
   `runs/history.rst`, and the record of every run is in `runs/`.

   Since commit d1995c2 the design has changed at the causes that the sign-off
   runs found:

   - RTL, each change with its report in its commit: the beat FIFO is kept in
     nine slices, each with its own read-select copy, read enables and clock
     gates (setup -105.3 ps of run port-route-05), the head slot is one-hot for
     the descriptor and PN multiplexers (-64.7 ps at the tree), the SecTAG
     builder's frame state loads through an enable instead of a clock gate
     (-16 ps at global route), and `out_sop` and `out_eop` are reset and load
     only with a beat (four-state simulation).
   - Outline from the final area: partition die 184.572 x 93.42 um, core
     16,647 um2 (the sign-off area of port-route-05 at 54%); top die
     196.668 x 442.8 um (87,085 um2). Both are within the outline goals.
   - Clock: clock gates beside their flip-flops, ungated registers balanced
     against gated ones, delay cells for hold (1,259 hold cells against 3,929
     buffers in port-route-05), the beat FIFO's select copies clocked late.
   - Grids: the PDNSim studies' grids at both levels, with feed points
     generated from the layout.
   - Wire RC fitted to the extracted partition (global-route slack within
     15 ps of routed slack for 81% of the worst 500 endpoints, mean +5.1 ps).
   - Top: M7 stays open over the partitions in the global route (clock wire to
     `u_port0` 321.5 um and 222.9 ps before, 95.2 um and 10.1 ps after, run
     top-grt-04), timing views without the driving cell, and a rebuild of the
     top whenever the partition's views change.
   - Tests: SC-table reads per frame and same-edge PN bank reads (both mutant
     survivors now caught), and the partition bench judges no output before
     the reset has acted.

   The table gives every target against its latest measured figure, with the
   run and commit it comes from.

   | target | specification | measured | run | commit |
   |---|---|---|---|---|
   | port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | `signoff run --only design,bench`, both levels | 431f3d4 |
   | first beat in to first beat out | at most 18 cycles | 18 cycles, largest over every run | same | 431f3d4 |
   | bench runs on RTL | all pass | 17 of 17 items at the top, 15 of 15 at the partition | same | 431f3d4 |
   | mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% at both levels, no survivor | `--only coverage,mutants`, both levels | 431f3d4 |
   | line and branch coverage | 90% each | secy_port 100% and 99.6%, secy_top 98.9% and 96.3% | same | 431f3d4 |
   | Murphi models of the PN store | no error, under 5 min each | no error; 52.5 M states in 74 to 88 s, 0.9 M states in 1 s; 8 seeded faults caught | `make model` | 0330683 |
   | outline | die at most 17,250 um2 (partition), 87,100 um2 (top) | 17,243 um2 and 87,085 um2 | floorplans | ddfb251 |
   | partition utilization | 54% at sign-off | 50.1% placed, 54.35% after global routing and its repair (9,048 um2); sign-off figure not yet measured | port-route-10 | ef31622 |
   | partition setup, SS | no violation | -10.6 ps at global routing after its repair (166 endpoints, -0.43 ns, all from `out_ready`; session of one corner, fitted wire RC); sign-off figure not yet measured | port-route-10 | ef31622 |
   | partition hold, FF | no violation | +8.6 ps after the tree (flow, both corners); 1,389 delay cells and 254 buffers for hold against 3,929 buffers in port-route-05; sign-off figure not yet measured | port-route-10 | ef31622 |
   | detailed routing | no violation, about an hour | not yet routed on the new outline (port-route-05: 0 after 3 h 10 min) | port-route-05 | 8874727 |
   | gate-level runs and MBIST on the final netlists | all pass | not yet run on the new netlists (port-route-05: 24 of 24 at the partition) | port-route-05 | 6f35485 |
   | clock slew, port-register skew | 60 ps, 30 ps | port registers' midway arrival within 17 ps of the mean on the tree database; sign-off not yet run | port-route-08 | a87e546 |
   | static IR drop | 0.4% partition, 2.0% top | PDNSim studies 0.27% and 1.77% (estimates); sign-off not yet run on the new grids | studies | d1995c2 |
   | top timing, flat timing, IR of both levels | no violation; 3% | top global route +2.6 ps setup, +0.8 ps hold on the partition's clock-tree views; nothing flat yet | top-grt-04 | e729c4c |

   Every miss that a whole run found stands in `signoff/pending` with its
   figure from that run. What remains open:

   - The partition rebuilt at commit ef31622 (run port-route-10) reached
     detailed routing; runs 06 to 09 stopped at global routing, each naming the
     next cause (`runs/port-route-06.rst`). Open: its detailed route, route ECO
     and a whole sign-off run; the top on the routed partition's views through
     route and a whole sign-off run; flat timing and the IR of both levels.
   - The `out_ready` input (630 ps of budget) leaves about 200 ps at the
     partition once sign-off's 5% clock derates and the uncertainty are taken;
     its paths into the output register and the FIFO select copies read
     -10.6 ps at global routing in run port-route-10.
   - Hand-off views are built by `make handoff`; the top's part waits for a
     routed top.


=============================================================
Status at commit 94fe39d, before run port-route-15 was routed
=============================================================

The README's status section at commit 94fe39d is kept here, as it stood.

::

   The design is **not signed off**. The partition was rebuilt at commit
   f3d1ddf and routed with no router violation in 1 h 50 min (run
   port-route-14). Its whole sign-off run at commit 14713d8, after the
   threshold-swap route ECO, passed 24 checks, routing, DRC, LVS, IR drop,
   equivalence, gate-level simulation and mutants among them. Open at the
   partition are setup at SS (-7.9 ps at 30 endpoints, from `out_ready`), slew
   at 29 scan inputs, and the skew of the beat FIFO's select flip-flops
   (67.5 ps after the mean against 45.5 ps); the pending list holds each with
   its cause. That run ended SIGNOFF FAIL because the IR row on the pending
   list no longer covered a miss and the port skew miss had no row. With both
   rows put right, the whole run
   at 361db5d ended SIGNOFF OPEN with 26 checks passed, the record check
   among them, and slack, clocks and electrical open.
   The top has been built on this partition's global-route views to global
   route only (run top-grt-05), with a clock balance chosen at SS and FF.

   The table gives every target against its latest measured figure, with the
   run and commit it comes from.

   | target | specification | measured | run | commit |
   |---|---|---|---|---|
   | port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | whole sign-off run, bench | 14713d8 |
   | first beat in to first beat out | at most 18 cycles | 18 cycles, largest over every run | same | 14713d8 |
   | bench runs on RTL | all pass | 15 of 15 at the partition (whole run); 17 of 17 at the top (`--only bench`) | port-route-14 sign-off; CI | 14713d8; 9f8c5bd |
   | mutants caught | 85% of 30, 70% of 20 in control | secy_port 100% and 100%, no survivor; secy_top 100% and 100% | port-route-14 sign-off; CI | 14713d8; 9f8c5bd |
   | line and branch coverage | 90% each | secy_port 100% and 99.6%; secy_top 98.9% and 96.3% | port-route-14 sign-off; `--only coverage,mutants` | 14713d8; 431f3d4 |
   | Murphi models of the PN store | no error, under 5 min each | no error; 52.5 M states in 74 to 88 s, 0.9 M states in 1 s; 8 seeded faults caught | `make model` | 0330683 |
   | outline | die at most 17,250 um2 (partition), 87,100 um2 (top) | 17,243 um2 and 87,085 um2 | floorplans | ddfb251 |
   | partition utilization | 54% at sign-off | 55.05% (9,103 um2 of cells and SRAMs in a 16,647 um2 core) | port-route-14 sign-off | 14713d8 |
   | partition setup, SS | no violation | -7.9 ps, 30 endpoints, -97.7 ps, `out_ready` to `u_tag_builder/head_select_response[13]` | port-route-14 sign-off | 14713d8 |
   | partition hold, FF | no violation | +5.0 ps, met in every mode | port-route-14 sign-off | 14713d8 |
   | partition routing, LVS, DRC | no violation | routing and LVS pass; the kit's DRC deck passes on 38 of 190 windows | port-route-14 sign-off | 14713d8 |
   | detailed routing time | about an hour | 1 h 50 min on 12 threads, 0 violations after 7 iterations | port-route-14 | f3d1ddf |
   | electrical | Liberty and SDC limits | 29 scan inputs over the 320 ps slew limit at SS, worst 361 ps | port-route-14 sign-off | 14713d8 |
   | clock slew, port-register skew | 60 ps, 30 ps | slew 48.0 ps; port skew 67.5 ps at SS against sign-off's 45.5 ps, at 76 beat FIFO select flip-flops | port-route-14 sign-off | 14713d8 |
   | static IR drop | 0.4% partition, 2.0% top | partition 0.288% on VDD, 0.306% on VSS; top not built | port-route-14 sign-off | 14713d8 |
   | gate-level runs and MBIST | all pass | 24 of 24 runs at the partition on the synthesized and final netlists, MBIST started and read through the TAP among them; the top's not rerun | port-route-14 sign-off | 14713d8 |
   | top timing, flat timing, IR of both levels | no violation; 3% | top on the partition's global-route views, after global routing: -46.2 ps setup at `p*_out_ready` (SS), +10.0 ps hold (FF); partition registers within 26.4 ps of the top's mean at SS and FF; no flat run | top-grt-05 | 915ff3f |

   What is closed since commit 1aadae5:

   - Partition IR drop: 0.288% on VDD and 0.306% on VSS against 0.4%, with
     one M5 pair beside each side of each SRAM halo (port-route-14 sign-off).
   - Partition detailed routing in 1 h 50 min (7 iterations) instead of
     3 h 31 min, with the supply stacks on the M3 and M4 tracks.
   - A route ECO on the routed database (`flow/secy_port/route_eco.tcl`):
     threshold swaps by master, which keep every wire, took the stage's setup
     from -24.1 to -3.2 ps with 47 swaps. Its first version wrote the database
     after an in-session extraction, which rewrites the wires; that is fixed
     in 14713d8 (`runs/port-route-14.rst`, section 4).
   - The two surviving mutants of the partition's draw (the output register's
     hold flag copies without reset, and an inverted slot compare in the beat
     FIFO) are caught by two new bench runs, `stall_reset` and
     `back_to_back`; the whole run at 14713d8 has no survivor.

   What is open, each with its cause in the run records:

   - Partition setup at SS, -7.9 ps at 30 endpoints from `out_ready` into the
     SecTAG builder's head slot copies, whose rotate enable synthesis builds
     with `out_ready` inside it. The commit after 361db5d gives the copies the
     release pointer's load-register form (bench, coverage and mutants pass on
     it). Built with it, the partition reached the global route with -2.0 ps
     of setup at 9 endpoints and -3.7 ps of hold at the beat FIFO's select
     flip-flops (run port-route-15, the flow's figures); its detailed route
     and sign-off have not been run to their end, so a sign-off run at that
     commit reads its RTL against port-route-14's netlist and fails `rtl`
     until the partition is rebuilt. Through the partition's model the
     same pins miss at the top.
   - Port skew at the beat FIFO's select flip-flops (67.5 ps after the mean
     at SS against 45.5 ps), from their two skew buffers on top of the ungated
     registers' new 10 ps target.
   - Slew at 29 beat FIFO scan inputs (worst 361 ps against 320 ps), cause
     not yet traced.
   - The route ECO's setup figure read -1,392.7 ps after one hold round and
     -3.2 ps after the next, in both runs; not explained, and the script has
     no guard that undoes a round.
   - The top. Its clock balance is now chosen at SS and FF on a global route
     (run top-grt-05, on views of port-route-14's global route): the
     partitions' registers came within 26.4 ps of the top's mean at both
     corners, but `p*_out_ready` misses setup at SS by 46.2 ps through the
     partition's view. Port-route-14 was stitched with chains of 899, which
     the top's stitching rejects. The partition's `SCAN_CHAIN_LENGTH` is 905
     from 915ff3f, so the partition must be built again before the top can
     be placed on it; `make` at this commit does that, and it has not been
     run.
   - The top's routing and sign-off run, flat timing, the IR of both levels,
     `check-targets` and release 1.0.


====================================================
Status at commit 62a71b5, before run port-route-16
====================================================

The README's status section at commit 62a71b5 is kept here, as it stood.

::

   ## Status

   The design is **not signed off**, and release 1.0 has not been made. Both
   levels are built to GDS from committed files: the partition in run
   port-route-15, the top on its final views in runs top-route-04 and top-route-05.

   - `secy_port`, whole sign-off at commit 0767f74: **SIGNOFF OPEN**, 25 checks
     passed, among them routing, DRC, LVS, electrical, equivalence, gate level
     (24 of 24), bench (15 of 15), coverage and mutants. Open: setup at SS
     (-6.5 ps), clock-pin slew at TT (60.75 ps at 2 pins) and IR drop on VSS
     (0.465%). The same figures came from the run at cd4242c with `--record`.
   - `secy_top` (run top-route-05), whole sign-off at commit 932680f: 24 checks
     passed, LVS, electrical, IR drop (1.70%), gate level, crossings and the
     partition abstract among them. Open: slack (-23.4 ps at `p3_out_ready`),
     clocks (81.0 ps at 12 pins), DRC (1,337 M4.W.3 markers inside the
     partitions, over their SRAMs) and levels. The run ended FAIL only because
     its slew row had become stale; the row is removed in 2c91215.
   - Own checks on both final databases: `check-targets` passes (18 of 18),
     `check-ir` passes for both levels together (2.484% and 2.696% against
     3%) and fails on the partition's VSS drop, `flat-sta` fails (below).

   | target | specification | measured | run | commit |
   |---|---|---|---|---|
   | port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | port-route-15 sign-off, bench | cd4242c |
   | first beat in to first beat out | at most 18 cycles | 18 cycles, largest over every run | same | cd4242c |
   | bench runs on RTL | all pass | 15 of 15 (partition), 17 of 17 (top) | port-route-15, top-route-05 sign-off | 0767f74, 932680f |
   | mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% at both levels, no survivor | same | 0767f74, 932680f |
   | line and branch coverage | 90% each | partition 100% and 99.6%; top passes | same | 0767f74, 932680f |
   | Murphi models of the PN store | no error, under 5 min each | no error; 52.5 M states in 74 to 88 s, 0.9 M states in 1 s; 8 seeded faults caught | `make model` | 0330683 |
   | outline | die at most 17,250 um2 (partition), 87,100 um2 (top) | 17,243 um2 and 87,085 um2 | sign-off runs | 0767f74, 932680f |
   | partition utilization | 54% at sign-off | 54.91% (9,081 um2 of cells and SRAMs in a 16,647 um2 core) | port-route-15 sign-off, `check-targets` | 0767f74, 932680f |
   | partition setup, SS | no violation | -6.5 ps, 51 endpoints, -157.7 ps, `out_ready` to the output register lanes | port-route-15 sign-off | cd4242c |
   | partition hold, FF | no violation | +5.4 ps, met in every mode | same | cd4242c |
   | partition electrical | Liberty and SDC limits | met (slew, capacitance) | same | cd4242c |
   | partition clocks | clock-pin slew 60 ps at TT, port skew 45.5 ps | slew 60.75 ps at 2 pins; port skew 35.3 ps, the read-select copies listed as clocked apart | same | cd4242c |
   | static IR drop | 0.4% partition, 2.0% top, 3% both | partition 0.29% VDD, 0.465% VSS; top 1.70% VDD, 1.69% VSS; both 2.484% and 2.696% | sign-off runs, `check-ir` | 0767f74, 2c91215 |
   | routing, LVS, DRC | no violation | partition: all pass (sampled DRC windows); top: routing and LVS pass, DRC 1,337 M4.W.3 markers inside the partitions | sign-off runs | 0767f74, 932680f |
   | detailed routing time | about an hour | partition 1 h 19 min on 12 threads, 7 iterations; top 25 to 34 min on 10 threads, 14 iterations | port-route-15, top-route-04 and -05 | 1d62b36, cd4242c, 932680f |
   | top timing | no violation | setup -23.4 ps at `p3_out_ready` (SS, 4 endpoints), from the partition's own `out_ready` miss; hold +7.0 ps (FF), +22.3 ps in shift | top-route-05 sign-off | 932680f |
   | top electrical and clocks | Liberty limits; 60 ps | electrical met; clock-pin slew 81.0 ps at 12 pins; port skew 19.4 ps | same | 932680f |
   | flat timing | no violation, no driver without parasitics | every driver annotated; setup -108.6 ps into the partitions' PN response registers; hold -4.5 ps at FF at the read-select copies | `make flat-sta` on top-route-05 | 2c91215 |
   | SLVT share | at most 32% | 15.15% partition, 17.25% top | `make check-targets` | 932680f |

   What is closed in this session's runs:

   - Partition slew: the route ECO's new slew round gives pins near their
     limit a faster driver of the same footprint (36 drivers on port-route-14's
     database, 6 on port-route-15's). Sign-off finds no pin over its limit
     (29 scan inputs at 361 ps before).
   - Partition port skew: 35.3 ps at SS over 1,825 port registers. The beat
     FIFO's read-select copies, clocked late on purpose for `out_ready`, are
     listed under `[[timing.offset]]` in the partition's sign-off configuration
     with that reason; flat timing still reads them (below).
   - The route ECO's -1,392.7 ps reading was the timer's incremental update
     after a swap; every round now times the design afresh, a round that costs
     the other check is undone, and the clock network is never swapped (a hold
     round had slowed clock buffers ahead of the port budgets' reference).
   - The partition's detailed route took 1 h 19 min (1 h 50 min before).
   - The top on the routed partition (top-route-04, then top-route-05): LVS,
     the partition abstract, gate level, crossings, electrical and IR drop
     (1.70% and 1.69% against 2%) pass, and the IR of both levels together is
     within 3%. The reset bound (-455 ps), the shift-mode holds at the
     configuration bridge (-472 ps) and slew at 199 PN-band pins, found in
     top-route-04, are closed in top-route-05 by the reset budgets from the
     clock's edge, a hold exception on the crossing D pins in shift mode, a
     20% slew margin in repair and the route ECO stage.

   What is open, each with its cause in `signoff/pending` and the run records:

   - Partition setup, -6.5 ps at SS: `out_ready` into the output register
     lanes, whose leaf is clocked 33 ps before the budgets' reference register.
     A trial that clocks the output register through a buffer of its own moved
     the worst path to the beat FIFO's read pointer (-6.2 ps at global route,
     not routed; runs/port-route-15.rst, section 7).
   - Partition clock-pin slew (60.75 ps at TT at 2 pins) and VSS drop (0.465%
     under the first SRAM's halo, at a register-tree buffer).
   - Top: setup -23.4 ps at `p3_out_ready`, the partition's own miss read
     through its view; clock-pin slew 81.0 ps at 12 pins; the M4.W.3 markers
     over the partitions' SRAMs (a partition grid fault that the top's DRC
     windows found).
   - Flat timing: setup -108.6 ps into the partitions' PN response registers,
     which the top's sign-off through the partition's views meets: a top OR4x1
     drives the partition pin with a 303 ps slew, and the partition's hold
     buffer on that input then takes 313 ps (runs/top-route-05.rst, section 4);
     hold -4.5 ps at FF at the read-select copies, which the partition alone
     meets by 5.4 ps.
   - Hand-off views: `make handoff-port` built the partition's (GDS, LEF,
     Liberty and SPEF at SS, TT and FF, netlists, the SDC of every mode and
     corner, manifest). `make handoff-top` stops in its GDS check: the
     partition cell inside the top's GDS differs from the partition's own GDS
     in 3,014 cell layers by shape count. Each standard cell in the top's GDS
     holds every shape twice, the same boxes at the same places (for example
     `AND2x2_ASAP7_75t_L`, layer 1/0: two copies of one box): the flow's GDS
     merge joins the platform's cell and the partition GDS's cell of the same
     name. Sign-off's LVS passes on it; the merge is not yet fixed.
   - The clean-checkout `make signoff` with its time by stage, and release
     1.0.

   Earlier status sections are kept in `runs/history.rst`.

========================
Status at commit 1d6ab4c
========================

The README's status section at commit 1d6ab4c, as it stood.

::

   The design is **not signed off**, and release 1.0 has not been made.

   - `secy_port`, run port-route-17 (port-route-16's route with the route ECO
     of commit 1ae9eb0), whole sign-off run at 1ae9eb0: **SIGNOFF OPEN**, 27
     checks passed, only `ir` open. Setup now meets at SS (+1.7 ps; -9.5 ps
     before), hold +7.4 ps at FF, port skew 33.9 ps, clock-pin slew 35.4 ps.
     The ECO clocks 37 capture leaves one threshold flavour slower (useful
     skew for `out_ready` into the output register) and gives 45 capture
     flip-flops a faster flavour; no wire changes (`runs/port-route-17.rst`).
     Open: VSS drop 0.450% against 0.4%.
   - `secy_top`, run top-route-07 on port-route-16's views (not yet on
     port-route-17's), whole sign-off run inside `make signoff` at 6086c4d:
     **SIGNOFF FAIL**, 25 checks passed, DRC, LVS, clocks and gate level
     among them. Failed: IR drop (2.057% on VSS against 2.0%). Open: setup
     (-23.0 ps at `p3_out_ready`),
     electrical (3 partition input pins over the views' 80 ps), levels
     (`runs/top-route-07.rst`).
   - Own checks on the 6086c4d databases (run make-signoff-02,
     `runs/make-signoff-02.rst`): `check-targets`, `scan-shift` and `xsim`
     pass; `flat-sta` fails (setup -25.3 ps, hold -1.2 ps at SS, boundary
     arrival 47.9 to 50.9 ps against 45.5 ps); `check-ir` fails (3.134% on
     VSS over both levels against 3%); `handoff` wrote the partition's views
     but stopped at the top's GDS, whose via cells hold their shapes twice.
   - That `make signoff` ran at 6086c4d on a clean clone with an empty build
     folder, in two sessions (the top's detailed route was cut off and resumed
     from it). Counted from its steps it takes about 8 h on this machine,
     against the 6 h target.

   | target | specification | measured | run | commit |
   |---|---|---|---|---|
   | port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | port-route-17 sign-off, bench | 1ae9eb0 |
   | first beat in to first beat out | at most 18 cycles | 18 cycles | same | 1ae9eb0 |
   | bench, mutants, coverage | all pass; 85% and 70% caught; 90% line and branch | pass at both levels | port-route-17, top-route-07 sign-off | 1ae9eb0, 6086c4d |
   | outline | die at most 17,250 um2 (partition), 87,100 um2 (top) | 17,243 um2 and 87,085 um2 | same | 1ae9eb0, 6086c4d |
   | partition utilization | 54% at sign-off | 54.91% | port-route-17 sign-off | 1ae9eb0 |
   | partition setup, SS | no violation | +1.7 ps | same | 1ae9eb0 |
   | partition hold, FF | no violation | +7.4 ps | same | 1ae9eb0 |
   | partition clocks | clock-pin slew 60 ps at TT, port skew 45.5 ps | 35.4 ps; 33.9 ps | same | 1ae9eb0 |
   | partition electrical, routing, DRC, LVS | no violation | met | same | 1ae9eb0 |
   | static IR drop | 0.4% partition, 2.0% top, 3% both at 1.25 times the power | partition 0.287% VDD, 0.450% VSS; top 1.897% VDD, 2.057% VSS; both 2.732% VDD, 3.134% VSS | port-route-17, top-route-07 sign-off; `check-ir` of make-signoff-02 | 1ae9eb0, 6086c4d |
   | top setup and hold | no violation | setup -23.0 ps at `p3_out_ready` (SS); hold +8.2 ps (FF) | top-route-07 sign-off | 6086c4d |
   | top clocks | clock-pin slew 60 ps at TT | met | same | 6086c4d |
   | top electrical | Liberty limits | 3 partition input pins over 80 ps at SS, worst 139.3 ps | same | 6086c4d |
   | top routing, DRC, LVS | no violation | met | same | 6086c4d |
   | flat timing | no violation, no driver without parasitics | setup -25.3 ps, hold -1.2 ps at SS; every driver annotated | `make flat-sta`, make-signoff-02 | 6086c4d |
   | detailed routing time | about an hour | partition 3 h 16 min on 12 threads, top 1 h 7 min on 10 (this machine; 1 h 24 min and 27 min on the earlier one) | make-signoff-02 | 6086c4d |
   | `make signoff` time | within 6 hours | about 8 h on this machine, counted from its steps | make-signoff-02 | 6086c4d |
   | SLVT share | at most 32% | 15.25% partition (ECO figure), 17.72% top | port-route-17 ECO; `check-targets` | 1ae9eb0, 6086c4d |

   What is open, each with its figure and cause in `signoff/pending`, the run
   records and the integration notes (section 9):

   - Partition VSS drop, 0.450%: the SA-table SRAM's clock buffer beside the
     leaf buffer whose input net it shares, where the strap pair beside the
     SRAM's pins has no vias to the rails. The fix moves the buffer 4.5 um
     west (`SRAM_CLOCK_BUFFER_WEST`), which needs a new route; its first try
     (run port-cts-02) cost setup and hold at global route, which the ECO's
     new rounds may now absorb. A build from the clock tree with it has been
     started, not finished.
   - Top: built on port-route-16's views. A build on port-route-17's views,
     started in this session and not finished, still read -21.6 ps at
     `u_port3/out_ready` after the repair at global route (TNS -88.9 ps), so
     the partition's fix does not close the top's `out_ready` by itself. Its
     path shows why: the budget counts from the top's reference register at
     its late arrival (661.4 ps at SS) and the partition captures at its early
     arrival (308.0 ps to `u_port3/clk` plus about 306 ps inside), so the 5%
     early and late clock derate on about 620 ps of insertion on each side,
     with no reconvergence credit, takes the 40 ps of top wire. The next fix is
     less insertion or a balance that allows for the derate.
   - Top IR drop 2.057% at a register file's clock
     buffer; 3 partition input pins over 80 ps. The GDS merge doubled the via
     cells that both levels name alike; the partition's are renamed since, which
     the hand-off's GDS check and LVS passed on top-route-07's merged again
     (DRC not run on it).
   - Flat timing, `check-ir` over both levels, the hand-off of the top's
     GDS; `make signoff` within 6 hours on this machine; release 1.0.


===================================================
Status at commit 6343499, after run make-signoff-03
===================================================

The README's status section at commit 6343499, as it stood.

Nothing is signed off at the head of main, and release 1.0 has not been
made.

- **Last signed-off builds** (commit abd3449, built by hand stage by stage):
  **SIGNOFF PASS** at `secy_port` (run port-route-18, 28 checks) and at
  `secy_top` (run top-route-08, 29 checks). The table below gives their
  figures. Flat timing of both levels together failed on them (setup
  -12.4 ps at SS, hold -3.8 ps at FF, boundary arrival 60.6 ps against
  45.5 ps).
- **make signoff at 62f99c4** (`runs/make-signoff-03.rst`, one command from
  a clean clone, with the constraint changes of a7ea097 and 62f99c4 for
  flat timing): `secy_port` SIGNOFF FAIL on slack (setup -5.3 ps at SS
  from `out_ready` into the output lanes; shift-mode hold -28.7 ps at the
  PN response pins, which 59d1b1e fixes in the constraints, leaving only
  the setup miss on the same database); `secy_top` SIGNOFF FAIL on slack
  (hold -5.9 ps at FF from `p3_out_ready`) and levels. Flat timing: setup
  -21.5 ps, hold -11.8 ps at FF, boundary arrival 67.6 ps; the band-input
  classes are gone, the `out_ready` class is worse. `check-targets`,
  `check-ir` (2.632% / 2.618% over both levels), `scan-shift` and `xsim`
  and `handoff` pass on the run's databases. The whole command took
  4 h 30 min: the partition 2 h 6 min to GDS, the top 1 h 24 min beside
  the partition's sign-off (36 min), the top's sign-off 26 min, the own
  checks 34 min. With the pending rows of the head, the partition's
  database reads SIGNOFF OPEN (open: slack).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | port-route-18 sign-off, bench | 0b5b42b |
| first beat in to first beat out | at most 18 cycles | 18 cycles | same | 0b5b42b |
| bench, mutants, coverage | all pass; 85% and 70% caught; 90% line and branch | pass at both levels | port-route-18, top-route-08 sign-off | 0b5b42b, abd3449 |
| outline | die at most 17,250 um2 (partition), 87,100 um2 (top) | 17,243 um2 and 87,085 um2 | same | 0b5b42b, abd3449 |
| partition utilization | 54% at sign-off | 54.89% | port-route-18 sign-off | 0b5b42b |
| partition setup, SS | no violation | +2.2 ps | same | 0b5b42b |
| partition hold, FF | no violation | +5.3 ps | same | 0b5b42b |
| partition clocks | clock-pin slew 60 ps at TT, port skew 45.5 ps | 33.4 ps; 32.4 ps | same | 0b5b42b |
| partition electrical, routing, DRC, LVS | no violation | met | same | 0b5b42b |
| static IR drop | 0.4% partition, 2.0% top, 3% both at 1.25 times the power | partition 0.288% VDD, 0.318% VSS; top 1.754% VDD, 1.741% VSS; both 2.552% VDD, 2.574% VSS | port-route-18, top-route-08 sign-off; `make check-ir` on them | 0b5b42b, abd3449 |
| top setup and hold | no violation | setup +7.5 ps (SS); hold +8.5 ps (FF) | top-route-08 sign-off | abd3449 |
| top clocks | clock-pin slew 60 ps at TT | 40.8 ps | same | abd3449 |
| top electrical, routing, DRC, LVS | no violation | met | same | abd3449 |
| flat timing | no violation, no driver without parasitics | setup -12.4 ps at SS, hold -3.8 ps at FF; boundary arrival 60.6 ps (at most 45.5); every driver annotated | `make flat-sta` on both runs | abd3449 |
| flat timing, head of main | same | setup -21.5 ps at SS, hold -11.8 ps at FF; boundary arrival 67.6 ps; every driver annotated | make-signoff-03, `make -j4 flat-sta` | 62f99c4 |
| detailed routing time | about an hour | partition 1 h 19 min on 12 threads, top 31 min on 10 | port-route-18, top-route-08 | 49b22eb, 4d778b2 |
| `make signoff` time | within 6 hours | 4 h 30 min, one command from a clean clone (partition 2 h 6 min, then its sign-off beside the top's 1 h 24 min, the top's sign-off 26 min, own checks 34 min) | make-signoff-03 | 62f99c4 |
| SLVT share | at most 32% | 15.22% partition, 17.09% top | `make check-targets` | abd3449 |

What is open, with its figure and cause in `signoff/pending` and the run
records:

- Partition setup at `out_ready` (-5.3 ps in make-signoff-03, +2.2 ps in
  port-route-18): the specification's 590 ps on `out_ready` leaves 252 ps
  for a buffer tree to about 600 hold enables. Three attempts are listed
  in `signoff/pending`.
- Flat timing, in classes (`runs/make-signoff-03.rst`, sections 1 and 7):
  paths from the frame inputs, which flat timing reads about 27 ps worse
  than the partition alone; the top's hold at `p*_out_ready`; and the
  partitions' registers 17 to 39 ps after the top's in flat timing, where
  the balance read 5.2 ps from the views. Next: take the flow margins on
  the frame inputs out again (they did not help the partition and took
  the top's hold room), trim the balance again in the top's route ECO (the
  routed trunk reaches `u_port3` 21 ps after `u_port0` in flat timing,
  where the global-route trim read them level), and give the `out_ready`
  lanes time from the clock within the port skew limit.
- One `make signoff` that passes from a clean clone at one commit, and
  release 1.0. make-signoff-03 ran the whole command in 4 h 30 min, within
  the 6 hours.
