# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port placed](runs/secy_port_place.png)

*secy_port placed on its new outline (run port-route-07): the two SC-table
SRAMs at the north edge, packet input on the west edge, cipher output on the
east edge.*

## Status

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
self-test. From a clean clone with an empty HOME it passed at commit ef31622
in 24 minutes and at commit d446f64, the last that touches the flow, in 22
minutes, both while a partition run shared the machine.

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
