.. ===========================================================================
.. r18.rst
.. Hold by the capture clock, make signoff on run r16's route
.. ===========================================================================

=============================================================
Run r18: hold by the capture clock
=============================================================

1 Setup
=======

Run r18 is `make signoff` of commit 34fc626 in a clean clone beside the
checkout, on the machine of run r17 (15 cores, AMD EPYC, 47.2 GB, no
swap). Its build folder held a copy of run r16's stages, synthesis to
finish, whose stamps matched the tree, so `make` kept them and ran the
ECO, the recovery, the views, the project's own checks and the whole
sign-off run, from 04:35 to 06:38 (1 h 59 min). It takes the fix of run r17's hold
miss (commit 39c3218) and the pending list without the setup row
(commit 34fc626).

Two earlier starts of the same tree were stopped by hand: the first at
the start of its sign-off run, which ran beside run r17's and would have
shared the machine's memory with it (runs/r17.rst section 5), and the
second in its recovery, to take the new pending list.

2 ECO
=====

Run r17's hold miss (runs/r17.rst section 4) lies on a port path with no
Vt swap left, behind clock cells that serve its register alone. The ECO
now takes such a miss on the clock side: after the swaps of the data
paths, each clock cell from the register's clock pin back to the first
net with other loads is swapped to a faster Vt, nearest the register
first, until the endpoint reaches its margin. A swap is taken back if it
moves another endpoint under its margin or a port register more than 35
ps from the ports' mean. The footprints are the same, so every wire
stays.

.. code-block:: text

   == hold by the capture clock
   u_window.u_gate_window_1.u_icg_clone_22: ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L for u_window.port1_tone0[39]$_DFF_P_/SI, hold +0.96 ps
   u_window.u_gate_window_1.u_icg_clone_22: ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL for u_window.port1_tone0[39]$_DFF_P_/SI, hold +2.29 ps
   delaybuf_166_clk: BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL for u_window.port1_tone0[39]$_DFF_P_/SI, hold +3.14 ps
   delaybuf_165_clk: BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL for u_window.port1_tone0[39]$_DFF_P_/SI, hold +4.16 ps
   clock cells swapped: 3
   ECO_BUFFERS is 0: the routed block is written with its swaps alone, 2 items left

The hold figures are the worst of the three corners on that endpoint.
The two items left are the filter endpoint at +3.25 ps of setup, under
the 5 ps margin but met, and the clock pin of the pending slew row.

.. table:: ECO reading on the scan input's endpoint, runs r17 and r18

   ============================= ============ ============
   Figure (ps)                   r17          r18
   ============================= ============ ============
   hold at FF                    -1.17        +4.16
   hold at TT                    +0.41        +10.20
   hold at SS                    +1.10        +18.38
   worst setup at SS, all ends   +3.25        +3.25
   ============================= ============ ============

3 Recovery
==========

.. table:: Recovery, run r18 (recover.tcl's reading)

   =========================== =============== ===============
   Figure                      before          after
   =========================== =============== ===============
   SLVT share of cells         7.2%            2.7%
   RVT share of cells          69.9%           88.2%
   leakage at TT (mW)          1.353           1.180
   leakage at SS (mW)          3.704           2.422
   worst setup at SS (ps)      +3.25           +3.55
   worst hold at SS / FF (ps)  +6.70 / +4.16   +11.22 / +3.91
   worst hold at TT (ps)       +8.32           +8.44
   pins over slew or cap       0               0
   =========================== =============== ===============

The leakage figures include the SRAMs' typical view and are estimates.

4 Sign-off
==========

The whole sign-off run (`signoff run signoff/crsic.toml -D
variant=base_eco_recover --record`, 12 cores) ended in SIGNOFF OPEN: 26
checks passed, the clock slew of the pending row is open, and lock,
frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
`make signoff` exited 0. The views and the project's own checks, run
beside it, passed. Its figures are in runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1986 s
   OPEN  clocks       8 of 10 items passed, 2726 s
           fail slew/func/TT: 101.01 ps (at most 60), u_memory_control.g_est[0].u_buffer.write_pointer$_SDFF_PN0_/CLK; 1 of 32401 pins over [open: ...]
   PASS  routing      5 of 5 items passed, 4371 s
   SIGNOFF OPEN crsic (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OWN-CHECKS PASS

.. table:: Sign-off, runs r17 and r18 (recovered layouts)

   ============================== ===================== =====================
   Figure                         r17                   r18
   ============================== ===================== =====================
   verdict                        FAIL                  OPEN
   setup func SS / TT / FF (ps)   +3.6 / +88.9 / +131.6 +3.6 / +88.9 / +131.6
   hold func SS / TT / FF (ps)    -0.7 / -1.1 / -2.2    +9.4 / +6.9 / +2.9
   setup shift SS (ps)            +4,464.6              +4,464.7
   hold shift SS / TT / FF (ps)   -0.7 / -1.1 / -2.2    +9.4 / +6.9 / +2.9
   data slew, worst at SS (ps)    308.0, 0 pins over    308.0, 0 pins over
   clock slew at TT (ps)          101.0 on 1 pin        101.0 on 1 pin
   port skew at SS (ps)           21.1                  21.1
   IR drop VDD / VSS              0.90% / 0.91%         0.90% / 0.91%
   power at TT, workload (mW)     161.7                 161.7
   routing, DRC, LVS              pass                  pass
   ============================== ===================== =====================

The worst hold path at every corner is still the scan input's, now met.
Sign-off reads it at +2.9 ps at FF where the ECO read +4.16 ps before
the recovery. On run r17's layout the two differ in the same way, by
about 1 ps, because sign-off's input delay counts from the arrival at
one register near the mean (222.3 ps at FF) and the ECO's from the mean
itself (223.4 ps). The worst setup and the port skew did not move, and
the clock slew pin is unchanged, since no swap touched its branch. Power and IR figures
rest on the SRAMs' typical view and are estimates.

.. figure:: r18_final.png

   Run r18, the recovered layout (6_final.odb of base_eco_recover).

5 Memory and time
=================

The ECO took 5 min, the recovery 22 min and its final report and GDS
18 min, and the views, own checks and sign-off run 1 h 18 min. The
sign-off tool's own process reached 18.8 GB (the largest of the run, by
/usr/bin/time), and the machine's used memory 33.1 GB while the sign-off
run was alone on it (sampled every 20 s). The ECO's process took about
7.7 GB and the recovery's 8.7 GB. Continuous integration of commit
b10d5df ran beside the first 15 minutes of the sign-off run.

6 Not run
=========

`signoff run --release` was not run, because one item is pending. The
lock check found no locked limits beside the clone and was not
applicable there; in the checkout it passed on the same limits file
(`signoff run --only lock`).
