# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port after routing](runs/secy_port_final.png)

*secy_port after detailed routing and fill (run port-route-04): the two
SC-table SRAMs at the north edge, packet input on the west edge, cipher
output on the east edge.*

The top after routing (run top-route-02), with the four partitions as
abstracts and the PN band across the middle: `runs/secy_top_final.png`.

## Status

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

## Tools

The project needs, as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the
layout pictures, and `rumur` (Debian) for the Murphi models.

## Test command

    make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the partition's flow through placement with early sign-off, the
floorplan and scan check with its self-test, the top's synthesis with early
sign-off, and the four-state simulation on both synthesized netlists with its
self-test. From a clean clone with an empty HOME it passed at commit 109ba1f
in 23 minutes on 15 cores, at commit 048850b in 33 minutes while a detailed
route shared the machine, and at commit fea36d2 in 21 minutes.

## Make targets

| target | what it does |
|---|---|
| `port-synth`, `port-floorplan`, `port-place` | partition flow stages (ORFS, `build/secy_port`) |
| `port-cts`, `port-grt`, `port-route`, `port-final` | partition clock tree, global and detailed routing, fill, GDS |
| `port-early` | early sign-off of the placed partition |
| `top-views` | partition LEF and one Liberty view per corner, each in its own session |
| `top-synth`, `top-floorplan`, `top-place`, `top-early` | top flow stages (`build/secy_top`) |
| `top-cts`, `top-grt`, `top-route`, `top-final` | top clock tree, routing, fill, GDS with the partition merged |
| `check-floorplan`, `check-floorplan-selftest` | placed partition against floorplan and scan targets |
| `scan-chains`, `scan-shift`, `xsim` (each with `-selftest`) | chain trace, shift simulation, four-state simulation |
| `check-targets`, `flat-sta`, `check-ir` (each with `-selftest`) | utilization, SLVT and channels; flat timing; IR split |
| `model` | Murphi models of the PN store (outside CI) |
| `pictures` | layout pictures under `runs/` |
| `handoff`, `handoff-port`, `handoff-top` | GDS, LEF, Liberty, netlists, SPEF and SDC of each level from its final database, with a manifest (`build/handoff`) |
| `signoff` | both levels to GDS, a whole sign-off run of each, then every own check |
| `ci` | the test command |

## Layout

| path | contents |
|---|---|
| `rtl/port`, `rtl/top`, `rtl/common` | SystemVerilog, one module per file |
| `model/` | reference model, behavioural SRAM models, Murphi models |
| `tb/` | self-checking top-level testbench, scan shift and four-state benches |
| `constraints/` | SDC of each level, all four modes |
| `flow/` | ORFS configurations and the project's hooks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks, scan and four-state simulation drivers, layout pictures |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and layout pictures |
