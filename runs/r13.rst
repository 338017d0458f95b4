.. ===========================================================================
.. r13.rst
.. Flow, swap ECO and recovery from an empty build folder
.. ===========================================================================

===========================================================================
Run r13: the flow from an empty build, the ECO of swaps and the recovery
===========================================================================

1 Setup
=======

Run r13 is `make flow` on commit 137fd3d, started at 18:03 with an empty
build folder on a newly laid machine (15 cores, 48 GiB, no other run),
after `make swap`. Its flow inputs are those of run r12 (commit e11c3ec):
the commits between them change only documents. It was followed by `make
signoff` on commit 0c787c0, which kept every flow stage by its stamps
(the rerun printed "route-stage: the route is current") and went on with
the ECO, the recovery, the whole sign-off run, the views and the
project's own checks. Commit e5030c6 had made the ECO one of Vt swaps
alone (ECO_BUFFERS = 0), because each router pass of an ECO visits every
clip of the block (2 h 16 min in run r6), and had the recovery read that
database with the routed block's own SPEF.

2 The flow repeats run r12
==========================

At the pinned thread counts the flow gave run r12's layout again: the
same figures at global routing (308 hold buffers, setup -24.693 ps, 42,773
um2), the same marker count after every router pass, and the same final
report. Only the times differ, by the machine's swap traffic.

.. table:: Wall time per step, runs r12 and r13

   ========================== ============ ============ ================
   Step                       r12 (s)      r13 (s)      r13 peak (MB)
   ========================== ============ ============ ================
   1_2_yosys                  506          508          1,276
   2_1 to 2_4 (floorplan)     183          173          1,796
   3_1 to 3_2 (IO placement)  95           93           1,248
   3_3_place_gp               576          569          3,267
   3_4_place_resized          290          298          2,252
   3_5_place_dp               281          269          2,528
   4_1_cts                    1,146        1,247        4,398
   5_1_grt                    1,290        1,583        6,559
   5_2_route                  11,863       12,546       47,780
   fill, merge, final report  838          837          7,134
   `make flow` in all         4 h 45 min   5 h 3 min
   ========================== ============ ============ ================

.. table:: Router passes, run r13 (14 threads)

   ========== ============ ========== ==========
   Pass       Wall         CPU        Markers
   ========== ============ ========== ==========
   0          45 min 29 s  9.3 h      50,488
   1          1 h 20 min   15.3 h     4,931
   2          42 min 55 s  9.0 h      2,797
   3          19 min 36 s  4.0 h      82
   4 to 6     3 min 6 s    0.2 h      13, 10, 10
   7          12 min 19 s  2.7 h      0
   route      3 h 25 min   40.5 h     0
   ========== ============ ========== ==========

The flow's final report, before the ECO, again reads:

.. code-block:: text

   finish report_tns    tns max -257.37
   finish report_wns    wns max -19.97
   Total power      : 5.01e-01 W
   Design area 42773 um^2 62% utilization.

.. figure:: r13_route.png

   Run r13 after detailed routing, fill and GDS (the flow's picture,
   scaled). The ECO and the recovery change masters only, so the
   recovered layout has the same wires.

3 ECO of Vt swaps
=================

`make eco` took about two minutes on the routed database (flow/eco.tcl,
commit e5030c6), with the routed SPEF read at each of the slow, fast and
typical corners. Read that way, the block starts at -10.4 ps of setup at
SS (TNS -68 ps), against the final report's -20.0 ps, and +5.2 ps of
hold. Its report (7_eco.rpt):

.. code-block:: text

   == timing before the edits
   worst slack max -10.41
   worst slack min 5.23
   u_ingress.in_data_q[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1244.90 1255.32  -10.41 (VIOLATED)
   == Vt swaps for setup
   pass 1: 20 endpoints under the margin, 21 swaps, 0 taken back
   pass 2: 1 endpoints under the margin, 1 swaps, 0 taken back
   pass 3: 0 endpoints under the margin, no swap left on their paths
   == Vt swaps kept: 22 cells
   RVT -> LVT         18
   LVT -> SLVT         4
   == timing after the Vt swaps
   worst slack max 5.61
   worst slack min 5.23
   == left after the swaps: 0 endpoints under the margins, 2 nets with slow
      clock sinks, 0 early port registers, 25 slew or capacitance misses
   ECO_BUFFERS is 0: the routed block is written with its swaps alone, 27 items left

After the swaps the worst setup endpoints at SS are in the filter's
squaring stage (u_filter.g_square[5].square_in[11], +5.61 ps) and the
egress registers, and the worst hold endpoint is a scan input of
u_ingress.in_data_q[31] (+5.23 ps at FF).

Two kinds of miss are left, both of which need buffers:

* Clock slew. Four clock pins read 80.4 to 86.6 ps at SS, three egress
  registers on clknet_1_1__leaf_u_egress.clk_out and one lane register
  behind a copied clock gate. Their BUFx12 drivers as SLVT still give
  83.4 and 82.3 ps, so the swap was taken back. The limit is 60 ps at
  TT, and 75 ps at SS stands for about 68 ps at TT (flow/config.mk).
* Data slew. 25 pins over the 320 ps limit at SS, up to 337.4 ps, all
  A2 pins of AOI21x1 cells. The worst (_239176_/A2) and _239340_/A2 were
  looked up: both lie on net24603, 72 loads driven by place24620, a
  BUFx24_ASAP7_75t_SL that placement's repair inserted. A faster Vt
  cannot help a driver that is already SLVT.

4 Sign-off checks with --only on the flow's layout
==================================================

`signoff run --only routing,drc,lvs -j 4` ran on the flow's 6_final
(variant base, the layout before the ECO, whose wires the ECO and the
recovery keep). LVS passes: every pin and port is on its net (7 of 8
items; the eighth was the pending row of run r5's shorts, which then had
nothing under it and has gone). ASAP7 has no LVS deck, so the check
traced the GDS's metal and vias to the cells' pins and extracted no
device.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 303 s
           fail pending/shorts: nothing fails under the pending row crsic:lvs:shorts: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The run was stopped after 31 minutes, to give the machine to the whole
sign-off run. By then the routing check had read the router's checker
at 17 um tiles in seven strips (65, 80, 40, 30, 86, 70 and 19 markers)
and was confirming them at 21.3 um (2, 8, 5, 7, 5 and 1 in six strips).
Those 28 are the kinds below, none of which the router's own last pass
reported:

.. code-block:: text

      9 Lef58EolKeepOut M4
      6 Min Width M3
      6 Lef58EolKeepOut M3
      3 Lef58SpacingEndOfLine M4
      3 Lef58EolKeepOut M2
      1 Corner Spacing M4

The Min Width markers are slivers of 18 x 9 nm on M3, each beside an
end-of-line keep-out marker on the same net. Their cause is not read
yet. The drc check had not ended.
