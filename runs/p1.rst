.. ===========================================================================
.. p1.rst
.. First full-size synthesis and placement
.. ===========================================================================

=================================
Run p1: first full-size placement
=================================

1 Setup
=======

The run took the complete RTL (every unit, LANES = 2, eight SRAMs) through
synthesis, floorplan, scan swap, global placement with timing and
routability, repair and detailed placement, at 904 ps with four threads.
Its RTL is that of commit c9bfe51 with later control edits that were not
yet committed, so its figures decide the next step but are not the
design's.

2 Results
=========

The figures below are read from the flow's reports and logs.

.. table:: Run p1

   ======================================== ==================================
   Item                                     Value
   ======================================== ==================================
   synthesized cells (synth_stat)           214,694, of which 29,290 flops
                                            and 173 clock gates
   synthesized area                         38,331 um2 with 9,129 um2 of SRAMs
   core                                     307.692 x 219.780 um, 53.9%
   utilization after placement repair       62%
   placed standard cells                    227,900
   Vt census at placement                   RVT 60.5%, LVT 32.2%, SLVT 7.2%
   worst setup slack, slow corner           -253.3 ps
   total negative slack                     -540.6 ns
   global placement                         33 minutes, routing congestion
                                            at best 1.025 (target not met)
   ======================================== ==================================

The worst endpoints after repair (3_place_timing.rpt):

.. code-block:: text

   u_filter.filtered[127]$_DFF_P_/D   838.38 1091.72 -253.34 (VIOLATED)
   u_filter.squared_5[47]$_DFF_P_/D   840.00 1089.08 -249.07 (VIOLATED)
   u_filter.squared_6[95]$_DFF_P_/D   840.00 1089.07 -249.06 (VIOLATED)

Before repair, the failing endpoints group as follows (worst slack in ps,
count): solver lanes -368 (2,233), filter square -375 (192), filter
recursion -333 (368), filter average -305 (380), loading -247 (96), pivot
chain -246 to -115 (about 150), canceller -236 to -198 (235). The worst
lane path is a ripple of about 20 MAJx2 cells followed by an OR and AO
chain for rounding and saturation, about 1,220 ps of logic.

3 Diagnosis and decisions
=========================

The cell count is four times the plan's 50,000. The solver alone maps to
about 120,000 cells: each substitution lane forms about 30 real products of
14 to 20 by 20 bits every cycle, so LANES = 2 already needs two lanes of
about 40,000 cells each. LANES stays at 2, its lowest accepted value, and
the planned size is corrected to the count. The locked cell limit (100,000,
checked at 1.5 times) cannot be met by this function at these number
formats, so the size item is listed as pending.

The timing misses are in the RTL, not in placement: explicit carry chains
in the lanes and the pivot chain, and subtract, round, saturate and square
steps of the filter and canceller packed into one stage each. Both parts
are restructured for the next run, with at most 7 cycles of latency added
in total, because the bound is 64 and the bench measures 55.

4 Not checked
=============

Clock tree, routing, hold, IR drop and the sign-off timing were not run.
