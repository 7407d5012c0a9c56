# billhook-secy: MACsec egress SecY block in ASAP7

The block classifies egress frames for four 400G switch ports, builds their
MACsec SecTAG and hands each frame with its descriptor (SA index, 64-bit PN,
confidentiality offset) to the AES-GCM engine beside it. It runs at 1.1 GHz in
ASAP7. One port's pipeline is the hardened partition `secy_port`, placed four
times; the top `secy_top` holds the shared packet-number store (1,024 SAs in
eight 128x64 register files behind a 4x8 crossbar), the APB slave and
interrupt, the IEEE 1149.1 TAP and the MBIST controller.

![secy_port after placement](runs/secy_port_place.png)

*secy_port after placement (run port-place-02): the two SC-table SRAMs at the
north edge, packet input on the west edge, cipher output on the east edge.*

The top after detailed routing (run top-route-02), with the four partitions
as abstracts and the PN band across the middle: `runs/secy_top_route.png`.

## Status

The design is **not signed off**. The first full pass is under way and not
finished. The RTL changes that the first clock tree called for are in, scan
chains are stitched at both levels, and both levels have been taken through
their clock trees and global routing. The top's detailed route ended with no violation (run top-route-02), so
the top has its first routed database. The partition's was stopped in its
second iteration, with 27,396 violations left after the first. The
partition therefore has no routed database, neither level has a GDS or final
views, no whole `signoff run` has been made, and the RTL is not declared
frozen. Figures below name the run and the commit
they come from; run records are in `runs/`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| port throughput, 128-byte frames | at least 366 Mpps | 366.7 Mpps | `signoff run --only design,bench`, secy_top | 77af59e |
| first beat in to first beat out | at most 18 cycles | 18 cycles, largest over every run | same | 77af59e |
| bench runs | all pass | 12 of 12 at both levels (the partition tested in place) | same, both levels | 77af59e |
| mutants caught | 26 of 30, and 14 of 20 in control | secy_top 28 of 30 and 20 of 20; secy_port 29 of 30 and 17 of 20 | `signoff run --only mutants`, both levels | 77af59e |
| line and branch coverage | 90% each | secy_port 99.3% and 98.9%; secy_top 98.7% and 96.2% | `signoff run --only coverage` | d71e106 |
| Murphi models of the PN store | no error, under 5 min each | no error; 52.5 M states in 74 to 88 s, 0.9 M states in 1 s; 8 seeded faults caught | `make model` | 0330683 |
| synthesized size | at most 1.5 times the planned cells (50,000 partition, 32,000 top) | 36,679 partition, 17,443 top (own cells) | `signoff run --only size`, both levels (PASS) | 0360744 |
| partition size | about 25,000 instances | 40,414 placed, 43,757 after the tree, 47,697 at global routing | port-route-03 | dfce880 |
| partition utilization | 54% (within the two-stage reserve, 2.48 points) | 53.2% placed, 56.8% after the tree, 58.71% at global routing: FAIL | port-route-03; `make check-targets` | dfce880, 68cbb79 |
| partition setup and hold after the tree | no violation | -3.6 ps setup at SS, +9.8 ps hold at FF (placement parasitics) | port-route-03 | dfce880 |
| partition timing at global routing | no violation | -235.7 ps setup at SS, -26.1 ps hold at FF (no repair) | port-route-03 | dfce880 |
| top setup and hold after the tree | no violation | -1.9 ps setup at SS, +6.5 ps hold at FF (placement parasitics) | top-route-02 | b8bae03 |
| detailed routing | no violation | partition: 27,396 violations after the first iteration, stopped; top: 0 after 13 iterations (2 h 18 min) | port-route-03, top-route-02 | dfce880, b8bae03 |
| scan: 64 chains within 5% | each within 5% of the mean | 64 chains, 60 of 889 and 4 of 885 flip-flops (0.42% from the mean), 5 lockup latches, every clk and pclk flip-flop on a chain; SCAN CHAINS PASS | `make scan-chains` on the netlists after the tree and global routing (port-route-03, top-route-02; 225,463 cells) | 0b9375c |
| scan shift through every chain | all 64 chains shift | SCAN PASS: 64 chains, 1,145 shift cycles, each chain's length and inversion as traced | `make scan-shift`, same netlists | 0b9375c |
| four-state simulation | no control output unknown after reset | XSIM PASS on the synthesized netlists (in CI) and on the netlists after the tree and global routing | `make xsim` | 0b9375c |
| top die, channels | channels and margins at most 10 um | 189.216 x 427.68 um, 5.4 um channels, margins 2.112 to 6.048 um | `make check-targets`, same databases | 68cbb79 |
| SLVT share | at most 32% | 13.1% partition, 16.0% top (cells without fill, decap and taps) | `make check-targets` on the global-routed databases (port-route-03, top-route-02) | 68cbb79 |
| setup and hold, four modes, SS and FF | no violation | not measured on a routed database | | |
| static IR drop | 0.4% partition, 2.0% top | not measured | | |
| MBIST on the final netlists | all 16 SRAMs pass | passes on RTL (`test=tap_mbist`); netlists not simulated | bench | 77af59e |
| DRC, LVS | clean | not run | | |

No whole sign-off run has been made, so `signoff/pending` holds no rows yet.
The open items are:

- Detailed routing of the partition. Its first iteration took 76
  minutes and left 27,396 violations at 58.7% utilization with 3,939 hold
  buffers; the global route's wires on the beat FIFO's head multiplexer put
  setup at -235.7 ps at SS. The next run has to cut hold buffers (scan paths
  between clock subtrees, the packet input register clocked late), the
  read-select fan-out and the partition's size (47,697 instances against a
  plan of about 25,000) before it routes again. Two earlier attempts stopped
  at SRAM pins (DRT-0255, runs port-route-01 and port-route-02): the second
  SRAM's pins sat behind power via stacks, and every SRAM pin sat 12 nm off
  its M4 track. Both causes are fixed in the floorplan scripts, and the
  third attempt reached every pin.
- After routing: GDS, the partition's final views (one session a corner),
  the top's GDS with the partition merged, the whole `signoff run` of each
  level, flat timing (`make flat-sta`), the scan trace and shift simulation
  on the final netlists, the own target and IR scripts, and RTL freeze with
  both outlines.
- The top was placed, its tree built and its route made on views of the
  partition's clock-tree database (run port-route-02), so it must be timed
  again on the routed partition's views; the top's global route converged
  only with 14% of the capacity held back instead of the platform's 25%
  (run top-route-01).
- Mutant survivors that no port-level test reaches: a memory-test fail bit
  cleared by reset (only a faulty SRAM would show it), `bist_idle` (the
  MBIST drain outlasts every lookup, two mutants), and an SRAM chip enable
  held high (extra reads that no output uses).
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
self-test. From a clean clone at commit 109ba1f, with an empty HOME, it
passed in 23 minutes on 15 cores; at commit b8bae03 it passed again, in 98
minutes while two detailed routes shared the machine.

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
| `signoff` | every sign-off check on both levels |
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
| `doc/` | specification, interface, design review |
| `runs/` | run records and layout pictures |
