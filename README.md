# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port routed](runs/secy_port_final.png)

*secy_port routed and filled (run port-route-11): the two SC-table SRAMs at
the north edge, packet input on the west edge, cipher output on the east
edge.*

## Status

The design is **not signed off**. The partition was routed on its new
outline (run port-route-11, RTL ef31622, flow b01fe55) with no router
violation. Its whole sign-off run at commit fb61eeb (`--record`) ended
SIGNOFF OPEN with 25 checks passed, routing, DRC, LVS, equivalence,
gate-level simulation, clocks and power among them, and every miss on the
pending list. The run before it at b01fe55 had failed only on the project's
own records (two stale pending rows and the run record). Open at the partition are
setup at SS (-37.0 ps, worst path from `out_ready`), slew at 3 pins and IR
drop (0.52% and 0.53% against 0.4%). The top has not yet been built on the
routed partition. A rehearsal on the partition's global route (run
top-route-03) reached detailed routing and was stopped there.

Commits b5d96f9 and f3d1ddf change the RTL, the partition's grid and its
tree for the causes read since (`runs/port-route-12.rst` to
`runs/port-route-14.rst`). The output register, the SecTAG builder's carry
lanes and its release pointer take `out_ready` through their load and hold
selects only, the ungated registers are set about 10 ps after the gated
ones, one M5 pair stands beside each side of each SRAM halo for the IR
drop, and a threshold-swap ECO runs on the routed database ahead of fill.
The partition rebuilt at f3d1ddf reached the global route with -9.75 ps of
setup at 52 endpoints (TNS -0.12 ns) and +10.0 ps of hold, with no overflow
(run port-route-14, the flow's figures). Its detailed route was still running at this commit (25,302, 4,217 and
3,485 violations after its first three iterations). The table below
still gives port-route-11's sign-off figures, since no later partition has
had a sign-off run.

The table gives every target against its latest measured figure, with the
run and commit it comes from.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | whole sign-off run, bench | b01fe55 |
| first beat in to first beat out | at most 18 cycles | 18 cycles, largest over every run | same | b01fe55 |
| bench runs on RTL | all pass | 15 of 15 at the partition (whole run); 17 of 17 at the top (`--only bench`) | port-route-11 sign-off; CI | b01fe55 |
| mutants caught | 85% of 30, 70% of 20 in control | secy_port 100% and 100% (96.7% and 85.0% by its own bench alone); secy_top 100% and 100% | port-route-11 sign-off; `--only coverage,mutants` | b01fe55; 431f3d4 |
| line and branch coverage | 90% each | secy_port 100% and 99.6%; secy_top 98.9% and 96.3% | same | b01fe55; 431f3d4 |
| Murphi models of the PN store | no error, under 5 min each | no error; 52.5 M states in 74 to 88 s, 0.9 M states in 1 s; 8 seeded faults caught | `make model` | 0330683 |
| outline | die at most 17,250 um2 (partition), 87,100 um2 (top) | 17,243 um2 and 87,085 um2 | floorplans | ddfb251 |
| partition utilization | 54% at sign-off | 54.4% (9,055 um2 of cells and SRAMs in a 16,647 um2 core) | port-route-11 | b01fe55 |
| partition setup, SS | no violation | -37.0 ps, 345 endpoints, -2.79 ns, `out_ready` to `u_out_stage/out_bytes[3]` | port-route-11 sign-off | b01fe55 |
| partition hold, FF | no violation | +4.9 ps, met in every mode | port-route-11 sign-off | b01fe55 |
| partition routing, LVS, DRC | no violation | routing and LVS pass; the kit's DRC deck passes on 38 of 190 windows | port-route-11 sign-off | b01fe55 |
| detailed routing time | about an hour | 3 h 31 min on 12 threads, 0 violations after 8 iterations | port-route-11 | 1af5a63 |
| electrical | Liberty and SDC limits | 3 pins over the 320 ps slew limit at SS, worst 355 ps | port-route-11 sign-off | b01fe55 |
| clock slew, port-register skew | 60 ps, 30 ps | both met (clocks check passes) | port-route-11 sign-off | b01fe55 |
| static IR drop | 0.4% partition, 2.0% top | partition 0.52% on VDD, 0.53% on VSS, at clock buffers in the core; top not built | port-route-11 sign-off | b01fe55 |
| gate-level runs and MBIST | all pass | 24 of 24 runs at the partition on the synthesized and final netlists, MBIST started and read through the TAP among them; the top's not rerun | port-route-11 sign-off | b01fe55 |
| top timing, flat timing, IR of both levels | no violation; 3% | top rehearsal on the partition's global route: -25.2 ps setup and -5.2 ps hold after global routing (4 endpoints each, all `p*_out_ready`); no flat run | top-route-03 | d5d2ac4 |

What is closed since commit 1af5a63:

- The partition routes with no violation on its new outline, passes LVS,
  and has all its nets extracted. The scan port buffers' structure fault is
  gone (structure passes).
- Partition views for the top take the clock insertion from the global
  routes: the placement estimate had it about 100 ps short (mean 190 ps
  against 286 ps at SS), which a top balanced to it turns into late
  partition registers.

What is closed since commit 1aadae5:

- The two surviving mutants of the partition's draw (the output register's
  hold flag copies without reset, and an inverted slot compare in the beat
  FIFO) are caught by two new bench runs, `stall_reset` and
  `back_to_back` (`signoff run --only coverage,mutants` at f3d1ddf with the
  bench of 9f8c5bd: no survivor).

What is open, each with its cause in the run records:

- Setup at the partition's `out_ready` paths. At global route of
  port-route-14 the worst is `out_ready` into the head slot copies of the
  SecTAG builder (-9.75 ps). Routed and signed-off figures after b5d96f9 do
  not exist yet. Through the partition's model the same pins miss at the
  top (`runs/top-route-03.rst`).
- IR drop at the partition. The side straps are in the flow since f3d1ddf
  but have not been judged by a sign-off run (0.33% and 0.31% on a grid
  rebuilt in memory, `runs/port-route-12.rst`).
- The route ECO (`flow/secy_port/route_eco.tcl`) swaps threshold flavours
  by master, which keeps every wire. It ran on a placed database only; its
  first run on a routed one is in port-route-14.
- Detailed routing takes about 3.5 hours. After the first two iterations
  of port-route-14 (25,302 and 4,217 violations) the supply stacks are in
  6.6% of the markers, against 21% in port-route-11. M2 end-of-line
  keep-outs lead (1,218 of 4,217).
- The top. Its clock balance is now chosen at SS and FF on a global route
  (run top-grt-05, on views of port-route-14's global route): the
  partitions' registers came within 26.4 ps of the top's mean at both
  corners, but `p*_out_ready` misses setup at SS by 46.2 ps through the
  partition's view. Port-route-14 was stitched with chains of 899, which
  the top's stitching rejects; the partition's `SCAN_CHAIN_LENGTH` is 905
  from the commit that records top-grt-05, so the next partition build is
  needed before the top can be placed on it.
- The top on the routed partition's views, its sign-off run, flat timing,
  the IR of both levels and release 1.0.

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
self-test. From a clean clone with an empty HOME it passed at commit b01fe55
in 23 minutes, while the partition's sign-off run shared the machine.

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
