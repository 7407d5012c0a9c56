# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port routed](runs/secy_port_final.png)

*secy_port routed and filled (run port-route-15): the two SC-table SRAMs at
the north edge, packet input on the west edge, cipher output on the east
edge. The top's picture is `runs/secy_top_final.png` (run top-route-05).*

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
self-test. From a clean clone with an empty HOME it passed at commit 8d31f27
in 11.5 minutes, and at 12b888c in 20.6 minutes while the top was built beside it.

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
