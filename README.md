# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port routed](runs/secy_port_final.png)

*secy_port routed and filled (run port-route-16, whose route port-route-17
keeps): the two SC-table SRAMs at the north edge, packet input on the west
edge, cipher output on the east edge. The top's picture is
`runs/secy_top_final.png` (run top-route-06).*

## Status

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
self-test. From a clean clone with an empty HOME it passed at commit 948b948
in 30.9 minutes, beside a partition route and a top flow; later commits
change comments, `signoff/pending` and documents only.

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
