.. ===========================================================================
.. p2.rst
.. Placement with the restructured filter and canceller
.. ===========================================================================

============================================
Run p2: placement closes setup at 904 ps
============================================

1 Setup
=======

The RTL of commit ebe4170 (filter, canceller and pilot generator
restructured, and the solver as committed in daa2444) went through the
flow of commit 29500d4, unchanged since run p1, from synthesis to detailed
placement with four threads. The flow's variant name was rtl_0152.

2 Cause and fix
===============

Run p1 missed by 253 ps. Its solver was an older copy with explicit carry
chains in the lanes, and its filter and canceller packed subtract, round,
saturate and square into single stages behind a valid bit with a fan-out
of 79. The solver that was committed afterwards computes its final adds
with the `+` operator, which the flow maps through a Kogge-Stone carry
unit, and the filter and canceller now spread their arithmetic over more
stages with duplicated select registers. The latency stays at 55 cycles,
because the added stages replace slack elsewhere in the filter.

3 Results
=========

The figures below are read from the flow's reports of this run.

.. table:: Runs p1 and p2

   =========================================== ============= =============
   Item                                        p1            p2
   =========================================== ============= =============
   synthesized cells                           214,694       197,526
   flops, clock gates                          29,290, 173   30,276, 248
   synthesized area with SRAMs (um2)           38,331        36,513
   core (um)                                   307.7 x 219.8 308.8 x 220.6
   utilization at floorplan, after placement   53.9%, 62%    53.9%, 58%
   worst setup slack after global placement    -375 ps       -44.9 ps
   total negative slack after global placement -623.5 ns     -2.37 ns
   worst setup slack after detailed placement  -253.3 ps     +0.04 ps
   global placement time                       33 min        15 min
   placed cells (no taps, no fill)             227,900       199,174
   Vt census: RVT, LVT, SLVT                   60.5, 32.2,   68.1, 22.4,
                                               7.2%          9.5%
   =========================================== ============= =============

The worst setup path after detailed placement (3_detailed_place.rpt) runs
from the pivot chain's l21 to the first multiply stage of lane 1:

.. code-block:: text

   Startpoint: u_solver.u_pivot_chain.l21_36[29]$_DFF_P_
   Endpoint: u_solver.lane[1].u_lane.q21_re_13[20]$_DFF_P_
                                   847.34   data arrival time
                                     0.04   slack (MET)

The floorplan check (scripts/check_floorplan.py) passes on the placed
database: outline 1.400, 53.9% at floorplan, macros R0 or MY in their
places, pins on their sides, 16 chains of 1,892 or 1,893 scan flops.

4 Not checked
=============

Hold is not judged before the clock tree (the fast-corner report shows
-11 ps into the SRAM data pins with ideal clocks). Congestion was not
measured beyond the placer's routability estimate. Clock tree, routing,
IR drop and the sign-off timing were not run.
