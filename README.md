# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port routed](runs/secy_port_final.png)

*secy_port routed and filled (run port-route-16): the two SC-table SRAMs at
the north edge, packet input on the west edge, cipher output on the east
edge. The top's picture is `runs/secy_top_final.png` (run top-route-06).*

## Status

The design is **not signed off**, and release 1.0 has not been made.

The latest figures come from one `make signoff` on a clean clone of commit
7c8d7f3 (run make-signoff-01, `runs/make-signoff-01.rst`): the partition in
run port-route-16, the top on its views in run top-route-06, and a whole
sign-off run of each level. The machine was shut down during the own checks
that follow, so that run has no end.

- `secy_port`: 26 checks passed, among them routing, DRC, LVS, electrical,
  clocks (35.4 ps clock-pin slew), equivalence, gate level, bench, coverage
  and mutants. Open: setup at SS (-9.5 ps) and VSS drop (0.450%). It failed
  only on a stale pending row, removed since; the same database gave
  SIGNOFF OPEN with 26 passed at f9eb632 (`--record`), and so did the
  rebuild at 6086c4d below.
- `secy_top`: 23 checks passed, DRC, clocks (43.25 ps), LVS and gate level
  among them. Open: setup (-26.8 ps at `p3_out_ready`), levels. Failed:
  IR drop (2.170% on VSS against 2.0%), electrical (5 partition input pins
  over 80 ps), record (figures of an older run), and the clock and DRC
  rows, which had become stale and are removed since.
- Own checks: `check-targets` passed; `flat-sta` was cut off (its logs read
  -24.1 ps setup at SS); `check-ir`, `scan-shift`, `xsim` and `handoff` did
  not run on these builds.

A second `make signoff SIGNOFF_FLAGS=--record` runs on a clean clone of
6086c4d (run make-signoff-02) on a machine whose detailed routing is about
2.3 times slower. Its partition took 4 h 5 min to GDS (1 h 54 min before)
and gave every figure of port-route-16 again, since no partition input
changed. Its whole partition sign-off run ended **SIGNOFF OPEN** at 6086c4d
with 26 checks passed and `slack` and `ir` open. The top (run top-route-07,
with one clock buffer per register file) read -29.4 ps setup and +10.0 ps
hold at global route; its detailed route and everything after it had not
ended when this status was written (`runs/make-signoff-02.rst`). On this machine `make signoff` does
not fit in 6 hours.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | port-route-16 sign-off, bench | 7c8d7f3 |
| first beat in to first beat out | at most 18 cycles | 18 cycles | same | 7c8d7f3 |
| bench, mutants, coverage | all pass; 85% and 70% caught; 90% line and branch | pass at both levels; partition coverage 100% and 99.6% | sign-off runs | 7c8d7f3 |
| outline | die at most 17,250 um2 (partition), 87,100 um2 (top) | 17,243 um2 and 87,085 um2 | sign-off runs | 7c8d7f3 |
| partition utilization | 54% at sign-off | 54.91% | port-route-16 sign-off, `check-targets` | 7c8d7f3 |
| partition setup, SS | no violation | -9.5 ps, 93 endpoints, `out_ready` to the output register lanes | port-route-16 sign-off | 7c8d7f3 |
| partition hold, FF | no violation | +7.3 ps | same | 7c8d7f3 |
| partition clocks | clock-pin slew 60 ps at TT, port skew 45.5 ps | 35.4 ps; 33.6 ps | same | 7c8d7f3 |
| partition electrical, routing, DRC, LVS | no violation | met | same | 7c8d7f3 |
| static IR drop | 0.4% partition, 2.0% top, 3% both | partition 0.289% VDD, 0.450% VSS; top 1.822% VDD, 2.170% VSS; both 2.484% and 2.696% (top-route-05 with port-route-15) | sign-off runs; `check-ir` | 7c8d7f3; 2c91215 |
| top setup and hold | no violation | setup -26.8 ps at `p3_out_ready` (SS); hold +7.0 ps (FF) | top-route-06 sign-off | 7c8d7f3 |
| top clocks | clock-pin slew 60 ps at TT | 43.25 ps | same | 7c8d7f3 |
| top electrical | Liberty limits | 5 partition input pins over 80 ps at SS, worst 192.8 ps | same | 7c8d7f3 |
| top routing, DRC, LVS | no violation | met | same | 7c8d7f3 |
| flat timing | no violation, no driver without parasitics | setup -24.1 ps at SS in func, from the logs of a cut-off run | `make flat-sta` in make-signoff-01 | 7c8d7f3 |
| detailed routing time | about an hour | partition 1 h 24 min on 12 threads; top 27 min on 10 | port-route-16, top-route-06 | 7c8d7f3 |
| `make signoff` time | within 6 hours | 3 h 35 min to the top's sign-off verdict, own checks cut off | make-signoff-01 | 7c8d7f3 |
| SLVT share | at most 32% | 15.15% partition, 17.25% top (top-route-05) | `check-targets` | 7c8d7f3, 932680f |

What is open, each with its figure and cause in `signoff/pending`, the run
records and the integration notes (section 9):

- Partition setup, -9.5 ps: `out_ready` through the lanes' hold-enable
  NAND2x1, which drives 9 lanes. In the repair after global routing each
  resizing on the path made it worse (-5.7 and -6.3 ps against -5.086 ps)
  and was undone (global route of the 6086c4d run), likely because a larger
  gate loads the `out_ready` tree's fan-out-25 buffer more; the route ECO
  changes no footprint. Three earlier attempts are listed in the pending row.
- Partition VSS drop, 0.450%: an SRAM clock buffer beside the leaf buffer
  whose input net it shares, where the strap pair beside the SRAM's pins
  has no vias to the rails. Moved 4.5 um west of the pin, beside the next
  pair, the flow's grid analysis read 1.50 mV against 2.22 mV at the worst
  of the two points, but the global route then read setup -6.55 ps and a
  hold miss of -3.53 ps at a beat FIFO read-select copy (run port-cts-02),
  so the move (`SRAM_CLOCK_BUFFER_WEST`) is not in the configuration yet.
- Top: setup at `p3_out_ready` (the partition's miss through its view), IR
  drop at a register file's two clock buffers beside their leaf (one buffer
  per register file at its pins since b9a5d47, built only to global route in top-route-07), and 5
  partition input pins over the views' 80 ps limit.
- Flat timing; the own checks on the final databases; `make signoff` within
  6 hours on the slower machine; release 1.0.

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
self-test. From a clean clone with an empty HOME it passed at commit b0c85b6
in 22.8 minutes, beside the partition's sign-off and the top's flow.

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
