# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port routed](runs/secy_port_final.png)

*secy_port routed and filled (run port-route-18): the two SC-table SRAMs at
the north edge, packet input on the west edge, cipher output on the east
edge. The top's picture is `runs/secy_top_final.png` (run top-route-08).*

## Status

Both levels pass their whole sign-off runs: **SIGNOFF PASS** at `secy_port`
(run port-route-18, 28 checks) and at `secy_top` (run top-route-08, built on
port-route-18's views, 29 checks). One own check fails, flat timing of both
levels together, so release 1.0 has not been made. The runs were built by hand stage by stage from an empty build
folder (commits 49b22eb to abd3449), not by one `make signoff`.

- `secy_port` (`runs/port-route-18.rst`): each SRAM's clock buffer now stands
  4.5 um west of its pin, beside a strap pair with vias to the rails; the
  worst VSS drop fell from 0.450% to 0.318%. Setup +2.2 ps at SS, hold
  +5.3 ps at FF, port skew 32.4 ps, clock-pin slew 33.4 ps.
- `secy_top` (`runs/top-route-08.rst`): the top's tree now aligns the
  partitions' mean clock arrival, written beside each timing view, with the
  mean of the top's registers, instead of the partitions' latest register,
  and a trim after global routing corrects the balance by threshold flavour.
  Setup +7.5 ps at SS (-23.0 ps in top-route-07), hold +8.5 ps, IR 1.754% /
  1.741%, electrical, DRC, LVS and gate level pass.
- Own checks on these runs: `check-targets`, `check-ir` (both levels 2.552%
  / 2.574% at 1.25 times the power), `scan-shift` and `xsim` pass.
  `flat-sta` fails: setup -12.4 ps at SS, hold -3.8 ps at FF, boundary
  arrival 60.6 ps against 45.5 ps. `make handoff` wrote and checked both
  levels' GDS (the top's with the partition merged), LEF, Liberty per
  corner, netlists, SPEF and SDC per mode, with manifests, once its
  annotation check no longer took the unused `penable` port for a loaded
  driver (commit 5098298).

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
| detailed routing time | about an hour | partition 1 h 19 min on 12 threads, top 31 min on 10 | port-route-18, top-route-08 | 49b22eb, 4d778b2 |
| `make signoff` time | within 6 hours | not run as one command at these commits; its steps took about 4 h 5 min by hand on this machine (partition 103 min, top 61 min, both sign-off runs 44 min, own checks 37 min), without the stopped first top route | port-route-18, top-route-08 | abd3449, 5098298 |
| SLVT share | at most 32% | 15.22% partition, 17.09% top | `make check-targets` | abd3449 |

What is open, with its figure and cause in `signoff/pending` and the run
record of top-route-08 (section 4):

- Flat timing. Read by start and end on top-route-08 and port-route-18, its
  misses fall into four classes: `out_ready` and `in_sop` paths, which flat
  timing reads about 27 ps worse than the partition alone (the derate over
  the top's clock insertion ahead of each partition, and views written
  without the derate); hold buffers on the `pn_rsp_*` and `cfg_*` inputs
  (up to 124 ps at SS) on band paths that met hold by 57 ps or more at FF;
  and the beat FIFO's read-select copies, clocked two buffers late.
  Commits a7ea097 and 62f99c4 answer them: one select-copy buffer, a 40 ps
  minimum input delay on `pn_rsp_*` and the configuration inputs, and flow
  margins on the frame inputs (20 ps in the partition, 10 ps at the top;
  sign-off reads the budgets themselves). Neither level has been built and
  signed off with them yet.
- One `make signoff` from a clean clone at one commit, its time against
  6 hours, and release 1.0.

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
self-test. From a clean clone with an empty HOME, `.ci/run` passed at
commit 9f0a4ae in 9.5 minutes on this machine; the commit after it changes
a comment only.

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
