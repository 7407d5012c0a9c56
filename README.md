# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port routed](runs/secy_port_final.png)

*secy_port routed and filled (run port-route-21): the two SC-table SRAMs at
the north edge, packet input on the west edge, cipher output on the east
edge. The top's picture is `runs/secy_top_final.png` (run top-route-11).*

## Status

Nothing is signed off at the head of main, and release 1.0 has not been
made.

- **Last signed-off builds** (commit abd3449, built by hand stage by stage):
  **SIGNOFF PASS** at `secy_port` (run port-route-18, 28 checks) and at
  `secy_top` (run top-route-08, 29 checks). The table below gives their
  figures. Flat timing of both levels together failed on them.
- **Head of main: buffer pairs off the `out_ready` tree**
  (`runs/make-signoff-05.rst`). The partition's setup miss at `out_ready`
  (-20.9 ps in make-signoff-04) came from three buffers that the repair
  after global routing left on the tree into the beat FIFO, each driving
  only another buffer. The flow now removes such buffers after global
  routing (`flow/common/tree_collapse.tcl`, 8654826). The partition was
  routed again from its global route at 8654826 (run port-route-21) and
  the top built again on its views (top-route-11), each stage and check
  by its own make target rather than one `make signoff`.
  - `secy_port`: **SIGNOFF OPEN**, 26 checks passed; open: slack and
    clocks. Setup reads -6.8 ps at SS (3 endpoints, 11.0 ps in all),
    now into the SecTAG builder's output empty flags; the beat FIFO's
    select copies meet. That is 1.5 ps short of the -5.3 ps of
    make-signoff-03. Clock-pin slew 70.8 ps at TT at one flip-flop 32 um
    from its leaf buffer (at most 60 ps). Hold +5.4 ps (FF), port skew
    24.2 ps, IR drop 0.314%.
  - `secy_top`, built again on the new partition's views (run
    top-route-11): SIGNOFF FAIL in the recorded run, 26 checks passed,
    only because of the pending rows of 8654826. The slew miss at
    `u_port3/scan_in[15]` (177.2 ps before) is gone, so its row had nothing
    under it, and setup misses by 2.0 ps at SS from `p3_out_ready` into
    `u_port3/out_ready` (2 endpoints), read through the partition's view,
    which no row listed. With the rows of 7501ccb the same database reads
    **SIGNOFF OPEN** (28 passed; open: slack, levels). Hold +8.7 ps (FF),
    IR drop 1.787%, power 170.2 mW.
  - Own checks: flat timing fails on setup, -28.9 ps at SS (TNS
    -20.57 ns; -33.4 ps before, and short of the -21.5 ps of
    make-signoff-03), worst at the partition's own miss, most of the sum from
    `pK_out_ready` into the output and carry lanes of `u_port0` and
    `u_port3`; flat hold (+6.8 ps at FF), boundary arrival (at most
    43.4 ps) and boundary skew now pass. `check-targets`, `check-ir`
    (2.561% / 2.626% over both levels), `scan-shift` (64 chains) and `xsim`
    pass, and `handoff` writes and checks both levels' views.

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
| flat timing, head of main | same | setup -28.9 ps at SS (TNS -20.57 ns); hold +22.8 ps (SS), +6.8 ps (FF); boundary arrival 43.4 ps; every driver annotated | make-signoff-05, `make flat-sta` | 8654826 |
| detailed routing time | about an hour | partition 1 h 19 min on 12 threads, top 31 min on 10 | port-route-18, top-route-08 | 49b22eb, 4d778b2 |
| `make signoff` time | within 6 hours | 4 h 30 min, one command from a clean clone (partition 2 h 6 min, then its sign-off beside the top's 1 h 24 min, the top's sign-off 26 min, own checks 34 min) | make-signoff-03 | 62f99c4 |
| SLVT share | at most 32% | 15.22% partition, 17.09% top | `make check-targets` | abd3449 |

What is open, with its figure and cause in `signoff/pending` and the run
records:

- Partition setup at `out_ready`: -6.8 ps in make-signoff-05 (-20.9 ps in
  make-signoff-04, -5.3 ps in make-signoff-03, +2.2 ps in port-route-18).
  The specification's 590 ps leaves the partition 252 ps. The worst path
  into the output empty flags still passes a buffer whose only load is the
  inverter beside it. Removing every such single-load buffer from the
  `out_ready` tree read -0.3 to +8.8 ps at global route on run
  port-route-21's database; that wider rule is the next attempt and has
  not been laid out.
- Partition clock-pin slew at one flip-flop (70.8 ps at TT): it wants a
  routing change in the route ECO (a nearer leaf), which the stage does
  not make, since it only swaps threshold flavours.
- Top setup at `p3_out_ready` (-2.0 ps), the partition's `out_ready` paths
  read through its view.
- Flat timing: setup -28.9 ps (make-signoff-05; -21.5 ps in
  make-signoff-03).
- One `make signoff` that passes from a clean clone at one commit, and
  release 1.0.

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
self-test. The floorplan and scan check traces the placed partition's 16
scan chains: their count, each whole chain's length against the stitch
length and the 5% window, the short segment against what the top's mixed
chains need (from the top's synthesized flip-flop count), and no chain
ending on a synchronizer's first stage. The top's own 64 chains and their
lockup latches are traced only in `make signoff` (`make scan-chains`),
since CI does not place the top. From a clean clone with an empty HOME,
`.ci/run` passed at commit 6fd3612 in 11.2 minutes on this machine (and at
8654826, the commit the layout was built from, in 39.6 minutes at low
priority beside the partition's detailed route); the commits after 6fd3612
change only the README and the status history.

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
