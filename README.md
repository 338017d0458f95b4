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

![Run r13 after detailed routing, fill and GDS](runs/r13_route.png)

The block is **not signed off**. The figures of record come from run r5
(RTL a2d62f8, flow of commit 484e510), the only routed layout with a sign-off run: run r4's
global-route database after two passes of the detailed router, fill and
GDS (runs/r5.rst). The whole sign-off run on that layout (`signoff run
signoff/crsic.toml -D variant=r4 --record`, commit eeb338e, recorded in
runs/signoff.csv) ends in SIGNOFF FAIL: setup misses by 9.7 ps at SS in
four filter paths, hold by up to 21.2 ps on the reset input, four data
pins and 14 clock pins exceed their slew limits, one port register
misses the port skew limit, the router's checker finds 3,264 markers and
257 shorts, DRC 56 markers in the windows it sampled and LVS 132 shorts,
and IR drop passes at 0.91%. Its databases were lost with an earlier
build folder.

The flow has since changed at the causes of those misses. Its newest
layout, that of runs r12 and r13 (runs/r12.rst, runs/r13.rst: `make
flow` from an empty build folder, commits e11c3ec and 137fd3d, whose flow
inputs are the same), is the first layout of the block that the detailed
router ends with no marker of its checker: eight passes in 3 h 17 min
(r12) and 3 h 25 min (r13) at 14 threads, with the same marker count
after every pass. The flow's final report gives setup -20.0 ps at SS
(TNS -257 ps) and hold +5.1 ps at FF. The ECO of run r13 (`make eco`,
Vt swaps alone since commit e5030c6) reads -10.4 ps before its swaps,
with the routed SPEF read at each corner, and +5.6 ps at SS and +5.2 ps
of hold after 22 swaps (18 RVT to LVT, 4 LVT to SLVT). It leaves four
clock pins on two tree nets at 80 to 87 ps of slew at SS and 25 data
pins up to 337 ps at SS (limit 320 ps; the worst and one more that was
looked up lie on one net of 72 loads behind a BUFx24), which only
buffers and a router pass would mend. The recovery, the views and the whole sign-off run on this layout
follow in `make signoff`; until that run is recorded, the figures below
stay those of run r5. The changes since run r5:

* Clock tree (commit 18c95af): each clock gate is copied for every group
  of at most 24 nearby flops (1,597 copies of 269 gates), so that gated
  branches are one level deep; the 431 port registers hang on clock
  nodes of their own, balanced to the registers' mean arrival (-22.2 to
  +21.2 ps at SS in r10; r8 missed the 45.2 ps limit); the reset
  register stands beside rst_n; and the input paths get delay cells of
  their own (281 on 141 pins), which hold repair did not provide. Hold
  repair keeps setup (7,555 buffers in r10, 10,926 in r8).
* Margins from the flow-to-sign-off differences of runs r4 and r5:
  setup 10 ps, hold 15 ps, slew and capacitance 20%.
* Router: one pass on run r7's global-route database (1 h 23 min at 14
  threads, 47.9 GB) left 47,728 markers; the scan flop and seven complex
  gates carried them far above the common cells, and are padded by a site
  on each side since commit 6f0580e (runs/r9.rst).
* The route stage runs alone at 14 threads, checks memory and swap
  before it starts, writes a snapshot after each pass and can resume
  from it; `make` keeps every stage whose inputs' contents are unchanged.
* Sign-off configuration: [[retimed]] lists the 56 register families that
  the rtl check finds without a partner, in place of whole families (rtl
  passes on run r7's routed database, commit 03c69a3).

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
| Signal layers | M1 to M7 | M2 to M7 routed (1,393 um on M7, none above), 5,004 router markers; run r12: M2 to M7 (3,321 um on M7), 0 router markers, not yet judged by sign-off | runs r5, r12 |
| Static IR drop per rail | <= 3% | 0.90% VDD, 0.91% VSS (estimate) | run r5, sign-off |
| Planned size | 200,000 cells (locked plan 400,000; size allows 1.5 times) | 198,070 synthesized, size passes | run r8's netlist, commit f3d719d |
| Port registers near their mean | within 45.2 ps at SS | 52.4 ps (r5, sign-off); -23.1 to +25.2 ps in run r10 at global routing (clock report, placement estimate of the wires) | runs r5, r10 |

## Closed and open

Closed:

* `make test` (continuous integration) from a clean checkout of commit
  546d14d: model tests, `signoff run --only lock,design,bench,coverage,mutants`
  (99.6% of lines and 98.0% of branches covered on the frozen RTL at
  freeze; mutants 29 of 30 and 20 of 20, the survivor proved equivalent
  by scripts/mutant_equiv.sh), the flow through global placement, the
  early checks and the floorplan check.
* LVS on run r13's layout (`signoff run --only routing,drc,lvs`,
  commit 3e3f54b; runs/r13.rst section 4): every pin and port is on its
  net.
* `signoff run --only lock,size` on run r8's synthesized netlist:
  198,070 cells against the locked plan of 400,000.
* `signoff run --only rtl` on run r7's first routed database with the
  narrowed [[retimed]] list: 7 of 7 items (851 of 95,870 compare points
  on 20,000 random cycles).
