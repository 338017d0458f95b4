.. ===========================================================================
.. r11.rst
.. First router pass of run r10, and the ECO trial on it
.. ===========================================================================

=====================================================
Run r11: detailed routing of run r10, first pass only
=====================================================

1 Setup
=======

Run r11 takes run r10's global-route database (runs/r10.rst) into the
detailed router at 14 threads, alone on the machine, with the settings of
commit 25fd124 and the whole schedule of passes
(DETAILED_ROUTE_END_ITERATION = 64 given on the command line). The cell
padding of commit 6f0580e was applied at every legalization of run r10
from the tree on, so this run measures it. The route was stopped 37
minutes into its second pass, to free the machine for a build from a
clean checkout. The snapshot of the first pass is kept
(route_snapshots/drt_iter0.odb).

2 First pass
============

Pin access and data preparation took 8 minutes. The first pass took
1 h 45 min 33 s, 21.9 CPU hours, with a resident peak of 47.8 GB and some
20 GB in swap, against 1 h 23 min and 12.1 CPU hours for run r7's first
pass, which ran on the same machine with little swap:

.. code-block:: text

   Completing 30% with 8904 violations.
   Completing 100% with 28486 violations.
   [INFO DRT-0199]   Number of violations = 51122.
   [INFO DRT-0267] cpu time = 21:54:57, elapsed time = 01:45:33, memory = 41844.53 (MB), peak = 47778.48 (MB)

The markers by type and layer after the pass are given below, as the
router prints them:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    510      0    443      0     43      0
   EOL                  0   1503      0    342      0    246      0     34      0      4
   Metal Spacing      667   1188      0   3566      0   1109      0    325      0     23
   Recheck             73  12742      0   7644      0   1861      0    276      0     39
   Short                0   3468     95    831     24    829     75    309     16     92
   eolKeepOut           0  10140      0   1218      0   1212      0    156      0     15

The first batch of the pass, by which changes against the markers are
compared, ended with more markers than before the padding:

.. table:: Markers at the end of the first batch and of the first pass

   ========= =============== ============ ============ ============
   Run       Padding         30% of pass  end of pass  on M2
   ========= =============== ============ ============ ============
   r5        none            8,554        48,269       28,303
   r7        none            8,275        47,728       61%
   r11       8 masters, 1    8,904        51,122       29,042 (57%)
             site each side
   ========= =============== ============ ============ ============

A site of padding on each side of SDFHx1 and seven complex gates did not
lower the markers. r11 has 3% more cells than r7 (218,367 against
211,975) after the tree's clock-gate copies and the input delay cells,
and the padding raised the placed density around the padded masters, so
the two effects cannot be told apart from these counts. The profile is
that of runs r5 and r7: M2 end-of-line keep-out and recheck markers lead,
then M3 metal spacing. The padding stays in the flow, since nothing shows
it harmful, and the markers by master of this pass were not read.

The second pass reached 10% after 19 min 53 s, which points to about
3 h 20 min for the pass, as run r5's second pass took. The machine's
swap is what stretches the passes: the router's resident set stays at
the machine's memory and the rest is paged.

3 ECO trial on the first pass
=============================

flow/eco.tcl ran as a trial (ECO_TRIAL = 1) on the snapshot, with
parasitics extracted by OpenRCX from the first pass's wires (3 minutes),
at the slow, fast and typical corners. The wires still hold the pass's
shorts and detours, so the figures are a forecast of the routed block,
not a measurement of it:

.. code-block:: text

   == timing before the edits
   worst slack max -16.25
   worst slack min 5.48
   == Vt swaps for setup
   pass 1: 35 endpoints under the margin, 36 swaps, 0 taken back
   pass 5: 0 endpoints under the margin, no swap left on their paths
   == Vt swaps kept: 39 cells
   RVT -> LVT         33
   LVT -> SLVT         6
   == timing after the Vt swaps
   worst slack max 5.00
   worst slack min 5.48

.. table:: Global routing against the first pass, flow's figures

   ============================ ================== ==================
   Figure                       r10, global route  r11, first pass
   ============================ ================== ==================
   setup at SS (ps)             -17.95             -16.25
   setup TNS (ps)               -168.9             -108.5
   setup after Vt swaps (ps)    +5.19 (60 swaps)   +5.00 (39 swaps)
   hold at FF and TT (ps)       +15.00             +5.48
   slowest clock sink at SS     97.1               78.1, then 73.8
                                                   with a faster driver
   pins over 320 ps slew at SS  0                  46, worst 339.9
   ============================ ================== ==================

The setup misses are the ingress paths of run r10 (runs/r10.rst section
4), and footprint swaps settle them without a router pass. Hold lost about
10 ps from global routing to the routed wires, which the 15 ps margin
covered. The slew misses are the loads of one net, net23440, which a
BUFx10_ASAP7_75t_L (place23457, inserted by repair at placement) drives
to 95 pins within 6.5 x 29.2 um. Its routed wire is far longer than the
global route's estimate, and one faster driver left 38 pins over the
limit, so the ECO buffers it, and that needs a router pass.

4 Not run
=========

The route was not finished, so no fill, GDS, final report, sign-off run,
own checks or recovery exist for this layout. The markers by master and
place of the first pass were not read.
