<!--
===========================================================================
README.md
Morpeth-CRSIC block overview and status
===========================================================================
-->

# Morpeth-CRSIC

Morpeth-CRSIC (`crsic`) is the joint multi-cell CRS interference canceller
of one LTE downlink carrier engine, hardened flat on ASAP7 at 1105.92 MHz
(904 ps). For every pilot tone of antenna ports 0 and 1 it solves for the
channels of the serving cell and up to two interferers by a loaded 3x3
Hermitian LDL, filters the estimates across resource blocks and CRS
symbols, subtracts the interferers' reconstructed pilots and sends the
cleaned serving pilot with the serving estimate. The chip carries four
copies.

![Run r5 after detailed routing and fill](runs/r5_route.png)

The block is **not signed off**. Run r5 took run r4's global-route
database (RTL a2d62f8, flow commit 484e510) through two passes of the
detailed router, fill and GDS (runs/r5.rst). The whole sign-off run on
that layout (`signoff run signoff/crsic.toml -D variant=r4 --record`,
recorded in runs/signoff.csv) ends in SIGNOFF FAIL: 20 checks pass;
routing fails (3,264 markers of the router's checker, 257 shorts) and
rtl failed on registers that synthesis merged or dropped, which now
stand under [[retimed]] (rtl then passes, in a run of its own); size,
drc, lvs, slack, clocks and electrical are open with their pending rows.
Setup misses by 9.7 ps at SS in four filter paths, hold by up to 21.2 ps
on the reset input, four data pins and 14 clock pins exceed their slew
limits, one port register misses the port skew limit, DRC finds 56
markers in the windows it sampled, LVS finds 132 shorts, and IR drop
passes at 0.91%. An ECO round on that database (run r6, flow/eco.tcl,
runs/r6.rst) removed the data slew misses and rebuilt the far clock
branches, but moved the setup miss to the reset input (-20.5 ps at SS in
the flow's final report) and left a hold miss of -23.1 ps at FF beside a
new clock buffer, with 6,452 router markers. Sign-off on run r6 did not
finish before the machine was replaced, and the build folder with the
databases of runs r5 and r6 was lost. Run r5's layout stays the best
routed layout of record, and its figures are those of commit eeb338e.

Run r7 (runs/r7.rst) takes the frozen RTL through global routing with
scan chains stitched by clock domain and the HB1xp67 and HB2xp67 delay
cells free for hold repair. It needs 8,448 hold buffers after the tree
where run r4 needed 29,337, and reaches global routing with 211,975
cells (r4: 233,714), no overflow, setup -1.77 ps (TNS -5.74 ps) and no
hold miss. It has not been routed in detail. Run r8 built the tree
again with the flow of commit 630ffd9: every scan chain ends on an
output-port register, so no chain end joins the port registers (two of
r7's lay outside the port skew limit), and HB1xp67 is the only free
delay cell, which kept setup after the tree at -38.5 ps (r7: -48.9 ps,
r8 with HB2xp67: -119.3 ps) with 10,926 hold buffers. r8's port
registers still spread from -61.9 to +36.8 ps at SS.

The figures below come from runs r3 to r5 (flow settings of commit
484e510) unless a row names another run; run r6 used the ECO of commit
90c1f41, run r7 the flow of commit e6f6426 and run r8 that of commit
630ffd9.

## RTL freeze

The RTL of commit a2d62f8 is frozen. Later changes to rtl/ come as ECOs:
a patch in eco/ that make applies to a copy, with a script on the frozen
database and a sign-off configuration of their own. The outline comes
from run r3's synthesis of this RTL at 54% utilization and 1.4:1 (doc/spec.rst
section 7):

| Item | Value |
|---|---|
| die | 314.118 x 224.370 um (1.400:1), 70,478 um2 |
| core | 310.338 x 221.670 um, 68,792.6 um2 |
| utilization at floorplan | 53.9% (27,934.6 um2 of cells, 9,129.1 um2 of SRAM) |

The last RTL changes before the freeze came from run r1's reports: shorter
stages from the pivot chain to the lanes (commit 25f5e69), because 1,048 of
r1's 1,390 setup misses after the tree lay in the solver, and egress clock
gates that open on the pipeline side alone (commit a2d62f8), because
their enables, which waited for out_ready, missed by up to 131 ps. On the
frozen RTL, `signoff run --only lock,design,bench,coverage,mutants` passes
with 99.6% of lines and 98.0% of branches covered (at least 90% of each
from freeze on, in CI) and mutants caught 29 of 30 and 20 of 20. The one
survivor is equivalent: scripts/mutant_equiv.sh proves it
(MUTANT-EQUIV PASS).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that made it. Run r5's timing, IR drop
and LVS figures are sign-off's, from the whole sign-off run on the routed
layout. Those that involve the SRAMs are estimates, since the SRAMs have
only a typical view.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | -9.7 ps in func (4 endpoints, TNS -17.6 ps); TT +92.6, FF +126.4; shift +4,471.7 at SS | run r5, sign-off |
| Hold at SS and FF | slack >= 0 | -21.2 ps at SS, -11.5 at TT, -12.1 at FF in both modes (rst_n into u_reset.port_reset_n) | run r5, sign-off |
| Latency, last tone to cleaned pilot | <= 64 cycles | 55 | bench workload, RTL a2d62f8 |
| Pilot interval, source always valid | <= 3 cycles | 2.12 | bench workload, RTL a2d62f8 |
| SLVT share of cells | <= 32% | 8.0% of the routed design | run r5 (scripts/vt_census.tcl) |
| RVT share after recovery | >= 30% | 71.5% of the routed design, no recovery run | run r5 |
| Outline | 1.4:1, 54% at floorplan | die 314.118 x 224.370 um (1.400), 53.9% at floorplan | run r3 |
| Signal layers | M1 to M7 | M2 to M7 routed (1,393 um on M7, none above), 5,004 router markers | run r5 |
| Static IR drop per rail | <= 3% | 0.90% VDD, 0.91% VSS (estimate) | run r5, sign-off |
| Planned size | 50,000 cells (limit 150,000) | 183,700 without buffers and ties (194,850 synthesized) in r1; 198,079 synthesized in r3 | runs r1, r3 |

## Closed and open

Closed:

* `signoff run signoff/crsic.toml --only lock,design,bench,coverage,mutants`
  on the frozen RTL (see RTL freeze). gatesim passed all ten runs from
  every start on run r1's synthesized netlist; it has not run on the
  frozen RTL's netlist.
* `signoff run --early` on run r4's global-route database (lock,
  placement and the constraints' checks; see runs/r4.rst).
* On run r1's databases, by `signoff run` with --only: structure and
  equiv on the tree database, and placement, macros and crossings on the
  global route database.
* The project's own checks: the four-state reset simulation
  (scripts/reset_sim.sh, RESET-X PASS), the mutant proof
  (scripts/mutant_equiv.sh), the scan shift simulation through all 16
  chains of run r1's placed netlist (SCAN-SHIFT PASS), and the floorplan
  check on the placed database (PASS). On run r4's global-route database,
  the Vt census (SLVT 8.0%, RVT 71.5% of cells) and the clock report
  (port registers -44.0 to +44.8 ps around the mean at the slow corner,
  within 5% of the period) passes. On run r5's final database the Vt
  census (SLVT 8.0%, RVT 71.5% of cells), utilization (cells and SRAMs
  62.7% of the core), the scan shift simulation through all 16 chains
  and the clock report (mean insertion 465.0 ps at SS) pass.
* The hand-off views of run r5's layout (`make views FLOW_VARIANT=r4`):
  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, all checked
  by flow/views.tcl.
* On run r7's databases: the scan shift simulation through all 16 chains
  of the tree database (SCAN-SHIFT PASS), and `signoff run --early` on
  the global-route database (lock, placement, exceptions, constrained
  and sdc pass).
* The whole sign-off run on run r5's layout: lock, design, bench,
  coverage, mutants, gatesim, equiv, structure, crossings, placement,
  macros, grid, power, ir, parasitics, corners, sdc, constrained,
  exceptions and goals pass, antenna is N/A (the kit has no antenna
  rules). rtl passes with the [[retimed]] list (`--only rtl`, 1,394 of
  87,287 compare points on 20,000 random cycles).

Open:

* Detailed routing, GDS and the whole sign-off run of a layout built by
  the flow of commit 630ffd9 (run r7 reached global routing). Sign-off
  on run r6's ECO layout was not finished, and the second ECO round
  that it called for was not run (runs/r6.rst).
* Routing: 5,004 router markers after two passes (278 shorts); sign-off's
  routing check finds 3,264 markers and 257 shorts, DRC finds 56 markers
  in five rules in 148 of 736 sampled windows, and LVS finds 132 shorts.
  More router passes are needed (runs/r5.rst).
* Setup: four filter paths miss by up to 9.7 ps at SS (TNS -17.6 ps).
* Slew: four pins over the 320 ps limit at SS, worst 358.5 ps.
* Clocks: 14 clock pins at up to 170.1 ps of slew at TT (limit 60 ps),
  and u_filter.old_res_0[9] 52.4 ps from the port registers' mean at SS
  (limit 45.2 ps). That register drives no port of its own, so it most
  likely counts as the last flop of a scan chain; run r5's database was
  lost before this could be read. The tree builder now buffers its wires
  every 60 um (CTS_BUF_DISTANCE, from commit 52d1105), against the 145 um
  nets behind those 14 pins; no routed layout has measured it yet.
* Hold: rst_n into u_reset.port_reset_n misses by 21.2 ps at SS, 11.5 at
  TT and 12.1 at FF, and two filter paths by 4.8 and 0.1 ps at FF; the
  flow's repair left the reset path at -1.95 ps at global route
  (RSZ-0064).
* Clock tree: the port registers lie -46.8 to +51.1 ps around the mean
  at SS in run r7's tree and -61.9 to +36.8 ps in run r8's (limit 45.2
  ps). r7's two outliers were scan chain ends, r8's are egress
  registers clocked early, which only the ECO repairs so far. The clock
  gates are clocked up to about 290 ps before their registers, which
  makes their enables the worst paths after the tree, and hold repair
  after the tree costs 40 ps or more of setup.
* The cell count, about four times the planned 50,000 (signoff/pending).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (spec.rst), interface (interface.rst), design review table |
| model/ | bit-exact Python model, its tests and the case generator |
| rtl/ | Verilog of the block, one module per file |
| tb/ | self-checking testbench and the project's SRAM simulation models |
| tests/cases/ | bench cases written by model/make_cases.py |
| flow/ | ORFS configuration, constraints by mode and the Tcl hooks |
| scripts/ | floorplan check, scan shift and reset simulations, Vt census, utilization and clock report |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table and records of the flow runs |

## Tools

The project needs the installed sign-off command `signoff` (1.6d), which
judges the design and is the only sign-off. It also needs
OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform ($FLOW_HOME,
default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog
and Python 3 (standard library only).

## Use

The test command, which continuous integration runs, is:

    make test

It runs the model's tests, then side by side the sign-off function checks
(lock, design, bench, coverage, mutants) and the flow through global
placement, which runs without its timing-driven mode and is legalized
for the early sign-off checks (lock, placement, exceptions, constrained,
sdc) and the floorplan check (scripts/check_floorplan.py). From a clean
checkout of commit 324a0b0 the flow half took 50 min 26 s on this
machine (synthesis 17 min of it) and passed; the function half is given
under Closed and open.

`make` runs the flow to GDS stage by stage (`make flow`), repairs the
routed block by ECO (`make eco`, flow/eco.tcl, into the flow variant
FLOW_VARIANT_eco) and writes the hand-off views of the result into
build/views: GDS, abstract LEF, Liberty for SS, TT and FF (each written in
a session with that corner alone), netlist, SPEF and SDC. `make signoff`
adds the whole sign-off run on the ECO's layout (build/signoff/full) and
the project's own checks (`make own-checks`, scripts/own_checks.sh).
`make eco-trial` makes and reports the ECO's edits without routing them.
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route` and `make finish` run single stages into build/flow, `make
times` prints each step's wall time, and `make cases` writes the bench
cases again.

`make flow` stamps each finished stage with a hash of its inputs'
contents (flow/stages.sh): on a later run, every stage whose inputs are
unchanged is kept, whatever the dates of a new checkout, and the flow
goes on from the first stage that changed.

## Host requirements

Detailed routing runs alone at 14 threads and needs the most memory. The
router keeps each batch of up to 1,024 clips until the batch is written
back, so its memory does not shrink with fewer threads: the first pass
peaked at 47.9 GB on run r7's layout (47.8 GB in run r5). The route stage
stops with a plain message unless memory and swap together reach 64 GB
(flow/route_setup.tcl, ROUTE_MEMORY_GB). On a 48 GB machine, run `make
swap` as root first: it adds a 40 GB swap file at /var/cache/swapfile.
The other stages run at 8 threads and need under 8 GB.

The router writes the database after each pass that still has markers
(build/flow/results/.../route_snapshots). `make route-resume` routes on
from the last of them after a stop: the wires are kept and the
router finds their markers again, but its schedule of passes starts anew
(the installed OpenROAD cannot resume a pass count). A first pass takes
about 1 h 25 min at 14 threads, and routing, ECO and a whole sign-off run
(2 h 41 min in run r5) together take well over eight hours.
