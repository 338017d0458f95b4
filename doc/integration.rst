.. ===========================================================================
.. integration.rst
.. Chip integration notes of crsic
.. ===========================================================================

===============================
Morpeth-CRSIC integration notes
===============================

1 Design
========

Morpeth-CRSIC (``crsic``) is the joint multi-cell CRS interference
canceller of one LTE downlink carrier engine, hardened flat on ASAP7 at
1105.92 MHz. It takes CRS pilot tones on a 128-bit ingress stream from the
west and sends the cleaned serving pilots with the serving channel
estimate on a 256-bit egress stream to the east (the interface
specification, sections 3 and 4). The chip contains four instances.

The block is not signed off. The layout of record is that of run r18,
``make signoff`` of commit 34fc626: routed with no router marker, with
the ECO's Vt swaps and the leakage recovery. Its whole sign-off run on
the recovered layout ends in SIGNOFF OPEN with one clock pin open. Every
figure below that comes from a run will change with the final layout.
The open items are listed in section 7.

2 Outline and pins
==================

2.1 Outline
-----------

The outline below was sized from run r3's synthesis of the frozen RTL
a2d62f8 (the block specification, section 7, recorded by commit 1500972).
Every later RTL keeps it, and the layout of run r18 has it.

.. table:: Outline

   ===================== =================================================
   Item                  Value
   ===================== =================================================
   die                   314.118 x 224.370 um (1.400:1), origin at 0, 0
   die area              70,478.7 um2
   core                  310.338 x 221.670 um (821 rows, 5,747 sites),
                         68,792.6 um2
   core offset           1.890 um from the west and east die edges, 1.350 um
                         from the south and north edges
   utilization           54.3% at floorplan, 63.1% in the layout of run r18
   ===================== =================================================

2.2 Pins
--------

The pins are placed by region and group as given below. The placer
chooses the exact positions within a region, and the abstract view gives
them. Pins on the west and east edges use M4 and M6, and pins on the
south edge use M5 and M7, at least two tracks apart. The north edge has
no pins.

.. table:: Pin regions

   ====== =========================== ================== =====================
   Edge   Pins (count)                Region             Order
   ====== =========================== ================== =====================
   west   in_valid, in_ready,         30 um centred on   one group in the
          in_tag[0:7], in_data[0:127] the edge, y 97.185 order listed
          (138)                       to 127.185 um
   east   out_valid, out_ready,       50 um centred on   three groups, each in
          out_tag[0:15],              the edge, y 87.185 order: control and
          out_data[0:255] (274)       to 137.185 um      tag, out_data[0:127],
                                                         out_data[128:255]
   south  clk (1)                     4 um centred on    \-
                                      the edge, x
                                      155.059 to 159.059
                                      um
   south  rst_n, scan_en,             anywhere on the    none
          scan_in[0:15],              edge
          scan_out[0:15] (34)
   ====== =========================== ================== =====================

The ranges follow from the die size. Groups keep their bit order, not
their places relative to each other.

2.3 SRAMs and blockages
-----------------------

Eight SRAMs (fakeram_256x128 and fakeram_256x64, 16.72 x 84 and 16.72 x
42 um, 2 um halo) are placed on the north edge of the west third, on the
north edge of the east half and on the south edge beneath them. They use
M1 to M4, under the block's M5 and M6 straps. The abstract view blocks
each layer that the block uses over the whole block area. The top can
therefore route across the block only above M8, the block's highest
layer.

3 Timing at the ports
=====================

3.1 Clock and modes
-------------------

There is one clock, clk, and the block is timed in the two modes below.

.. table:: Modes

   ====== ========== ======= =================================================
   Mode   Period     scan_en Conditions
   ====== ========== ======= =================================================
   func   904 ps     0       uncertainty 27 ps setup, 8 ps hold, 5% OCV on
                             cells and nets, 10% on the SRAMs
   shift  10,000 ps  1       scan shift at 100 MHz, the same uncertainty and
                             derates
   ====== ========== ======= =================================================

3.2 Port budgets
----------------

Every port is registered inside the block (the interface specification,
section 2). in_valid alone also passes a few gates to the in_ready
register, inside the same budget. Each budget below is the maximum delay outside the block that
is left to the top, in both directions. It counts from the rising edge of
clk as it arrives at the register nearest the registers' mean clock
arrival, not at the clk pin. Minimum delays are 0 ps. Inputs are driven by
a BUFx4_ASAP7_75t_R, and outputs are loaded with 4 fF. Port registers
must lie within 45.2 ps (5% of the period) of the mean, which is the
specification's limit.

