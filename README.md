# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port routed](runs/secy_port_final.png)

*secy_port routed and filled (run port-route-14): the two SC-table SRAMs at
the north edge, packet input on the west edge, cipher output on the east
edge.*

## Status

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