* `signoff run --early` on the global-route databases of runs r4, r7
  and r10 (lock and placement; on r7 also exceptions, constrained and
  sdc).
* The clock report (scripts/clock_report.tcl), which now fails when a
  port register lies more than 45.2 ps from the port registers' mean
  (seen failing on run r8's tree: +78.4 ps), passes on run r10's
  global-route database. The route stage's memory check was seen failing
  when asked for more than the machine has.
* On run r5's layout, the whole sign-off run's passing checks (lock,
  design, bench, coverage, mutants, gatesim, equiv, structure, crossings,
  placement, macros, grid, power, ir, parasitics, corners, sdc,
  constrained, exceptions, goals; antenna N/A), the Vt census (SLVT 8.0%,
  RVT 71.5%), utilization (62.7% of the core), the scan shift simulation
  through all 16 chains and the hand-off views (since lost with the build
  folder). The four-state reset simulation (scripts/reset_sim.sh) passes
  on the RTL.

Open:

* The recovery, the hand-off views, the whole sign-off run and the
  project's own checks on run r13's layout (routed to no router marker;
  after the ECO's swaps +5.6 ps of setup at SS and +5.2 ps of hold in the
  ECO's reading; runs/r13.rst). The layout picture above is r13's; the
  figures of record below are still run r5's.
* Slew after the ECO of run r13: four clock pins on two tree nets at 80
  to 87 ps at SS (limit 60 ps at TT), where a faster Vt of their BUFx12
  drivers did not help, and 25 data pins up to 337 ps at SS (limit 320
  ps). Both need buffers and so a router pass over the whole block
  (ECO_BUFFERS=1), which has not been run on this layout.
* Routing of record (run r5): 3,264 checker markers and 257 shorts, DRC
  56 markers in five rules in 148 of 736 sampled windows, LVS 132
  shorts. On run r13's layout the router ended with no marker, but
  sign-off's routing check, stopped at its second tile size, confirmed
  28 markers in six of seven strips (end-of-line keep-out on M2 to M4,
  M3 slivers), and its drc check had not ended. The padding against the first pass's markers (commit 6f0580e)
  did not lower them (runs r11 and r12, runs/r11.rst section 2); run
  r12's route nonetheless ended with no marker after eight passes.
* Setup of record: four filter paths miss by up to 9.7 ps at SS (run r5).
  In run r10 at global routing the ten worst setup endpoints are all
  in_data registers (down to -5.7 ps), and the filter's squaring stage is
  not among them; the RTL is unchanged.
* Hold of record: rst_n into its port register, -21.2 ps at SS (run r5).
  The flow now places that register beside the pin with its own delay
  cells; not yet measured at sign-off.
* Slew of record: four data pins up to 358.5 ps at SS (limit 320) and 14
  clock pins up to 170.1 ps at TT (limit 60), run r5. Global routing now
  repairs with a 20% margin and the tree buffers its wires every 60 um;
  neither is measured on a routed layout yet.
* Port skew of record: 52.4 ps at SS (run r5, limit 45.2 ps).
* The clock gates' enables: copying the gates costs up to 617 ps on
  their enables before repair (run r9), which setup repair takes back.
* Leakage recovery, the Vt census of a recovered layout, the hand-off
  views of a new layout (the shift mode's SDC is not yet written as a
  view) and release 1.0.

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
sdc) and the floorplan check (scripts/check_floorplan.py). Continuous
integration passed in 23 min 42 s on commit 137fd3d, with an empty
environment and home folder (earlier, with placement in its timing mode
and the function checks first: 83 to 87 min). Synthesis takes about 9
minutes of it and global placement 12, so the aim of 20 minutes is not
reached.

`make` runs the flow to GDS stage by stage (`make flow`), repairs the
routed block by Vt swaps (`make eco`, flow/eco.tcl, into the flow variant
FLOW_VARIANT_eco), recovers leakage by Vt swaps (`make recover`,
flow/recover.tcl, into FLOW_VARIANT_eco_recover) and writes the hand-off
views of the result into build/views: GDS, abstract LEF, Liberty for SS,
TT and FF (each written in a session with that corner alone), netlist,
SPEF and the SDC of both modes. The ECO changes no wire unless it is run
with ECO_BUFFERS=1, since its buffers need a router pass over every clip
of the block (2 h 16 min in run r6). `make signoff` runs the whole
sign-off on the recovered layout at 12 cores (build/signoff/full, with
its figures written to runs/signoff.csv), beside the views and the
project's own checks (`make own-checks`, scripts/own_checks.sh).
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
(build/flow/results/.../route_snapshots/runN). `make flow` goes on from
the last of them after a stop, when it belongs to the current global
route (`make route-resume`): the wires are kept and the router finds
their markers again, but its schedule of passes starts anew (the
installed OpenROAD cannot resume a pass count); this resume has not yet
been run. In run r12, alone on the machine with 40 GB of swap, the
first pass took 44 min 46 s and the whole route 3 h 17 min (runs/r12.rst);
`make flow` from an empty build folder took 4 h 45 min, and 5 h 3 min in
run r13 with more swap traffic. The ECO of swaps alone took about 2
minutes in run r13; the recovery, the sign-off run and the views come
on top (run r5's whole sign-off run took 2 h 41 min, most of it in the
routing check, which ran at three tile sizes because it found markers).