.. table:: Port budgets

   ======================================= ========= ======= ===============
   Ports                                   func (ps) share   shift (ps)
   ======================================= ========= ======= ===============
   in_valid, in_data, in_tag, in_ready     588       65%     5,000
   out_ready, out_valid, out_data, out_tag 362       40%     5,000
   rst_n, scan_en, scan_in, scan_out       588       65%     5,000
   ======================================= ========= ======= ===============

3.3 Clock latency in the Liberty views
--------------------------------------

The Liberty views are written from a layout with its clock tree built and
the clock propagated. Their setup, hold and clock-to-output arcs are
referred to the clk pin and include the tree's insertion delay, which the
timing model also carries as clock tree path arcs on clk. The figures
below come from the clock report (scripts/clock_report.tcl) on run r18's
recovered layout, with its extracted parasitics.

.. table:: Clock insertion delay, run r18

   ============================= ==========================================
   Item                          Value
   ============================= ==========================================
   registers at SS               360.5 to 445.2 ps, mean 408.9 ps
   registers at FF               206.5 to 254.1 ps, mean 232.3 ps
   SRAM clock pins at SS         40.0 to 59.6 ps before the mean (aim 60 ps)
   431 port registers at SS      -26.9 to +9.5 ps around their mean
   431 port registers at FF      -10.7 to +6.2 ps around their mean
   ============================= ==========================================

4 Reset and scan
================

4.1 Reset
---------

rst_n is a synchronous, active-low reset. It is sampled at every rising
edge of clk, registered at the port and distributed through one more
register stage. No flip-flop has a reset pin. The reset cycles at the
ports are given below (the interface specification, section 7). E is the
first and L the last edge that samples rst_n low, and L = E is the
shortest full reset.

.. table:: Reset timing

   ============ =============================================================
   Edge         Effect
   ============ =============================================================
   E            in_ready and out_valid are low after this edge
   E+2 to L+2   the pipeline, skid buffers, configuration and flags are
                reset, and pilots in flight are discarded
   L+3          the logic runs again, with in_ready still low
   L+4          in_ready rises, and a waiting beat is transferred at L+5
   ============ =============================================================

At power-up in_ready and out_valid are unknown until edge E, so neither
neighbour may transfer a beat at or before edge E. The SRAM contents,
out_data and out_tag are not reset.

4.2 Scan
--------

Every flip-flop is an SDFHx1 scan flop. The flops are stitched after
placement into the chains described below, from scan_in[i] to
scan_out[i] on the south edge. SDFHx1 has only QN, so each flop inverts.
scan_en high selects the scan inputs and opens the clock gates through
their test enables. It must be low in functional operation. Shift runs
in the shift mode of section 3.1 with the budgets of section 3.2. The RTL
ties scan_out low, and the chains exist only in the netlist. The function
does not hold in shift mode, which can start after any functional cycle. A
reset after shift mode restores it, and the RTL's assertions stay off from
the first cycle with scan_en high until that reset has acted.

.. table:: Scan chains

   ================== ======================================================
   Item               Value
   ================== ======================================================
   chains             16
   flops              32,401 in the layout of run r18
   chain length       2,025 and 2,026 flops (run r18)
   order              by clock net, each group walked in 10 um columns,
                      nearest group next
   chain ends         a register that drives an output port, one of 16
                      out_data registers
   ================== ======================================================

The scan shift simulation (scripts/scan_shift.sh) passed through all 16
chains of run r18's recovered layout.

5 Power
=======

5.1 Supply straps
-----------------

The block has one voltage domain, with the supply nets VDD (power) and
VSS (ground). Its supply pins, which the top must reach, are the M7 and
M8 straps in the table below. Each pitch holds one VDD and one VSS strap,
and offsets count from the core's lower-left corner.

.. table:: Supply straps

   ===== ========== ============ ========== ========== =======================
   Layer Width (um) Spacing (um) Pitch (um) Offset     Role
                                            (um)
   ===== ========== ============ ========== ========== =======================
   M1    0.018      \-           0.54       0          rails on the cell rows
   M2    0.018      \-           0.54       0          rails on the cell rows
   M5    0.12       0.072        5.4        0.3        core straps
   M6    0.288      0.096        5.4        0.513      core straps
   M7    0.544      4.856        10.8       2.7        supply pins, vertical
   M8    1.6        3.8          10.8       2.7        supply pins, horizontal
   ===== ========== ============ ========== ========== =======================

Over the SRAMs, M5 and M6 straps of the same width, spacing and pitch
join the SRAMs' M4 supply rails to the M7 straps. The M5 straps over an
SRAM are kept 2 um from the macro sides.

5.2 Power and IR drop
---------------------

