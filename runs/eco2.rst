ECO 2: spare cells and decoupling
=================================

ECO 2 adds spare groups, their tie cells and decap cells to the routed
database of release 1.1, without changing the function or moving a cell, so
that a later fix can be made by a metal-only change. It is released as 1.2.
The plan is in the floorplan document (section Spare cells and decoupling);
``make eco2`` builds it from the database that ``make eco1`` leaves, and
``signoff/hsb_chip_eco2.toml`` signs it off against that database.

Estimate
--------

Written before the sign-off run, from trial runs of the stage on the release
1.1 database. A trial with 92 groups of 14 cells changed 8,361 nets (the
sign-off's frozen check: 1,288 cells added, none moved, removed or resized);
its detailed route started from 21,430 markers and ended with none. The
plan's mix and lattice then gave 72 groups in the stage.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal in the sign-off configuration
   * - spare and tie cells added
     - at most 80 groups of 10 cells
     - cells_added at most 800
   * - decap cells
     - about 20,000 (19,895 in the stage's run); the frozen check does not
       count them as cells
     - none
   * - cells of release 1.1 moved, removed or resized
     - none
     - 0 each
   * - nets routed again
     - the tie nets (2 a group) and the nets whose Metal1 the new cells
       disturb, below the trial's 8,361
     - nets_rerouted at most 9,000
   * - repair cells
     - none: no logic changes, and the wires that are routed again are
       mended in place, so no path is expected to lose more than a few
       picoseconds
     - the sign-off's slack check at 0 ns

The stage
---------

``make eco2`` reads the routed release 1.1 database (build/eco1/hsb_chip),
locks every cell, takes the fill out and places 72 spare groups of 10 cells on
the diagonal lattice of the floorplan document, each group's cells on the
free sites nearest its point. The decap cells then take the free runs that
routed Metal1 does not cross. The tie nets are routed and the wires that meet
the new cells are mended by an incremental detailed route, the fill goes back
and the database is saved twice: eco2_place (placed) and 7_route (routed).
The release's GDS step then adds the seal ring, fill and bond pads. The run of
27 December 2026, 05:00 UTC, took 4 minutes to the routed database and 11 to
the GDS.

.. list-table:: the stage's figures (reports/eco2_spares.txt and the log)
   :header-rows: 1

   * - figure
     - value
   * - spare groups
     - 72 (47 on the lattice, 25 added for reach)
   * - spare and tie cells
     - 576 spares and 144 tie cells, 9,275 um2
   * - farthest standard cell from a group
     - 175.4 um (limit 200 um)
   * - decap cells
     - 6,401 sg13g2_decap_8 and 3,481 sg13g2_decap_4, 106,562 um2
   * - route
     - 1,205 markers after the tie nets, none after the mending route
   * - utilization, core less SRAMs
     - 73.69% (release 1.1: 73.29%)
   * - Metal2 density, lowest 800 um window
     - 25.4% (release 1.1: 25.4%; M2Fil.h asks 25%)

What failed on the way
----------------------

Each of these was a run of the stage on the release 1.1 database; the first
five were judged by the stage's own figures and the sign-off's frozen and
structure checks.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - what followed
   * - square lattice of 180 um, groups placed by the detailed placer with
       every other cell locked
     - 108 groups; the placer moved spare cells up to 448 um ("no place was
       free nearer"), and a standard cell stood 320 um from every group
     - the stage places each cell on the nearest free run itself
   * - diagonal lattice of 180 um, two flip-flops and an XOR per group
     - 92 groups, 1,288 cells and 19,196 um2, 0.82 points of utilization
       against the 0.5 that the floorplan check allows; route from 21,430
       markers to none; frozen: 0 moved, 8,361 nets routed again
     - one flip-flop, no XOR; a larger pitch
   * - each group point on a free run of 48, then 30 sites, so that the
       flip-flop stands beside the gates
     - the stage stopped: the dense bands have no such run within reach of
       some cells (at 511.7, 720.1 um and 1,206.2, 2,024.2 um); an earlier
       form of the loop added the same group again and again
     - group points on runs of 8 sites; the flip-flop takes the nearest run
       that fits it, and reach is measured to the gates
   * - diagonal lattice of 185 um and of 200 um
     - 86 and 78 groups
     - 190 um from the origin (180, 30) um: 72 groups, 0.40 points
   * - decap cells on every free run (19,895 cells, 0.583 nF), first whole
       sign-off below
     - the route moved about 26 mm of wire off Metal1 (8,125 nets routed
       again) and its new via landings cost 4,000 Metal2 fill boxes; DRC
       failed M2Fil.h in two windows
     - decap cells keep off the stretches that routed Metal1 crosses

First whole sign-off
--------------------

``signoff run signoff/hsb_chip_eco2.toml --record`` on the layout with decap
cells on every free run (27 December 2026, 03:18 to 04:48 UTC) ended SIGNOFF
FAIL with 29 checks passed and drc failed::

   FAIL  drc          3 of 4 items passed, 5400 s
           fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
           for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in hsb_chip,
           (800.00, 1200.00) in hsb_chip

M2Fil.h is among the kit's extra rules, which a run without ``--release`` runs
(the drc check took 90 minutes, one core for the extra rules). The project's
own density report of that GDS gave 24.9% in its lowest window, against
25.4% for release 1.1. Every other check passed: frozen (720 cells added, 0
moved, removed or resized, 8,125 nets routed again), goals 9 of 9, slack 78 of
78 (setup +0.187 ns, hold +0.053 ns), lvs, equiv, gatesim, structure, routing,
power (187.57 mW) and ir (1.013%).

Whole sign-off of the layout
----------------------------

``signoff run signoff/hsb_chip_eco2.toml --record`` on the layout above
(27 December 2026, 05:11 to 06:41 UTC, the stage's routed DEF of commit
50f0933, equal byte for byte to that of 6e0a488) ended::

   PASS  drc          3 of 3 items passed, 5139 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsb_chip_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The drc check ran the kit's extra rules too (85 minutes). The frozen check
passed 8 of 8 against the release 1.1 routed DEF, with the spares excepted
from logic and clock tree (72 changes each, the groups' flip-flops); lvs
passed 27 of 27 with the decap and spare cells extracted from the GDS.

.. list-table:: frozen figures against their goals
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - cells_added
     - 720
     - at most 800
   * - cells_removed, cells_moved, cells_resized
     - 0, 0, 0
     - 0 each
   * - nets_rerouted
     - 546 (the 144 tie nets and 402 others routed again beside the new
       cells)
     - at most 9,000

No repair cell was needed or added: the stage runs no timing repair, and the
slack check passed 78 of 78.

.. list-table:: release 1.1 (its whole sign-off in the make signoff of 9cf1baa) against release 1.2 (the run above)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, worst (ns)
     - +0.2032
     - +0.2032
   * - hold slack, worst (ns)
     - +0.0499
     - +0.0499
   * - workload power (mW)
     - 187.486
     - 187.507 (leakage 0.025 to 0.032)
   * - IR drop, worst
     - 1.013% (12.154 mV)
     - 1.012% (12.146 mV)
   * - placed cells, cell area (um2, fill and decap aside)
     - 91,375, 1,715,466
     - 92,095, 1,724,741
   * - wire length (m), vias
     - 6.528, 727,171
     - 6.536, 730,180
   * - wire capacitance, typical (pF)
     - 1,172.2
     - 1,174.4
   * - DRC, LVS
     - clean (release bars, no extra rules)
     - clean, extra rules included

The own checks on the ECO 2 layout (``make eco2-checks``, run beside the
sign-off on the same DEF) passed: budgets (chain map 8 chains of 1,733 to
1,738, hold buffers 0.964%), scan-sim, reset-sim, equiv against the ECO 1
sources (exit 0 in 578 s) and check-eco2 (utilization 73.69% against 73.29%).
Their check-route failed on that build for want of the router's log,
parasitics and marker report under the names it reads; the stage now writes
them, and check-route on a rerun of the stage with a byte-identical DEF passed
30 of 30 (setup +0.222 ns and hold +0.357 ns at the slow corner in its own
timing of the four modes).

Rebuilt from the commit
-----------------------

The CI run of commit 6e0a488 in a clean clone (27 December 2026, 06:19 to
06:54 UTC, 19 of 19 steps passed) rebuilt release 1.0, ECO 1 and ECO 2 from
synthesis. Its routed DEFs of release 1.0 and ECO 1 equal those of the make
signoff run of 9cf1baa byte for byte, and their GDS files differ only in the
time stamps of the library and cell records, so releases 1.0 and 1.1 still
build unchanged. Its ECO 2 DEF equals the signed-off one byte for byte, and its
GDS differs only in those time stamps. The hand-off views of ECO 2 (``make
handoff``) were built and read back, with the spare-cell map among them.

Memory and run time
-------------------

``scripts/memory_watch`` sampled both whole sign-offs: 31.2 and 31.1 GiB at
their peak, with drc at 16.6 and 16.4 GiB, timing at 13.1 and 13.9 GiB and the
sign-off's own process at 12.4 and 12.8 GiB (runs/signoff.rst, Run time and
memory). Two do not fit side by side in 48 GB, so ``make signoff`` runs the
three configurations one after another, with ECO 1 and ECO 2 built during
the first sign-off and the own checks beside the later ones.

Sign-off with the release bars
------------------------------

``signoff run signoff/hsb_chip_eco2.toml --release`` on the same build
(27 December 2026, 06:43 to 07:51 UTC; the checkout at commits 482c508 and
fac42e5, which change only records and the README) ended::

   PASS  drc          3 of 3 items passed, 2628 s
   PASS  lvs          27 of 27 items passed, 3972 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hsb_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults

with setup +0.20325 ns, hold +0.049888 ns and 187.51 mW. It ran on the build
folder of this checkout, not on a clean checkout with an empty one; the drc
check left the kit's extra rules out, as it does for a release of over 10,000
cells (the run above ran them). Its peak memory was 26.0 GiB (timing 13.1,
the sign-off's own process 12.5, drc 9.2).

Not yet done
------------

The release run has not been made: one ``make signoff SIGNOFF_FLAGS=--release``
of release 1.0, ECO 1 and ECO 2 from a clean checkout with an empty build
folder (about four hours). Until it has passed, release 1.2 is not released.
