=================================================
Run port-route-12: partition with one-gate enables
=================================================

1. Change
=========

The partition was rebuilt from synthesis at commit b5d96f9 on 12 threads.
Two causes read in run port-route-11 were fixed.

* Setup at ``out_ready``. Sign-off of port-route-11 missed setup by 37.0 ps
  at SS, from ``out_ready`` into ``u_out_stage/out_bytes[3]``. Synthesis had
  made the output register's hold enable as an AND of ``out_ready`` and the
  empty flag, and the load enable as its inverse, so ``out_ready`` passed
  three gates to each D input. The output register and the SecTAG builder's
  carry lanes now make each hold enable from an empty flag copy of its own,
  and their bits are ``secy_load_register`` instances (one AND-OR gate,
  kept apart in synthesis). The change adds 74 and 16 flag registers.
* Router violations at supply via stacks. The core M5 pair now has a
  spacing of 0.096 um at an offset of 0.297 um, and the M2-to-M5 stacks
  put their M4 pads on M4 tracks (``-ongrid M4``). In port-route-11, 21% of
  the violation spots after the first iteration lay at these stacks.

2. Global route
===============

The global route had no overflow (44.1% of the routing resource used). The
figures below are the flow's, with both corners in one session, as in the
flow column of ``runs/port-route-11.rst``.

=========================  ==================  ==================
Figure                     port-route-11       port-route-12
=========================  ==================  ==================
Setup WNS (ps)             -17.6               -5.1
Setup TNS (ns)             -1.82               -0.006
Failing endpoints          318                 1
Hold WNS (ps)              +1.2                +4.0
Utilization                54.40%              55%
Registers (synthesis)      13,393              13,643 cells named DFF or SDFH
=========================  ==================  ==================

The one failing endpoint is ``u_tag_builder/release_pointer[4]``. The
worst hold path runs from ``out_ready`` into
``u_tag_builder/output_empty[2]`` (+4.0 ps). The repair left 150 endpoints
inside its 10 ps hold margin (RSZ-0064), none below zero.

3. Not yet run
==============

Detailed routing was started on this database on 12 threads. Its first
iteration ended with 23,223 violations, against 25,556 in port-route-11,
so the grid change took 9% off that count. The iteration took about 55
minutes while the clean-clone CI shared the machine. The route had not
ended when this record was written, so its time and final figures are not
known. The SS session with the fitted wire RC,
the whole sign-off run and the top on this partition's views were not run.
A study of the IR drop on port-route-11's database (sign-off's PDNSim setup
on a copy, 0.52% reproduced) puts the drop in the rows just west of each
SRAM, which end at the macro halo and are fed from one side only; one M5
pair beside each SRAM halo gave 0.33% and 0.31% in memory. That grid is not
in this run.
