.. ===========================================================================
.. README.rst
.. Table of the flow runs of crsic
.. ===========================================================================

==========
crsic runs
==========

1 Runs
======

Every run of the flow that decided something is listed below, failed ones
too. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps
of setup uncertainty, with the flow's own parasitic estimate. The record of
each run is the .rst file of its name, with its layout picture.

.. table:: Runs

   ===== ============ ========== ========= ========== ========== ======== ======== ===========
   Run   Stage        WNS (ps)   TNS (ns)  Hold (ps)  Overflow   DRC      Cells    Area (um2)
   ===== ============ ========== ========= ========== ========== ======== ======== ===========
   p1    placement    -253.3     -540.6    not run    not run    not run  227.9k   41,679
   p2    placement    +0.04      0         not run    not run    not run  199.2k   39,505
   r1    route, it. 0 -152.4     -92.5     -161.2     0          55,694   227.9k   42,566
   r2    clock tree   -130.7     -44.3     -100.9     not run    not run  225.6k   42,142
   r3    global route -213.5     -22.6     +6.4       0          not run  223.5k   not run
   r4    route, 70%   -1.8       -0.004    -2.0       0          16,915   233.7k   42,905
   r5    GDS          -9.7       -0.018    -21.2      0          5,004    233.7k   42,905
   r6    ECO to GDS   -20.5      -0.020    -23.1      not run    6,452    233.8k   not run
   r7    route, it. 0 -1.8       -0.006    +10.0      0          47,728   212.0k   41,289
   r8    clock tree   -38.5      -0.441    +6.7       not run    not run  213.3k   41,226
   r9    clock tree   -8.1       -0.016    -20.0      not run    not run  not run  not run
   r10   global route -18.0      -0.169    +15.0      0          not run  218.4k   43,017
   r11   route, it. 0 -16.3      -0.108    +5.5       0          51,122   218.4k   43,017
   r12   GDS          -20.0      -0.257    +5.1       0          0        not read 42,773
   r13   swap ECO     +5.6       0         +5.2       0          0        not read 42,773
   r14   route, it. 1 -24.7      -0.440    no miss    0          50,479   not read 42,773
   r15   GDS          -5.3       -0.020    +1.8       0          0        not read 43,384
   r16   GDS          -13.3      -0.039    -2.2       0          0        not read 43,384
   r17   sign-off     +3.6       0         -2.2       0          0        not read 43,384
   r18   sign-off     +3.6       0         +2.9       0          0        not read 43,384
   ===== ============ ========== ========= ========== ========== ======== ======== ===========

Cells are the placed standard cells without taps and fill. Area is the
flow's design area (standard cells and macros); for r2 and r4 it is the
cell area of the Vt census (no taps) and the SRAMs. The figures after the
tree are the flow's, with placement parasitics before routing and
global-route parasitics at global routing. r1 and r4 were stopped in
detailed routing: their setup figures are from global routing, and their
DRC counts are the router's markers, after the first pass (r1) or at 70%
of it (r4). Hold is from the tree for r1 to r3 and from global routing for
r4. r5 is the detailed route of r4's global-route database taken to
GDS: its timing figures are sign-off's at SS, with extracted parasitics,
and its DRC count is the router's markers after its second pass. r6 is
the ECO on r5's routed database (flow/eco.tcl): its figures are the
flow's final report after one keeping pass of the router, hold at FF.
r7 is the frozen RTL through global routing with scan chains by clock
domain and delay cells for hold (commits 52d1105 and e6f6426); its
figures are the flow's at global routing, hold at the fast corner, and
its area is the cell area of the Vt census and the SRAMs. r8 placed
r7's floorplan again with chains that end on output-port registers and
built the tree with HB1xp67 as the only free delay cell (runs/r7.rst
section 5); its figures are the flow's after the tree. r7's global-route
database was later taken through one pass of the detailed router
(runs/r9.rst section 2): its DRC count is the router's markers after
that pass. r9 and r10 built the tree again on r8's placement with clock
gates copied by location, port registers on clock nodes of their own
and, in r10, delay cells on the input paths and padding (runs/r9.rst,
runs/r10.rst); r9's figures are the flow's after the tree, r10's at
global routing, read again from its saved database, and r10's area is
the flow's design area, taps included. r11 is the first pass of the
detailed router on r10's global-route database (runs/r11.rst): its
timing figures are the flow's with OpenRCX parasitics of that pass's
wires, hold at FF and TT, before the ECO's swaps. r12 is the whole flow
of commit e11c3ec from an empty build folder, routed to no marker of the
router's checker and taken to GDS (runs/r12.rst): its figures are the
flow's final report before the ECO, hold at FF, and its area is the
flow's design area at global routing. r13 repeats r12 from an empty
build folder with the same flow inputs and the same result, and goes on
with the ECO of Vt swaps alone (runs/r13.rst): its timing figures are
the ECO's after its swaps, with the routed SPEF at each corner, hold at
FF and TT. r14 is `make signoff` of commit e3da4fd from a clean
checkout on a slower host (runs/r14.rst), which repeats r12 up to global
routing: its timing figures are the flow's at global routing (no hold
miss in the global-route report), and its DRC count is the router's
markers after the first pass; the second pass was running when the
record was written. r15 is `make signoff` of the repaired RTL on the flow
of commit fd8bb1d from an empty build folder (runs/r15.rst): its figures
are the flow's final report before the ECO, hold at FF, its DRC count is
the router's markers after its sixth and last pass, and its area is the
flow's design area. r16 rebuilds r15's flow, with a global-route report
equal to r15's, and routes it with the route
stage run pass by pass, clips of 14 cells in its first three passes,
on a machine without swap (runs/r16.rst): its figures are the flow's
final report before the ECO, hold at FF, and its DRC count is the
router's markers after its eighth and last pass. r17 is `make signoff`
of commit 0e3d78f on a machine without swap, which kept r16's stages by
their stamps and ran the ECO, the recovery and the whole sign-off run
(runs/r17.rst): its figures are the sign-off run's on the recovered
layout, setup at SS and hold at FF, and its DRC count is the sign-off
routing check's. r18 is the same on commit 34fc626, whose ECO also
swaps clock cells for hold (runs/r18.rst), with figures of the same
kind. r3's cell count after
the tree is the
detailed placer's count less the taps; its placed figures were +2.1 ps,
195.6k cells and 39,291 um2.
