==================================================================
Run port-cts-02: SRAM clock buffer moved off the halo's strap pair
==================================================================

1. Cause
========

Sign-off's worst VSS drop in the partition, 0.450% (3.15 mV) in run
port-route-16, lies at ``sram_clkbuf_0`` and ``clkbuf_leaf_90_clk_regs``,
side by side at (48.6, 91.26) um beside the SA-table SRAM's clock pin. The
SRAM's clock pin loads its buffer with 25 fF, so that buffer switches about
twice the power of a leaf buffer (19.8 against 13.0 uW in the flow's power
report below). The M5 strap pair beside the SRAM's west edge lies in the
rows' halo and drops no vias to the rails, so both buffers draw their current
along the M1 and M2 rails from the next pair, 5.4 um west.

2. Probe
========

``scripts/ir_probe.tcl`` runs the flow's grid analysis on a database, with
every input toggling at 0.1 (44.1 mW, against sign-off's 23.64 mW) and the M6
straps as sources, after moving named cells by a given offset. It compares
placements only. On the clock-tree database of the make signoff at 6086c4d
(the same database as port-route-16), VSS at the cells:

==========================  ==========  =============  ====================
Placement of sram_clkbuf_0  At (um)     sram_clkbuf_0  clkbuf_leaf_90
==========================  ==========  =============  ====================
As built (halfway)          48.2, 91.3  2.221 mV       2.221 mV (same rail)
4 rows down                 48.2, 90.2  2.086 mV       0.991 mV
2.7 um west, 4 rows down    45.5, 89.9  1.255 mV       1.000 mV
8.1 um west, 4 rows down    40.1, 90.5  1.855 mV       0.984 mV
10.8 um west, 4 rows down   37.3, 90.5  1.832 mV       0.983 mV
==========================  ==========  =============  ====================

The leaf buffer alone reads under half of the pair's drop, and the SRAM
buffer reads least beside the first strap pair west of the halo.

3. Change and result
====================

``SRAM_CLOCK_BUFFER_WEST = 4.5`` in the partition's configuration places
each SRAM clock buffer 4.5 um west of its SRAM's clock pin
(``flow/common/cts_repair.tcl``). The clock-tree stage was run again on the
placed database of 6086c4d with the change, on 3 threads:

========================  ======================  ======================
Figure                    As built (6086c4d)      port-cts-02
========================  ======================  ======================
sram_clkbuf_0 at          (48.17, 91.26) um       (45.74, 90.99) um
VSS at sram_clkbuf_0      2.221 mV                1.160 mV
VSS at clkbuf_leaf_90     2.221 mV                1.497 mV
VSS at sram_clkbuf_1      0.765 mV                0.869 mV
Setup after repair        -1.8 ps                 -1.8 ps
Hold after repair         +9.0 ps                 +9.0 ps
Hold endpoints repaired   1,220                   1,258
========================  ======================  ======================

The worst of the two points falls by a third on the probe. The partition
was not routed with the change, and sign-off has not read it; its figure
stays that of port-route-16 until a routed build does.

4. Global route
===============

The global-route stage was run on the tree of section 3 (3 threads, repair
over every failing endpoint, as in port-final), against that of the make
signoff at 6086c4d, which is port-route-16's:

=======================  ==========================  ==========================
Figure                   6086c4d (port-route-16)     port-cts-02
=======================  ==========================  ==========================
Setup after repair       -5.086 ps, 18 endpoints     -6.550 ps, 18 endpoints
Hold after repair        +10.0 ps (margin met)       -3.530 ps, TNS -27.9 ps
Worst hold endpoint      none                        ``u_beat_fifo/g_select[5]``
                                                     ``.u_select_low/value[4]/D``
=======================  ==========================  ==========================

Hold repair inserted and removed buffers for 530 rounds at that read-select
copy and ended with ``RSZ-0064``. The move changed nothing near the beat
FIFO, so the miss comes from the tree and its hold repair landing
differently (1,258 hold endpoints at the tree stage against 1,220): the
read-select copies' inputs meet setup from ``out_ready`` with little room,
and a small change in the tree leaves the repair no delay it can add there.
The move is therefore not taken into the partition's configuration yet. The
option stays in ``cts_repair.tcl`` for a build that also gives the
``out_ready`` paths their room.
