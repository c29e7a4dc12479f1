ECO 1: CONTROL.single_lane at a frame start
===========================================

ECO 1 lets CONTROL.single_lane change in traffic: each frame takes the lane
mode at its frame start (Stanstead-HSB interface, section Lane mode). It is made
as a functional patch on the routed database of release 1.0. The frozen RTL,
testbench, constraints and release scripts are not edited; ``make eco1`` applies
eco/'s patches to a copy of the sources, synthesizes the copy with the release's
script and settings, and patches the routed release database. The figures
below are from ``make eco1`` of 26 December 2026, 14:35 to 14:50 UTC, at
commit "ECO 1 stage: the rounds leave fill cells unlocked ...", on the release
1.0 layout (a build of the release's flow inputs from a clean checkout,
identical to the release run's DEF).

Patch
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - RTL patch (eco/eco1_rtl.patch)
     - 5 files; the lanes' frame copy and window take the lane mode, the pair
       packing loses its single_lane input, STATUS bit 16
   * - testbench and model patch (eco/eco1_tb.patch)
     - tb/hsb_tb.sv, tb/hsb_model_pkg.sv and the register map
   * - layout patch
     - 5 endpoints with new logic, 3 outputs whose loads move
       (eco/eco1_rewire.txt), 4 flip-flops and 11 gates added (10 copied and
       an inverter), 1 flip-flop and 2 gates removed, 49 nets routed again
   * - after the repair rounds
     - 230 cells added (the 15 of the patch, 125 hold buffers, 83 buffers of
       the setup repair, 5 slew and 2 fanout buffers), 3 removed; no cell of
       the release layout moved or resized

The patch is found by ``scripts/eco_diff``. It pairs the registers, macros and
pads of the release netlist and the new one by name and compares every input
pin of them by function, with 8,192 random words at the registers' outputs and
the ports. The loads that the change moves are listed by hand
(eco/eco1_rewire.txt): the window of each lane reads its own copy of the lane
mode in place of the boundary register ``front_single``, and the pair packing's
``single`` register gives way to an inverter from ``valid_1``. With those moves
taken into the routed release netlist, 5 of 45,400 endpoints differ: the D
inputs of the four new flip-flops and bit 16 of the status read register. Their
logic (10 gates) is copied from the new synthesis down to nets of the routed
release netlist with the same structure or the same function, each on a net
with room under the fanout limit of 8. The comparison reads the routed netlist,
not the synthesized one, because repair had inverted nets inside the cones that
keep their synthesized names.

``flow/eco1_patch.tcl`` makes the edits on the routed database, stitches each
new flip-flop into the scan chain right after a flip-flop on the same clock
leaf, sweeps gates that drive nothing, places the new cells with the detailed
placer while every other cell is locked, moves each new flip-flop to the
nearest clock leaf and reset net with room, and routes the changed nets by an
incremental global and detailed route, with the port nets held. The release's
four repair rounds (``flow/eco.tcl``: shift and capture hold, functional setup
and hold, design rules) follow through ``flow/eco1_round.tcl``, which keeps
every cell of the layout but fill locked from reading to writing.

Timing
------

From the flow's report of the routed layout (route_timing.txt), slow corner,
functional mode:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0, setup / hold (ns)
     - ECO 1, setup / hold (ns)
   * - clk_core
     - +0.210 / +0.150
     - +0.200 / +0.150
   * - clk_char
     - +2.300 / +0.160
     - +2.300 / +0.160
   * - clk_spi
     - +2.340 / +0.170
     - +2.340 / +0.170
   * - path_delay
     - +2.510
     - +2.510

Sign-off runs
-------------

``signoff run signoff/hsb_chip_eco1.toml`` ran three times on ECO layouts, none
to the end, and once restricted on the last one:

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - what followed
   * - logic found against the synthesized release netlist (12:29 UTC)
     - bench, equiv-free checks and frozen (7 of 7) passed; gatesim failed in
       five runs (STATUS.single_lane wrong before the first frame, wrong line
       words); stopped after gatesim
     - repair had inverted nets inside the cones that the synthesized netlist
       names alike, so a reused net (the frame copy's load enable) came out
       inverted; the logic is now found against the routed release netlist
       itself
   * - logic found against the routed netlist (13:28 UTC, with --record)
     - passed: equiv (the ECO netlist against the patched RTL), gatesim 24 of
       24 (BIST passes on the final netlist), mutants (26 of 30 and 17 of 20;
       a new survivor, 26, lane 1's term_valid never reset), frozen 7 of 7,
       slack, ir, power, routing, rtl and 18 more; failed electrical: a reset
       buffer at 307.9 fF (limit 300), where a new flip-flop had joined a far
       reset net; the run was then killed by the machine's memory, before drc,
       lvs and record
     - new flip-flops join their clock leaf and reset net after the placement,
       the nearest with room
   * - nearest nets taken before the detailed placement (14:15 UTC)
     - passed electrical, equiv, slack and 14 more; failed clocks (a new
       flip-flop's clock pin at 311 ps of slew, limit 150, after the placer
       moved it from the leaf it had joined), frozen (three cells moved by the
       repair rounds outside the placer) and lvs (the GDS of an earlier patch,
       kept by the GDS step)
     - the nets are chosen after the placement, the rounds lock the frozen
       cells from reading to writing (fill aside), and the GDS step writes
       again
   * - the layout above (``make eco1`` of 14:35 UTC), restricted run
       ``--only frozen,clocks,electrical,slack,equiv,placement,routing,antenna,parasitics``
     - passed: placement, antenna, equiv, parasitics, electrical (37 of 37),
       slack (78 of 78), frozen (7 of 7, with only the 3 removed cells and the
       4 added flip-flops excepted), clocks (23 of 23), routing (6 of 6); SIGNOFF PARTIAL with 9 passed, setup
       +0.203 ns and hold +0.050 ns at the sign-off's corners
     - the whole runs below

Whole sign-off and own checks
-----------------------------

The ECO stage writes the stitched order of its layout (chains.txt): the
release's order with the removed register left out and each added flip-flop
right after the register whose clock leaf it first shared. ``make
eco1-checks`` runs every own check of the release on the ECO's layout, with
the ECO's build folder, synthesized netlist, stitched order and patched
sources (flow/eco1_checks.mk), and ``make signoff`` now signs off both
configurations and runs the own checks on both layouts.

From a clean checkout of commit "Verification notes: mutant 26 of the ECO's
RTL ..." (8156b61) with an empty build folder, ``make eco1`` built release 1.0
and the ECO, GDS included, from 16:47 to 17:13 UTC. ``signoff run
signoff/hsb_chip_eco1.toml --record`` then ran from 17:24 to 19:01 UTC, and
``make eco1-checks`` after it, to 19:20 UTC. The checkout guard
(``scripts/checkout_guard``) found the commit unchanged from the sign-off's
start to the end of the own checks. Its state file was overwritten once during
the run by the guard of a second checkout that shared it by a hard link; it
was written again from the same commit, with the same content, before the
check read it.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, ``--record``
     - SIGNOFF PASS hsb_chip_eco1, 30 passed; rebuilt, levels and faults not
       applicable, record written (15 figures, committed as "Record: the
       figures of ECO 1's whole sign-off ...")
   * - frozen
     - 7 of 7: ports, pins, pin order, outline, placement and clock trees of the
       release layout kept, with only the listed cells excepted, and every
       listed name matched a change
   * - goals
     - 7 of 7: cells added 230 (at most 300), cells removed 3 (at most 20),
       nets rerouted 648 (at most 1,000); cells moved 0
   * - slack
     - setup +0.203 ns (func, slow; release +0.210), hold +0.0499 ns (capture,
       fast; release +0.0517)
   * - power, ir
     - 187.5 mW (release 187.4); IR drop 0.894% VDD, 1.013% VSS
   * - bench, gatesim
     - 12 runs pass; gatesim 24 of 24, so BIST passes on the ECO's netlist
   * - coverage, mutants
     - 99.19% of lines (1,708 of 1,722), 97.33% of branches (619 of 636);
       26 of 30 and 17 of 20 caught, one of each proved equivalent (survivors
       in the verification notes, mutant 26 among them)
   * - drc, lvs
     - drc 3 of 3 with the extra rules (5,558 s); lvs 27 of 27 (4,227 s)
   * - budgets (own)
     - pass: insertion delay 2.611 ns clk_core and 2.809 ns at most in the
       groups, skew 0.474 and 0.345 ns, chains of 1,733 to 1,738 flip-flops
       (0.29%), largest group 25.49%, hold buffers 0.969% of cell area (2,038
       cells), TopMetal2 spacing clean, shift IR drop 0.22% and 0.15%
   * - scan-sim (own)
     - 2 passed: the chain map of the ECO's routed database agrees with its
       stitched order, and shift and load-capture-unload pass through all 8
       chains
   * - reset-sim (own)
     - 2 passed, on the ECO's synthesized and routed netlists
   * - equiv (own)
     - exit 0 after 701 s: the ECO's routed netlist equals the patched RTL
   * - check-eco1 (own)
     - all checks passed; utilization 73.29% against the routed release
       layout's 73.20% (+/- 0.5%)
   * - check-route (own)
     - 30 passed, 0 failed

``make handoff`` now builds the views of both layouts; the ECO's, with its
register map, passed their read-back in the CI run of commit "Release 1.0
record ..." (cf31852).

Release 1.1
-----------

With the ECO's record committed as "Record: the figures of ECO 1's whole
sign-off ..." (44ec743), ``signoff run signoff/hsb_chip_eco1.toml --release``
ran from a clean checkout of that commit, from 19:01 to 20:13 UTC. Its build
folder was the one that ``make eco1`` had built in the checkout of the record
run (8156b61), taken over by hard links; the commits between the two change
only runs/signoff.csv and documents. The checkout guard found commit 44ec743
unchanged throughout.

::

   SIGNOFF PASS hsb_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
   release: true; drc 3 of 3 (2,482 s, the extra rules left out for a release
   of over 10,000 cells), lvs 27 of 27 (4,253 s), record 17 of 17, goals 7 of 7
   figures: setup_slack_ns=0.203249 hold_slack_ns=0.049908 power_mw=187.49
            cells_added=230 cells_removed=3 cells_moved=0 nets_rerouted=648

Release 1.1 is therefore the ECO 1 layout of commit 44ec743.

Before the first run, the own comparison of the routed ECO netlist with the
patched synthesis (``scripts/eco_diff`` with the ECO's netlist as the old one)
found 0 of 45,400 endpoints different.

What failed on the way
----------------------

* Copying the whole cone of every endpoint whose function changed took 2,246
  gates: the window's shift enable feeds every register of the window, and
  synthesis had built the new enable logic differently throughout. Copied into
  the places of the 2,415 gates that it swept, the patch left the incremental
  global route with an overflow of 7,104 near the centre of the second SRAM row
  (GRT-0232).
* Matching nets of the new cones by function as well as by structure brought it
  to 1,430 gates; the detailed placer, on the routed layout, moved 447 of them
  by up to 524 um for want of free sites, and the detailed route stopped with
  641 violations in a crowded window of lane 0 (DRT-9910).
* The router's own ECO commands placed and routed that patch, and later the
  final one, without a marker, but moved 390 cells of the release layout,
  clock buffers among them, which the frozen placement and clock trees forbid
  (tools/README.rst).
* The first patched DEF stopped OpenROAD's extraction
  (``ODB-0420 tmg_conn::detachTilePins``): the route had taken the short wires
  off the PHYs' analog port nets. The patch now holds port nets as the release's
  rounds do.
* The rewiring list reduced the patch to 16 cells, and finding the logic
  against the routed netlist to 15; the cones of the window's registers stay
  as they were.
* The added flip-flops first joined the first register's clock leaf and reset
  net, two of which then had 9 and 10 loads (fanout limit 8).

One make signoff of both configurations
---------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean checkout of
commit "Release 1.1: signoff --release of ECO 1 ..." (9cf1baa) with an empty
build folder, from 21:55 UTC on 26 December to 01:20 UTC on 27 December 2026.
It built release 1.0 from synthesis to the filled GDS (to 22:14 UTC) and ECO 1
on its routed database (to 22:33 UTC), signed off release 1.0 (to 23:41 UTC)
and then the ECO (to 00:43 UTC), one after the other, and ran every own check
on both layouts. The checkout guard found commit 9cf1baa unchanged
throughout, and the run ended with ``signoff steps failed: 0`` and exit 0.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0 (signoff/hsb_chip.toml)
     - ECO 1 (signoff/hsb_chip_eco1.toml)
   * - sign-off, ``--release``
     - SIGNOFF PASS, 31 passed; record 17 of 17, goals 4 of 4; drc 3 of 3
       (2,303 s), lvs 27 of 27 (3,981 s); frozen, levels and faults not
       applicable
     - SIGNOFF PASS, 31 passed; frozen 7 of 7, goals 7 of 7, record 17 of 17;
       drc 3 of 3 (2,342 s, the extra rules left out for a release of over
       10,000 cells), lvs 27 of 27 (3,708 s); rebuilt, levels and faults not
       applicable
   * - figures
     - setup +0.20972 ns, hold +0.051686 ns, 187.4 mW, 1.7133 mm2 of cells
     - setup +0.20325 ns, hold +0.049908 ns, 187.49 mW, 1.7155 mm2 of
       cells; 230 cells added, 3 removed, 0 moved or resized, 648 nets rerouted
   * - gatesim
     - 24 of 24
     - 24 of 24: BIST passes on the ECO's final netlist
   * - budgets (own)
     - pass
     - pass (the ECO's hold-buffer set)
   * - scan-sim (own)
     - 2 passed, 0 failed
     - 2 passed, 0 failed, with the chain map of the ECO's layout
   * - reset-sim (own)
     - 2 passed, 0 failed
     - 2 passed, 0 failed
   * - equiv (own)
     - exit 0 after 493 s, the routed netlist equal to the RTL
     - exit 0 after 550 s, the routed netlist equal to the patched RTL
   * - check (own)
     - all checks passed: utilization 66.24%, chains of 1,734 to 1,735
     - check-eco1, all checks passed: utilization 73.29% against the routed
       release layout's 73.20%, chains of 1,733 to 1,738 (0.29%)
   * - check-route (own)
     - 30 passed, 0 failed
     - 30 passed, 0 failed

Every figure of both reports equals that of the record and release runs
above: the clean checkout rebuilt the same two layouts. The equivalence checks
ran faster than in the record runs (493 s and 550 s against 715 s and 701 s),
as nothing else ran beside them. Lines from the run's output::

   SIGNOFF PASS hsb_chip: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hsb_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own checks failed on ECO 1: 0
   checkout_guard: pass, commit 9cf1baa8c1ca3965dbeca4533ea9bba96b4c9d40 throughout
   signoff steps failed: 0

Not run in it: ``make handoff`` (the views of both layouts are built and read
back by the CI run, not by the sign-off), and the unit testbenches, which
``make ci`` runs.

Repair cells of the rounds
--------------------------

Of the 230 cells that ECO 1 adds, 15 are the patch and 7 are the design-rule
buffers of the functional round, all within 123 um of a patched cell. The
other 208 were traced to their endpoints through the combinational cells of
the ECO's routed DEF. The slack of each endpoint was then taken with OpenROAD
on the routed release 1.0 database, on the databases between the ECO's rounds
and on the ECO's routed database, each read with its own slow and fast SPEF
from the flow's extraction and with the functional or capture constraints.
The build was that of the ``make signoff`` run of commit 9cf1baa above. At
these endpoints the flow's SPEF gives the slack of the sign-off's own
reports to within 0.0001 ns, so a difference in parasitics does not explain
them. The one exception is three SPI request registers, whose setup the
sign-off reports against their path delay limit.

Neither round found an endpoint under its hold margin, yet both added hold
buffers::

   7_eco_capture.log  [INFO RSZ-0033] No hold violations found.
                      [INFO RSZ-0032] Inserted 6 hold buffers.
   7_eco_func.log     [INFO RSZ-0033] No hold violations found.
                      [INFO RSZ-0032] Inserted 119 hold buffers.

The router's hold repair also pads endpoints that meet the margin only
narrowly, unless the margin is below zero. Its logs count 20 such endpoints in
the capture round and 176 in the functional round. On release 1.0 the 127
endpoints of the 125 buffers had hold slack of +0.149 to +0.164 ns in capture
mode, against a margin of 0.05 ns, and +0.158 to +0.230 ns in functional mode,
against 0.15 ns. The patch and its route changed these by 0.003 ns at most.
The buffers stand 21 to 1,018 um from the nearest patched cell (median 266
um), and only one of them is on the fan-in of an endpoint that the patch
changed. The same repair was run again on the unchanged routed release 1.0
database, with every cell locked as in the ECO's rounds. It added 6 hold
buffers in capture mode and 124 in functional mode, at 4 of the 6 endpoints
and 118 of the 121 above. Release 1.0's own capture round had already padded
82 endpoints with 49 buffers, so each further run of a round pads the next
set.

The functional round's setup repair found one endpoint under its 0.15 ns
margin (``RSZ-0094 Found 1 endpoints with setup violations``). This was the D
input of lane 0's new frame_single flip-flop, at -0.878 ns by OpenROAD on the
patched database and -0.741 ns in the repair's own table after the
design-rule buffers. Of the 83 buffers it then added, 51 sit on the fan-in of
the five changed endpoints or behind such a buffer, 1 to 387 um from the
patch. Most of them drive lane 0's frame copy registers (frame_chroma,
frame_matrix, frame_offset) from nets that the new flip-flop's input logic
shares. They are the repair that the patch needs. The other 32 stand 78 to 921 um away (median 866 um). Of these, 20 are
on the packetizer's crc and data_term paths, 6 on line-buffer SRAM read and
BIST checker paths and 6 on lane 0 frame registers outside that fan-in. Their
92 endpoints had at least +0.217 ns of setup slack on release 1.0 and at the
start of the round, above the margin. The router's setup repair aims somewhat
past the margin that it is given, and takes such near paths once a failing
endpoint has started it. On release 1.0, where no endpoint fails, the same
round reports ``RSZ-0098 No setup violations found`` and adds nothing. The
buffers lowered the packetizer's data_term[11] from +0.217 ns to +0.203 ns,
and that endpoint now sets the ECO's setup slack at the sign-off (release
1.0, +0.210 ns at an SRAM read register).

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - endpoints
     - slack before the rounds (ns)
     - margin (ns)
     - slack on ECO 1 (ns)
     - from the patch (um)
     - same round on release 1.0
   * - hold, capture round
     - 6
     - 6
     - +0.149 to +0.164
     - 0.05
     - +0.200 to +0.234
     - 91 to 497
     - 6 buffers, 4 at the same endpoints
   * - hold, functional round
     - 119
     - 121
     - +0.158 to +0.230
     - 0.15
     - +0.207 to +0.300
     - 21 to 1,018
     - 124 buffers, 118 at the same endpoints
   * - setup, fan-in of the changed endpoints
     - 51
     - 267
     - -0.878 at the new frame_single D
     - 0.15
     - +1.194 at least
     - 1 to 387
     - none
   * - setup, elsewhere
     - 32
     - 92
     - +0.217 at least
     - 0.15
     - +0.203 at least
     - 78 to 921
     - none

The 208 cells therefore do not come from the patch's parasitics. They come
from the rounds' margins, which lie above the sign-off's bar of 0 ns, and from
the router's padding of narrow hold endpoints. Of the 208, 157 (all 125 hold
buffers and 32 setup buffers) mend no endpoint that the patch changed, and
every one of their endpoints met both the sign-off's bar and the round's own
margin on release 1.0. The hold buffers are what the rounds add to any routed
database, release 1.0 included.

A repair alone was also run on the patched database, in a capture session
and a functional session that each read that database, with every cell locked
and with no legalization, route or extraction after it. The hold margin of
-0.001 ns stands for the sign-off's 0 ns, because only a margin below zero
turns the padding off:

.. list-table::
   :header-rows: 1

   * - margins
     - hold buffers
     - setup buffers
     - design-rule buffers
   * - the rounds' (setup 0.15 ns, hold 0.05 and 0.15 ns)
     - 6 and 119
     - 159, of which 54 have their input on the changed endpoints' fan-in
     - 7
   * - the sign-off's (setup 0 ns, hold -0.001 ns)
     - 0
     - 57, of which 56 have their input on that fan-in
     - 7

The re-run with the rounds' margins added 159 setup buffers, not 83. It started
from the patched database rather than from the capture round's output, and the
setup repair does not repeat its choices from a different start. The re-runs
are therefore counts of the repair alone, and no layout from them was routed
or signed off. The width of the router's hold padding band and how far its
setup repair aims past the margin were not measured. The figures above only
bound them (padded endpoints lay up to 0.11 ns above the capture margin). The
need for the 7 design-rule buffers was not examined beyond their place. The
scripts of this analysis are not part of the flow.
