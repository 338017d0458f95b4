.. ===========================================================================
.. r4.rst
.. Tree, repair and global route of the frozen RTL
.. ===========================================================================

=====================================================
Run r4: tree, repair and global route of the frozen RTL
=====================================================

1 Setup
=======

Run r4 starts from run r3's placed database (RTL a2d62f8) and runs the flow
of commit 484e510 from the clock tree on: setup repair after the tree
(REPAIR_SETUP_PASSES = 50), hold repair at both corners, repair after
global routing, the layer capacities of flow/global_route.tcl, and one
pass of the detailed router at 12 threads. The tree and global routing
ran with eight threads. Timing meets at global routing within 2 ps, with
no overflow. Detailed routing ran out of memory and was stopped
(section 4).

.. figure:: r4_grt.png

   Run r4 after global routing

2 Clock tree and repair
=======================

Setup repair after the tree took run r3's 436 misses (worst -193 ps) to a
worst slack of +0.02 ps with 136 buffers and 134 resized cells. Hold
repair then found the same 18,948 endpoints as in r3 and cleared them in
two calls, with 21,755 and 7,582 buffers. It was allowed to cost setup,
and left -39.7 ps, TNS -0.33 ns. The SRAM clocks arrived 40 to 50 ps
before the registers' mean of 525.9 ps (target 60 ps before it).

At global routing, repair_design mended 8 slew and 2 capacitance misses
with 16 buffers. Setup repair took 415 endpoints from -48.1 ps to
+0.3 ps (231 buffers, 243 resized cells), and hold repair added 22
buffers. One hold miss stayed (RSZ-0064), the reset input into its first
register:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset.port_reset_n$_DFF_P_
                                    -1.95   slack (VIOLATED)

.. table:: Timing by stage, slow corner for setup, both corners for hold

   ============================== ============ ========== =============
   Stage                          Setup WNS    Setup TNS  Hold WNS
   ============================== ============ ========== =============
   tree, before repair (r3)       -193.1 ps    -9.99 ns   -116.2 ps
   tree, after setup repair       +0.02 ps     0          not repaired
   tree, after hold repair        -39.7 ps     -0.33 ns   +6.4 ps
   global route, after repair     -1.82 ps     -3.74 ps   -1.95 ps
   ============================== ============ ========== =============

3 Global route
==============

Global routing needed three extra iterations and ended with no overflow.
The congestion report after repair:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              998386        509109           50.99%             0 /  0 /  0
   M3             1765176        679664           38.50%             0 /  0 /  0
   M4             1817340        541336           29.79%             0 /  0 /  0
   M5             1870811        190861           10.20%             0 /  0 /  0
   M6             1328922        159207           11.98%             0 /  0 /  0
   M7             1322624          2267            0.17%             0 /  0 /  0
   Total          9103259       2082444           22.88%             0 /  0 /  0

Pin access took 28.5 minutes, repair 38 minutes and the whole stage
1 h 39 min. The worst setup path at global route lies in the filter:

.. code-block:: text

   Startpoint: u_filter.g_square[5].part_b[45]$_DFF_P_
   Endpoint: u_filter.lower_7[101]$_DFF_P_
                                  1357.25   data required time
                                 -1359.07   data arrival time
                                    -1.82   slack (VIOLATED)

The Vt census of the global-route database (scripts/vt_census.tcl, taps
left out):

.. code-block:: text

   Vt         cells    share     area um2    share
   LVT        48044    20.6%      13631.7    40.4%
   RVT       167074    71.5%      17749.1    52.5%
   SLVT       18596     8.0%       2395.3     7.1%
   total     233714               33776.2

The clock report on the same database (scripts/clock_report.tcl,
placement parasitics) gives a register insertion delay of 430.8 to 561.2
ps, mean 493.4 ps, at the slow corner, the SRAM clocks 35 to 46 ps
before that mean, and the 431 registers on port paths -44.0 to +44.8 ps
around it, inside 5% of the period. `signoff run --early` on this
database passes lock, placement, sdc, constrained and exceptions.

4 Detailed route, stopped
=========================

The router ran at 12 threads. Pin access took 29 minutes (4 h 30 min of
CPU time). Its first pass then grew in memory faster than the
machine's 47 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:50, memory = 22934.01 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:10:05, memory = 41254.81 (MB).
       Completing 30% with 8554 violations.
       elapsed time = 00:15:01, memory = 44887.01 (MB).
       Completing 50% with 16540 violations.
       elapsed time = 00:29:39, memory = 47243.70 (MB).
       Completing 70% with 16915 violations.
       elapsed time = 00:46:50, memory = 47401.28 (MB).

After 70% the process went on growing into swap (23 GB within five
minutes) and the cores stood at 3% user time, swapping in and out at
about 80 MB/s each way. The run was stopped 52 minutes into the pass. At
the same point of the pass, run r1 (eight threads, platform layer
capacities) had 21,381 markers against r4's 16,915, so the M2 relief
cuts the markers by about a fifth so far. Run r1 finished the pass at
eight threads with a peak of 47.1 GB and swap.

The pass was then started again at six threads, to see whether fewer
threads hold less memory. They do not:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:08:22, memory = 21652.89 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:18:31, memory = 40030.77 (MB).

The memory follows the router's progress through the pass, with the
steepest growth in its first fifth and again after 70%. Where in the die
those parts lie, and what the router keeps there, was not found. The
second start was stopped at 21% (pin access had taken 37 minutes beside
another run). The router now runs at the flow's eight threads again, the count at
which run r1 finished the pass with swap.

.. table:: Detailed route, first pass, runs r1 and r4

   ============================ =============== ===============
   Item                         r1              r4
   ============================ =============== ===============
   threads                      8               12
   layer capacities             platform, 0.25  M2 0.50, M3 0.35,
                                                upper 0.15
   pin access                   24 min 42 s     28 min 57 s
   markers at 70% of the pass   21,381          16,915
   memory at 20% of the pass    not logged      41.3 GB (40.0 GB at
                                                six threads)
   memory at 70% of the pass    not logged      47.4 GB, then swap
   end of the pass              2 h 6 min,      stopped at 52 min
                                55,694 markers
   ============================ =============== ===============

5 Not run
=========

No routed database, GDS or whole sign-off run exists for r4. Fill, the
final report, the hand-off views of a routed database and the project's
checks that read it were not run.
