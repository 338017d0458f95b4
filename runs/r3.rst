.. ===========================================================================
.. r3.rst
.. Placement, tree and global route of the new solver and egress
.. ===========================================================================

==================================================================
Run r3: placement, tree and global route with new solver and egress
==================================================================

1 Setup
=======

The RTL of commit a2d62f8 (shorter solver stages, commit 25f5e69, and
egress clock gates that open on the pipeline side alone) went through the
flow of commit af71132 from synthesis to detailed placement with eight
threads, beside run r1's detailed routing, and stopped there to judge the
RTL change. Its placement then went through the tree (setup repair still
skipped, REPAIR_SETUP_PASSES = 0) and global routing with the layer
capacities of flow/global_route.tcl. Run r4 continues from its placement.

2 Results
=========

The figures are the flow's, at the slow corner with ideal clocks, and the
Vt census of scripts/vt_census.tcl.

.. table:: Runs r1 and r3 after placement

   =========================================== ============= =============
   Item                                        r1            r3
   =========================================== ============= =============
   synthesized cells                           194,850       198,079
   core (um)                                   308.4 x 220.3 310.3 x 221.7
   utilization at floorplan                    53.9%         53.9%
   setup endpoints repaired after placement    33            none missed
   worst setup slack after detailed placement  -2.9 ps       +2.1 ps
   total negative slack                        -3.0 ps       0
   placed cells (no taps, no fill)             196,482       195,613
   Vt census: LVT, RVT, SLVT                   22.7, 69.0,   21.2, 69.9,
                                               8.3%          8.9%
   =========================================== ============= =============

The worst setup path now lies in the filter, not in the solver:

.. code-block:: text

   clk period_min = 901.93 fmax = 1108.73
   Startpoint: u_filter.g_stage_3[10].port$_DFF_P_
   Endpoint: u_filter.g_square[5].square_in[12]$_DFF_P_
                                     2.07   slack (MET)

3 Clock tree
============

After the tree, 436 endpoints missed setup at the slow corner (r1: 1,390),
by up to 193 ps, TNS -9.99 ns (r1: -45.5 ns). The solver change removed
most of r1's misses. What is left came mostly from cells that no repair had
sized since placement. The worst path is the stall from the egress into
the clock-gate enables, through a NOR2x1 with a 423 ps slew:

.. code-block:: text

   Startpoint: u_egress.skid_busy$_SDFF_PN0_
   Endpoint: u_solver.u_rhs_delay.u_gate_lanes.u_icg
    12   23.9  154.3  118.7  988.8 ^ place24214/Y (BUFx2_ASAP7_75t_L)
     8   36.0  422.7  220.0 1208.8 v _211694_/Y (NOR2x1_ASAP7_75t_R)
                            1267.3 ^ u_solver.u_rhs_delay.u_gate_lanes.u_icg/CLK
                             -62.1 library setup time
                            -169.0 slack (VIOLATED)

The gate is clocked 166 ps before the register that launches the stall,
because the tree balances the gated registers behind it. The inputs
rst_n and out_ready missed by 83 and 77 ps into in_ready and the window:
their capturing registers are clocked 89 and 106 ps before the mean
arrival that the port budgets count from. Setup repair after the tree
(REPAIR_SETUP_PASSES = 50) follows from this, in run r4.

Hold repair found 18,948 endpoints (TNS -146 ns) and cleared them in two
calls with 21,755 and 7,584 buffers. Of these 29,339 buffers, 24,490 lead
to a scan input (SI): the chains are stitched by location and cross the
clock-gate domains, whose clocks differ by up to 300 ps.

4 Global route
==============

The platform gives every layer a capacity reduction of 0.25. In run r1 that
left 46% of M2 in use and the router's first pass put 33,500 of its
55,694 markers on M2, while M5 to M7 carried 12% of the wire.
flow/global_route.tcl now reduces M2 by 0.50, M3 by 0.35 and the upper
layers by 0.15. Global routing needed three extra iterations and ended
with no overflow.

.. table:: Global route, runs r1 and r3

   ========= ============== ============== ===================
   Layer     r1 demand      r3 demand      r3 usage
   ========= ============== ============== ===================
   M2        684,176        508,817        51.0%
   M3        786,099        680,361        38.5%
   M4        429,746        543,601        29.9%
   M5        127,232        190,345        10.2%
   M6        148,507        157,020        11.8%
   total     2,178,599      2,082,388      22.9%, no overflow
   ========= ============== ============== ===================

Setup at global route was -213.5 ps, TNS -22.6 ns, on the same gate
enable path. The run stopped there, since run r4 carries the repair.

5 Not checked
=============

No sign-off check was run on r3's databases. Whether the new layer
capacities cut the router's markers is known only from run r4.