The specification's limit is 3% static IR drop per rail, counting 3 mW
for each SRAM (the block specification, section 7). This limit is the
share of the chip's budget that each instance takes. The chip's drop
budget itself is not given in the block's documents. The figures below
are sign-off's, with the bench's workload activity on the final netlist
and each rail fed at its supply pins, on run r18's recovered layout. All
three are estimates, because the SRAMs have only a typical view (section
6.3).

.. table:: Power and IR drop, run r18

   ====================== ================================ ===================
   Figure                 Value                            Note
   ====================== ================================ ===================
   power at the workload  161.7 mW at TT                   estimate
   static drop, VDD       0.90%                            estimate
   static drop, VSS       0.91%                            estimate
   ====================== ================================ ===================

6 Hand-off views
================

6.1 Flow
--------

The views are written from the final database of the flow. After the
flow to GDS, ``make`` runs two more stages on the routed block. The ECO
(flow/eco.tcl, ``make eco``) repairs setup and hold by Vt swaps, each
to a faster or slower flavour of the same footprint, so that the wires
stay as they are. A hold miss with no swap left on its data path is
repaired by faster flavours of the clock cells that serve its register
alone. Buffers for clock slew, early port registers, data
slew and the timing misses that remain need a router pass over the
whole block and run only with ECO_BUFFERS=1. The leakage recovery
(flow/recover.tcl, ``make recover``) then swaps cells with slack to a
slower Vt of the same footprint, within the ECO's margins, and moves no
cell. ``make`` finally writes the views from the recovered database and
checks them against it (``make views``). ``make signoff`` runs all of
these stages, the whole sign-off run and the project's checks on the
recovered layout. In run r18 the ECO made 15 swaps on data paths and 3
on the clock cells of one scan input's register, and the recovery raised
RVT from 69.9% to 88.2% of the cells (runs/r18.rst).

6.2 Views
---------

Each Liberty view comes from a separate OpenROAD session with only that
corner's libraries loaded, because with several corners loaded the timing
model takes the slow corner's delays. It is made from a copy of the
functional constraints without set_driving_cell, which would add the
clock port's driver to every arc. The views are listed below.

.. table:: Hand-off views

   ============ ======== ====================================================
   View         Corner   Contents
   ============ ======== ====================================================
   GDS          \-       the final layout, with the eight SRAMs empty (the
                         platform has no SRAM layout)
   abstract LEF \-       outline, signal and supply pins, every used layer
                         blocked over the whole area
   Liberty      SS       timing model of func mode, clock propagated
   Liberty      TT       as SS, with the TT libraries alone
   Liberty      FF       as SS, with the FF libraries alone
   netlist      \-       logic cells only, with a second netlist for LVS
                         that contains every cell with its supply pins
   SPEF         one      extracted once by the SS session with the
                         platform's rules and read by the TT and FF sessions
   SDC func     \-       functional constraints with driving cells, clock
                         propagated
   SDC shift    \-       constraints of the shift mode (section 3.1) from
                         crsic_shift.sdc, with driving cells, clock
                         propagated
   Python model \-       bit-exact reference (model/), with ingress beats and
                         resets in and egress beats out in order, without
                         cycle timing
   ============ ======== ====================================================

scan_en is held by case analysis in func and has no arcs in the Liberty
views. No view of a final layout exists. The views of run r18's recovered
layout were written and checked by ``make views``. They are build results
and are not kept, so ``make signoff`` writes them again.

6.3 Estimates
-------------

The SRAMs have only a typical view, which serves at SS and FF with the
SRAM derate of section 3.1 on their delays. The figures below rest on it
and are estimates.

.. table:: Figures resting on the SRAMs' typical view

   =================================================== =======================
   Figure                                              Why
   =================================================== =======================
   static IR drop (section 5.2)                        SRAM current counted
                                                       from the power per
                                                       SRAM of section 5.2
   power at the workload (section 5.2)                 SRAM power counted
                                                       from the same figure
   setup and hold to and from the SRAMs, at SS and FF  SRAM delays and checks
                                                       are the typical
                                                       view's, derated
   =================================================== =======================

7 Open items
============

The whole sign-off run on run r18's recovered layout ends in SIGNOFF
OPEN with 26 checks passed, among them routing, DRC, LVS, grid, IR,
electrical, port skew, and setup and hold in both modes at every corner.
The open items below are those pending in the sign-off configuration and
in the block overview.

.. table:: Open items

   ========== ================================================================
   Item       State
   ========== ================================================================
   clock slew 1 of 32,401 clock pins over the 60 ps limit at TT, 101.0 ps,
              behind an upper tree BUFx8
   release    not made, since one item is open
   ========== ================================================================

Hold passes at every corner in both modes (+2.9 ps at FF on run r18's
recovered layout), so the top can count on the 0 ps minimum input delay
of section 3.2.
