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
edge. The top's picture is `runs/secy_top_final.png` (run top-route-04).*

## Status

The design is **not signed off**, and release 1.0 has not been made. Both
levels are built to GDS from committed files: the partition in run
port-route-15, the top on its final views in run top-route-04.

- `secy_port`, whole sign-off at commit cd4242c: 24 checks passed, among
  them routing, DRC, LVS, equivalence, gate level (24 of 24), bench (15 of
  15), coverage and mutants. Open: setup at SS (-6.5 ps), clock-pin slew at
  TT (60.75 ps at 2 pins) and IR drop on VSS (0.465%). The run ended FAIL
  because its slew row had become stale once the route ECO closed slew; the
  row is removed in 0275f07.
- `secy_top`, whole sign-off at commit 69ed066: 20 checks passed, LVS, IR
  drop (1.86%), gate level and the partition abstract among them. Open:
  slack, clocks, electrical and levels; failed: DRC (1,337 M4.W.3 markers
  inside the partitions, over their SRAMs). Four stale rows made the run
  FAIL; they are removed in d8e4d71.
- Own checks on both final databases: `check-targets` passes (18 of 18),
  `check-ir` passes for both levels together (2.688% and 2.760% against
  3%) and fails on the partition's VSS drop, `flat-sta` fails (below).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | port-route-15 sign-off, bench | cd4242c |
| first beat in to first beat out | at most 18 cycles | 18 cycles, largest over every run | same | cd4242c |
| bench runs on RTL | all pass | 15 of 15 (partition), 17 of 17 (top) | port-route-15, top-route-04 sign-off | cd4242c, 69ed066 |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% at both levels, no survivor | same | cd4242c, 69ed066 |
| line and branch coverage | 90% each | partition 100% and 99.6%; top passes | same | cd4242c, 69ed066 |
| Murphi models of the PN store | no error, under 5 min each | no error; 52.5 M states in 74 to 88 s, 0.9 M states in 1 s; 8 seeded faults caught | `make model` | 0330683 |
| outline | die at most 17,250 um2 (partition), 87,100 um2 (top) | 17,243 um2 and 87,085 um2 | sign-off runs | cd4242c, 69ed066 |
| partition utilization | 54% at sign-off | 54.91% (9,081 um2 of cells and SRAMs in a 16,647 um2 core) | port-route-15 sign-off, `check-targets` | cd4242c, 69ed066 |
| partition setup, SS | no violation | -6.5 ps, 51 endpoints, -157.7 ps, `out_ready` to the output register lanes | port-route-15 sign-off | cd4242c |
| partition hold, FF | no violation | +5.4 ps, met in every mode | same | cd4242c |
| partition electrical | Liberty and SDC limits | met (slew, capacitance) | same | cd4242c |
| partition clocks | clock-pin slew 60 ps at TT, port skew 45.5 ps | slew 60.75 ps at 2 pins; port skew 35.3 ps, the read-select copies listed as clocked apart | same | cd4242c |
| static IR drop | 0.4% partition, 2.0% top, 3% both | partition 0.29% VDD, 0.465% VSS; top 1.86% VDD, 1.74% VSS; both 2.688% and 2.760% | sign-off runs, `check-ir` | cd4242c, 69ed066 |
| routing, LVS, DRC | no violation | partition: all pass (sampled DRC windows); top: routing and LVS pass, DRC 1,337 M4.W.3 markers inside the partitions | sign-off runs | cd4242c, 69ed066 |
| detailed routing time | about an hour | partition 1 h 19 min on 12 threads, 7 iterations; top 25 min on 10 threads | port-route-15, top-route-04 | 1d62b36, cd4242c |
| top timing | no violation | setup -455 ps from `rst_n` (func, SS); hold +7.0 ps (func, FF), -472 ps in shift; `p0_out_ready` -14.8 ps (capture) | top-route-04 sign-off | 69ed066 |
| top electrical and clocks | Liberty limits; 60 ps | 199 pins over 320 ps slew at SS (worst 384 ps); clock-pin slew 65.7 ps at 8 pins; port skew 9.2 ps (clk) | same | 69ed066 |
| flat timing | no violation, no driver without parasitics | every driver annotated; setup -294.4 ps (`rst_n`), hold -3.2 ps at FF, -472 ps in shift; boundary registers within 22.3 ps | `make flat-sta` | d8e4d71 |
| SLVT share | at most 32% | 15.15% partition, 17.25% top | `make check-targets` | 69ed066 |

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
- The top on the routed partition: LVS, the partition abstract, gate level
  and IR drop (1.86% and 1.74% against 2%) pass, the partitions' registers
  lie within 22.3 ps of the top's in flat timing at every corner, and the IR
  of both levels together is within 3%.

What is open, each with its cause in `signoff/pending` and the run records:

- Partition setup, -6.5 ps at SS: `out_ready` into the output register
  lanes, whose leaf is clocked 33 ps before the budgets' reference register.
  A trial that clocks the output register through a buffer of its own moved
  the worst path to the beat FIFO's read pointer (-6.2 ps at global route,
  not routed; runs/port-route-15.rst, section 7).
- Partition clock-pin slew (60.75 ps at TT at 2 pins) and VSS drop (0.465%
  under the first SRAM's halo, at a register-tree buffer).
- Top: the reset bound counted from the mean register, shift-mode hold at
  the configuration bridge's crossing D pins, slew at 199 PN-band pins, clock
  slew at 8 pins, and the M4.W.3 markers over the partitions' SRAMs (a
  partition grid fault that the top's DRC windows found).
- Flat timing: the same reset and shift paths; capture-mode setup
  -104.3 ps into `u_port0/u_pn_client/response_pn[3]`; hold -3.2 ps at FF at
  the read-select copies, which the partition alone meets by 5.4 ps.
- Hand-off views of the top, the clean-checkout `make signoff` and release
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
self-test. From a clean clone with an empty HOME it passed at commit 1d62b36
in 12.8 minutes, while a partition build shared the machine.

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
