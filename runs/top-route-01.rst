=====================================================
Run top-route-01: first clock tree and route of the top
=====================================================

1. Change
=========

The top was placed with chains stitched (``scan_stitch.tcl``), the PN banks
beside their M5 strap pairs, and timing views of the partition written from
its clock-tree database of run port-route-02. The tree stage has the same
hooks as the partition's: the register files' clock pins come off before the
tree and join the nearest ungated leaf after it, and the four lockup latches
behind the partitions join the net at their partition's clock pin. Six
threads.

2. Clock tree
=============

The tree builder put the four partitions on a macro tree of their own and
started each one early by the clock tree path of its view, so that the
top's registers are clocked with the partitions' registers: the mean
arrival at the top's registers was 449.9 ps at SS, and 163.1 ps at a
partition's ``clk`` pin, with 290 ps of the partition's own insertion in
its view.

Setup after the repair stopped at -177.5 ps. Every one of the worst paths
started at ``test_mode``, which the flow leaves free: it reached the pclk
reset bypass as a clk-launched input.

::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_apb.pready$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by pclk)
   -182.6   slack (VIOLATED)

Every sign-off mode holds ``test_mode`` by case analysis, so the top's
constraints now leave it out of the flow's timing, as the partition's do.
The next tree (run top-route-02) ended at -1.9 ps setup and +6.5 ps hold.

3. Global routing
=================

Global routing did not converge in its 30 rounds and stopped (GRT-0116).
Four gcells at the foot of the middle PN banks stayed one horizontal track
over:

::

   violation type: Horizontal congestion
        comment: capacity:22 usage:23 overflow:1
        bbox = (113.4300, 192.0900) - (114.0000, 192.6600) on Layer -

The top's global routing now ends with ``-allow_congestion`` and leaves
these to the detailed router. The run was not routed further: the SRAM pin
fault of run port-route-02 applies to the register files too, so the top
was placed again with the banks one row higher (197.1 um), which puts
their M4 pins on tracks.
