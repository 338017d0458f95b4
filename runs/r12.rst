.. ===========================================================================
.. r12.rst
.. Whole flow of commit e11c3ec from an empty build folder
.. ===========================================================================

=======================================================
Run r12: the flow of commit e11c3ec from an empty build
=======================================================

1 Setup
=======

Run r12 is `make flow` on commit e11c3ec, started at 11:32 with an empty
build folder on a newly laid machine (15 cores, 48 GiB, no other run),
after `make swap`. Every stage ran from scratch: synthesis to global
routing at 8 threads, then the route stage alone at 14 threads with the
whole schedule of passes. It is the first layout of the current flow
(the tree of commit 18c95af with copied clock gates and port-register
nodes, the input delay cells, the padding of commit 6f0580e and the
margins of setup 10 ps, hold 15 ps, slew and capacitance 20%) to be
routed past its second pass.

2 Stage times
=============

The wall times are those that `make times` printed from the flow's logs:

.. table:: Wall time per step, run r12

   ========================== ============ ==============
   Step                       Wall (s)     Peak memory (MB)
   ========================== ============ ==============
   1_2_yosys                  506          1,268
   1_synth                    16           1,137
   2_1_floorplan to 2_4_pdn   183          1,796
   3_1 to 3_2 (IO placement)  95           1,248
   3_3_place_gp               576          3,267
   3_4_place_resized          290          2,246
   3_5_place_dp               281          2,530
   4_1_cts                    1,146        4,474
   5_1_grt                    1,290        6,536
   synthesis to global route  4,388        6,536
   ========================== ============ ==============

Synthesis to global routing took 73 minutes, against 2 h 50 min when
those stages shared the machine with a route in earlier runs.

3 Global routing
================

No overflow (M2 50.0%, M3 39.7%, M4 26.9% of their resources). The
flow's figures at global routing, with global-route parasitics:

.. code-block:: text

   repair_timing -setup_margin 10 -hold_margin 15 -repair_tns 100
   final |  8 | 438 | 198 | 3 | 33 | +0.1% | -17.527 | -5646.1 | -188.3 | 59 |
   [INFO RSZ-0032] Inserted 308 hold buffers.
   [INFO FLW-0009] Clock clk slack -24.693
   port_clock.tcl: input delay cells of 141 pins chosen again, 254 swapped
   Design area 42773 um^2 62% utilization.

The worst setup path at SS is in_data[56] into u_ingress.in_data_q[56]
through its two input delay cells (HB4xp67_ASAP7_75t_R, 125.7 ps, and
HB2xp67_ASAP7_75t_L, 71.3 ps), as in run r10: the delay cells that hold
needs at FF cost setup at SS on the 588 ps input budget. These paths
are what the ECO's Vt swaps settle on the routed database (runs/r11.rst
section 3). Hold at FF after repair is +15.0 ps.

4 Detailed routing
==================

The route stage found no snapshot for this global route and started
afresh at 14 threads. Pin access and data preparation took about 4
minutes.

.. table:: Router passes, run r12

   ========== ============ ========== ==========
   Pass       Wall         CPU        Markers
   ========== ============ ========== ==========
   0          44 min 46 s  9.1 h      50,488
   1          1 h 14 min   14.1 h     4,931
   2          37 min 42 s  7.9 h      2,797
   3          18 min 59 s  3.9 h      82
   4 to 6     3 min 19 s   0.2 h      13, 10, 10
   7          12 min 17 s  2.6 h      0
   route      3 h 17 min   37.9 h     0
   ========== ============ ========== ==========

The route step took 3 h 17 min 43 s (11,863 s) at 1171% CPU, with a
resident peak of 47.7 GB (48.9 GB for the whole step) and about 20 GB in
swap during the first two passes. It ended with no marker of the
router's checker: the first routed layout of the block with none.

The first pass took 44 min 46 s, against 1 h 45 min for the same pass
of run r11 on the earlier machine: with the machine alone, the router
used about 20 GB of swap but kept its 14 threads busy (12.2 CPU on
average). The markers after the first pass repeat runs r7 and r11
(50,488 against 51,122), mostly M2 recheck and end-of-line keep-out:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   1529      0    320      0    252      0     22      0      2
   Metal Spacing      650      0   1165      0   3341      0   1045      0    321      0     27
   Recheck             65      0  12525      0   7701      0   1746      0    222      0     36
   Short                0      3   3534     98    786     28    813     74    352     19     82
   eolKeepOut           0      0  10290      0   1141      0   1168      0    117      0      9

After the second pass (4,931 markers) M3 metal spacing (956), M2
recheck (1,002) and M2 end-of-line keep-out (921) lead:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0    103      0     43      0     12      0      1
   EOL                  0    177     58      0     26      0      2      0      1      0
   Metal Spacing      142    111    956      0     66      0     22      0      1      0
   Recheck             41   1002    597      0     52      0      0      0      0      0
   Short                0    134    154      1     40      0      1      0      0      0
   eolKeepOut           0    921    140      0    114      0      9      0      3      0

A snapshot of each pass stands in route_snapshots/run1 (drt_iter0.odb
onward), so that a stopped route can go on from the last of them.

The ten markers of passes 4 to 6 (M2: one end-of-line, two shorts, three
end-of-line keep-out; M3: three metal spacing, one short) were cleared
by pass 7.

5 Fill, GDS and the final report
================================

Fill cells, fill, the merge to GDS and the final report followed at 8
threads (20.8 s, 14.2 s, 23.4 s and 13 min 0 s); `make flow` ended at
16:17, 4 h 45 min after it started. The flow's final report, before
the ECO:

.. code-block:: text

   finish report_wns    wns max -19.97      (SS, in_data input paths)
   reg to reg           -5.72 slack (VIOLATED)
   hold                 5.12 slack (MET)    (FF)
   report_power (SS)    Total 5.01e-01 W, leakage 3.74e-03 W

.. figure:: r12_route.png

   Run r12 after detailed routing, fill and GDS (the flow's picture,
   scaled).

6 Not yet run
=============

The ECO (`make eco`) was started on this layout at 16:37; its figures,
the recovery, the hand-off views, the whole sign-off run and the
project's own checks on this layout are not part of this record.
