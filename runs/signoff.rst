Sign-off
========

Release 1.3 (ECO 3), 27 December 2026
-------------------------------------

``signoff run signoff/hsb_chip_eco3.toml --record`` on the layout of the final
ECO 3 stage, from a clone of commit 4b1e2f2 whose build folder was this
checkout's (19:25 to 20:35 UTC), with ``make eco3-checks`` beside it and the
checkout guard around both: SIGNOFF PASS with 29 checks passed, every own check passed and the guard passed. The kit's extra DRC rules were left
out, as at a release (signoff/hsb_chip_eco3.toml). The lock check was not
applicable in that clone, which had no lock beside it; ``signoff lock`` on this
checkout at the same commit passed (0 of 67 locked files changed). The two
earlier whole runs on ECO 3 layouts and what they found are in runs/eco3.rst.

Lines from the report::

   PASS  frozen       7 of 7 items passed, 849 s
   PASS  gatesim      24 of 24 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  lvs          27 of 27 items passed, 3710 s
   PASS  drc          3 of 3 items passed, 4225 s
   figures: ... power_mw=187.54 period_ns=6.5104 setup_slack_ns=0.20343 hold_slack_ns=0.049776 ...
   SIGNOFF PASS hsb_chip_eco3: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Run time and memory, 27 December 2026
-------------------------------------

The whole sign-off runs its checks side by side inside one command, so its
memory is that of the checks that overlap. ``scripts/memory_watch`` samples
the resident memory of the sign-off and of every process under it every 5 s,
from outside the run, and charges each process to the check whose folder it
works in; the sign-off's own process, which runs the checks that need no
outside tool, is charged to itself. The figures are from the first whole
sign-off of ECO 2 (``signoff run signoff/hsb_chip_eco2.toml --record``, 03:18
to 04:48 UTC, 1,080 samples), the largest of the three layouts.

.. list-table:: peak resident memory, GiB
   :header-rows: 1

   * - step
     - peak
   * - the whole run
     - 31.2, 26 minutes in
   * - drc (the kit's deck in KLayout, tiled and extra rules)
     - 16.6
   * - timing (the timer over modes and corners)
     - 13.1
   * - the sign-off's own process
     - 12.4
   * - routing
     - 6.0
   * - lvs (extraction and comparison)
     - 2.2
   * - activity, gatesim, mutants, layout, ir, power
     - 1.2 to 2.2 each
   * - every other check
     - under 1.0 each

The drc and timing checks overlap with the sign-off's own process for most of
the run, so one whole sign-off holds 25 to 31 GB for its first hour. With
``--release`` (no extra DRC rules) the peak was 26.0 GiB, with drc at 9.2
(``signoff run signoff/hsb_chip_eco2.toml --release``, 06:43 to 07:51 UTC). Two side
by side would need 52 to 62 GB of the machine's 48 GB (an earlier pair of
sign-offs side by side was stopped by the machine's memory), so ``make
signoff`` runs the three configurations one after another
(``SIGNOFF_WAVES``). It builds ECO 1 and ECO 2 while the first sign-off runs,
and runs the own checks beside the later ones. With ``--release`` the kit's
extra DRC rules are left out (one sign-off took about 70 minutes in the run of
9cf1baa), so the whole target should take about four hours: the release
flow and GDS (about 25 minutes) and three sign-offs. Without ``--release``
the extra rules add about 50 minutes to each drc check.

Release 1.0 and ECO 1 in one make signoff, 27 December 2026
------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
9cf1baa with an empty build folder (26 December 21:55 to 27 December 01:20
UTC) rebuilt the release 1.0 layout with every figure below unchanged
(SIGNOFF PASS hsb_chip, 31 passed, record 17 of 17), signed off ECO 1 on it
(SIGNOFF PASS hsb_chip_eco1, 31 passed) and passed every own check on both
layouts; the record of the run is in runs/eco1.rst (One make signoff of both
configurations).

Release 1.0 with every own check, 26 December 2026
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
"Units: the cfg_* signals in literal text ..." (1852192) with an empty build
folder, from 15:57 to 17:48 UTC. The commit's flow inputs equal those of the
release commit 1402303; the commits between them add the ECO's files, documents
and the equivalence check's larger wall budget. The flow ran from synthesis to
the filled GDS in 21 minutes, then the sign-off and the own checks. The checkout
guard found commit 1852192 unchanged throughout, and the run ended with
``signoff steps failed: 0``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, ``--release``
     - SIGNOFF PASS with the release bars (``release: true``), 31 passed; drc
       3 of 3 (2,342 s), lvs 27 of 27 (4,026 s), record 17 of 17 figures
       within 2%; frozen, levels and faults not applicable
   * - budgets (7_route)
     - pass, every line as in the release run below
   * - scan-sim
     - 2 passed, 0 failed
   * - reset-sim
     - 2 passed, 0 failed
   * - equiv (7_route)
     - exit 0 after 715 s, the routed netlist equal to the RTL
   * - check
     - all checks passed (utilization 66.24%)
   * - check-route
     - 30 passed, 0 failed

Every figure of its report equals that of the release run of 12:12 UTC below
(setup +0.209723 ns, hold +0.051686 ns, power 187.403 mW, IR drop 1.0125%,
91,148 placed cells, 1,713,265 um2 of cells): the flow rebuilt the same
layout. Lines from the report::

   SIGNOFF PASS hsb_chip: 31 passed; not applicable: frozen, levels, faults
   own check: make equiv EQUIV_STAGE=7_route
   equiv 7_route: exit 0 after 715 s
   checkout_guard: pass, commit 1852192e539c8b35b06e0b4e1b23734a5b7baaa6 throughout
   signoff steps failed: 0

Release 1.0, 26 December 2026
-----------------------------

Three corrections came before the release, and then three runs.

Gray-pointer bound. The read pointers of the video and audio FIFOs step every
clk_core cycle and cross into clk_char, so their bits must arrive within the
clk_core period of each other; the pair's bound had been the clk_char period.
They are now bounded at 6.5104 ns (constraints, clock crossings). The worst
slow-corner delay of each bit on the release layout, from the database and
parasitics of the release run's sign-off, by ``scripts/gray_pointer_delays.tcl``
(clock pin to the synchronizer's input, clock latency left out as the bound
asks; the slack allows for the synchronizer's setup time)::

   read-pointer bit (clk_core to clk_char)               delay ns  bound ns  slack ns
   u_core.u_audio.u_fifo.read_gray[0]                       0.409     6.510     5.727
   u_core.u_audio.u_fifo.read_gray[1]                       0.419     6.510     5.715
   u_core.u_audio.u_fifo.read_gray[2]                       0.425     6.510     5.708
   u_core.u_audio.u_fifo.read_gray[3]                       0.427     6.510     5.705
   u_core.u_video_cdc.u_fifo.read_gray[0]                   0.392     6.510     5.751
   u_core.u_video_cdc.u_fifo.read_gray[1]                   0.427     6.510     5.703
   u_core.u_video_cdc.u_fifo.read_gray[2]                   0.427     6.510     5.706
   u_core.u_video_cdc.u_fifo.read_gray[3]                   0.420     6.510     5.714
   u_core.u_video_cdc.u_fifo.read_gray[4]                   0.380     6.510     5.766

Fixed outline. The die and the core box stand in the flow's settings. The
floorplan stage of the new settings wrote a floorplan DEF byte for byte equal to
that of commit "Verification notes: bench, coverage and mutant figures of the
final whole sign-off", built on this machine from a clean clone, and
``scripts/compare_layouts`` on the two routed layouts gives::

   die: equal (DIEAREA ( 0 0 ) ( 2513000 2513000 ) ;)
   rows: equal (779 and 779)
   PHYs: 2 of 2 in the same place
   SRAMs: 17 of 17 in the same place
   bond pads: 39 of 39 in the same place
   corners and I/O fillers: 144 of 144 in the same place
   pad cells: 39 of 39 in the same place
   placed cells: 134114 and 135334, 2201 in the same place

(The script exits with 1 when a fixed instance differs; a copy of the old
floorplan DEF with one audio SRAM moved by 0.48 um made it fail.) The
synthesized netlist is byte for byte the same as well. The placement is
not: the new bound changed the slack of the nine pointer paths, the first
timing-driven repair of global placement came out 40 um2 apart (112,207.944
against 112,247.861 um2 of buffering), and the placements parted from there.
Release 1.0 is therefore a new placement and routing of the same netlist and
floorplan, with every fixed instance in its place.

One commit for each run. ``make signoff`` writes the commit and the tracked
files' difference from it before the sign-off and checks them after the last
own check (``scripts/checkout_guard``; runs/signoff.csv, which a --record run
writes, is left out).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout, empty build
       folder, 10:09 to 12:05 UTC
     - "Sign-off: make signoff fails when the checkout moves while it runs"
     - SIGNOFF FAIL, 29 passed; lvs stopped when Magic's extraction passed
       its 60-minute time-out, and record failed on exceptions (28, recorded
       27), excepted_endpoints (23,454 against 23,444) and power (187.4 mW
       against 199.7); every own check passed, and the guard passed
   * - ``signoff run --record --only
       bench,size,placement,routing,power,slack,constrained,exceptions``,
       clean checkout with the first run's build copied in (the flow's stages
       found their inputs unchanged and did not run again), 11:59 to 12:11 UTC
     - "Sign-off: patience 6 for Magic's lvs extraction ..."
     - SIGNOFF PARTIAL, 8 passed, 15 figures written to runs/signoff.csv,
       committed as "Record: the figures of the layout that the Gray-pointer
       bound placed anew ..."; the guard passed
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout, empty build
       folder, 12:12 to 14:26 UTC
     - "Record: the figures of the layout that the Gray-pointer bound placed
       anew ..." (release 1.0)
     - SIGNOFF PASS with the release bars, 31 passed; every own check passed but equiv, which ran out of its wall budget (below); the guard passed

The release run's sign-off, with ``--release``, read every check with its
release bars and passed them all (``release: true`` in its report):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - lock, rebuilt, design, size, placement, bench, grid, antenna,
       structure, coverage, equiv, crossings, parasitics, electrical, corners,
       slack, macros, gatesim, exceptions, clocks, constrained, sdc, power, ir,
       rtl, routing, mutants, goals, record
     - pass
     - bench 12 runs; coverage 99.19% of lines, 97.64% of branches; mutants
       27 of 30 and 17 of 20; gatesim 24 of 24 (BIST passes on the final
       netlist); record 17 of 17 figures within 2%
   * - drc
     - pass
     - 3 of 3 items, 3,633 s (kit's rules with density; the extra rules are
       left out for a release of over 10,000 cells)
   * - lvs
     - pass
     - 27 of 27 items, 5,090 s; 135,575 instances, 92,046 nets and 39 ports
       compared
   * - frozen, levels, faults
     - not applicable
     - nothing to judge

Lines from the report::

   SIGNOFF PASS hsb_chip: 31 passed; not applicable: frozen, levels, faults
   figures: setup_slack_ns=0.20972 (func and mbist, slow) setup_slack_capture_slow=0.915
            hold_slack_ns=0.051686 (capture, fast) hold_slack_func_fast=0.1547
            power_mw=187.4 ir_drop_pct=1.0125 (VSS; VDD 0.8935) die_area_um2=6315169
            synth_cells=72491 placed_cells=91148 registers=13896 cell_area_um2=1713265
            lines_percent=99.19 branches_percent=97.64 mutants_percent=90.0
            control_mutants_percent=85.0 bench_mpixels_per_s=227.29 drc_violations=0

Against the last record, before this release, the layout's new placement moved
power from 199.7 to 187.4 mW (clock power 80.4 mW), setup from +0.170 to
+0.210 ns and hold from +0.0511 to +0.0517 ns; the exceptions rose by the
Gray-pointer bound (28, with 23,454 excepted endpoints). The record run renewed
these figures before the release run.

The project's own checks after it: budgets passed every line (insertion delay
2.611 ns clk_core and 2.809 ns at most in the shift groups, skew 0.474 ns
clk_core with the SRAM clock pins and 0.345 ns at most in the groups, chains
of 1,734 to 1,735 flip-flops (0.06%), largest group 25.50%, hold buffers
0.917% of cell area, TopMetal2 spacing clean, shift IR drop 0.22% on VDD and
0.15% on VSS); scan-sim 2 passed; reset-sim 2 passed; equiv stopped undecided (``INCONCLUSIVE (exit 2): budget-exhausted`` after
902 s, against 489 s in the first run, with a second sign-off and a flow build
beside it), so ``make signoff`` ended with ``signoff steps failed: 1``; check
(utilization 66.2%, every floorplan and scan line) and check-route (30 passed)
passed. The equivalence check's budget is now 2,400 s (tools/equiv.mk), and
``make equiv EQUIV_STAGE=7_route EQUIV_BUDGET=2400`` on the same checkout and
build, run alone afterwards, proved the routed netlist equal to the RTL (exit 0
after 535 s, 14:28 to 14:37 UTC).

Whole sign-off of the final layout, 26 December 2026
----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
"Run record: closure at the 66% outline" with an empty build folder, starting
00:20 UTC: the flow from synthesis to the filled GDS in 16 minutes, then the
sign-off (00:36 to 01:45 UTC) and the project's own checks. Before the own
checks began, the checkout was brought to commit "Routed-layout case: the
off-track macro is a line SRAM of an inner row", whose script changes leave the
bond pads out of the netlists that the simulations and the equivalence check
write, let the routed-layout gate accept a port net that ends on a bond pad,
and change no layout. The run ended SIGNOFF PASS with 30 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - lock
     - pass
     - 2 of 2 items, 0 s
   * - rebuilt
     - pass
     - 1 of 1 items, 0 s
   * - design
     - pass
     - 14 of 14 items, 2 s
   * - size
     - pass
     - 2 of 2 items, 15 s
   * - placement
     - pass
     - 3 of 3 items, 22 s
   * - bench
     - pass
     - 17 of 17 items, 49 s
   * - structure
     - pass
     - 7 of 7 items, 64 s
   * - grid
     - pass
     - 11 of 11 items, 72 s
   * - antenna
     - pass
     - 1 of 1 items, 76 s
   * - equiv
     - pass
     - 6 of 6 items, 169 s
   * - crossings
     - pass
     - 17 of 17 items, 204 s
   * - parasitics
     - pass
     - 3 of 3 items, 231 s
   * - electrical
     - pass
     - 37 of 37 items, 247 s
   * - corners
     - pass
     - 18 of 18 items, 255 s
   * - slack
     - pass
     - 78 of 78 items, 266 s
   * - coverage
     - pass
     - 3 of 3 items, 281 s
   * - exceptions
     - pass
     - 3 of 3 items, 449 s
   * - clocks
     - pass
     - 23 of 23 items, 450 s
   * - constrained
     - pass
     - 33 of 33 items, 450 s
   * - sdc
     - pass
     - 40 of 40 items, 451 s
   * - macros
     - pass
     - 19 of 19 items, 501 s
   * - gatesim
     - pass
     - 24 of 24 items, 644 s
   * - power
     - pass
     - 5 of 5 items, 738 s
   * - rtl
     - pass
     - 7 of 7 items, 892 s
   * - mutants
     - pass
     - 2 of 2 items, 898 s
   * - ir
     - pass
     - 4 of 4 items, 911 s
   * - routing
     - pass
     - 6 of 6 items, 1030 s
   * - lvs
     - pass
     - 27 of 27 items, 2679 s
   * - drc
     - pass
     - 3 of 3 items, 3774 s
   * - goals
     - pass
     - 4 of 4 items, 0 s
   * - frozen, levels, faults, record
     - not applicable
     - nothing to judge (record: the run wrote runs/signoff.csv)

Lines from the report::

   SIGNOFF PASS hsb_chip: 30 passed; not applicable: frozen, levels, faults, record
   figures: setup_slack_ns=0.169943 (func, slow)
            hold_slack_capture_fast_1p32V_m40C_ns=0.051053
            power_mw=199.7 ir_drop_pct=1.07 die_area_um2=6315169
            synth_cells=72491 placed_cells=90716 registers=13896
            lines_percent=99.19 branches_percent=97.64
            mutants_percent=90.0 control_mutants_percent=85.0
            bench_mpixels_per_s=227.29 drc_violations=0

The project's own checks, run by ``make signoff`` after the sign-off:

* budgets: every line passed. Insertion delay 2.638 ns (clk_core) and 3.060 ns
  at most (shift groups, clk_shift0), skew 0.377 ns (clk_core with the SRAM
  clock pins) and 0.351 ns at most (groups), largest group 25.50%, chains of
  1,734 to 1,735 flip-flops (0.06%), hold buffers 1.066% of cell area,
  TopMetal2 spacing clean, static drop at 1.25 x shift power 0.16% (VDD) and
  0.15% (VSS).
* scan-sim: 2 passed (shift and load-capture-unload through all eight chains of
  the chain map on the routed netlist, rx_locked low and spi_cs_n high).
* reset-sim: 2 passed (synthesized and routed netlists from X).
* equiv: the routed netlist equal to the RTL (exit 0 after 329 s).
* check: every floorplan and scan line passed (utilization 66.3%).
* check-route: 30 passed, 0 failed.

``signoff steps failed: 0``.

A first whole run from a clean checkout of commit "Pad table of the routed
layout", started 23:50 UTC on 25 December (its GDS step from commit "GDS: the
smallest Metal2 fill square in three more passes at half its step", taken
into the checkout before that step ran), ended SIGNOFF FAIL with 29 checks
passed, drc (3,836 s) and lvs among them, and routing failed: the 25 signal ports stood on the bond pads'
TopMetal2, and signal nets, ports included, may not lie above Metal5. The ports
moved to the bond pads' Metal5 for the run above.

Not run: ``signoff run signoff/hsb_chip.toml --release``, so release 1.0 is not
made.

First sign-off of the routed chip
---------------------------------

The whole sign-off ran once on the routed layout of the clock-tree record's
last run (build of 12:29 UTC, 25 December 2026: 65,910 synthesized cells, die
2,464 um square, TopMetal1 straps at 75.6 um) with the GDS of ``make gds``. It
was started from the working tree, not from a clean checkout, and the RTL
register stages below were being written while it ran, so its ``rtl`` result
compares an older layout with newer RTL and says nothing. It ended SIGNOFF FAIL
with 22 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock, design, size, placement, bench, structure, grid, antenna, equiv,
       crossings, corners, coverage, exceptions, clocks, constrained, gatesim,
       macros, power, mutants, routing, lvs, goals
     - pass
     -
   * - parasitics
     - fail
     - the ten HDMI and link nets join the PHY pins at the die edge with no wire
   * - electrical
     - fail
     - 13 pins over the slew limit (a scan_in pad output at 1.36 ns, limit 1.2)
   * - slack
     - fail
     - setup -1.585 ns in func and mbist (916 endpoints), hold -0.27 ns in
       capture and shift on the SPI write handshake
   * - sdc
     - fail
     - the SPI and scan pad budgets counted from the mean register arrival,
       1.3 to 2.9 ns from the clock pad's edge that the check uses
   * - ir
     - fail
     - 1.849% static drop on VDD at the workload's power (limit 1.6%)
   * - drc
     - fail
     - M1Fil.h on 2 and M2Fil.h on 9 density windows over the PHY black boxes;
       the kit's other rules found nothing
   * - rtl
     - fail
     - layout older than the RTL (see above)
   * - record
     - error
     - runs/signoff.csv has no row yet

Lines from the report::

   FAIL  slack   setup/func/slow_1p08V_125C: -1.5851 ns, u_line_buffer.u_reader.tag[3][3]
                 to u_line_buffer.u_reader.bank_data[0]; 916 of 24756 endpoints miss
   FAIL  ir      drop/VDD: 1.8491 % (at most 1.6), 22.2 mV at clkbuf_2_0_0 (1266.48, 1379.19)
   FAIL  drc     rule/M2Fil.h: 9 of 'Min. Metal2 and Metal2:filler coverage ratio for any
                 800.0 x 800.0 um2 chip area: 25.00' at (400.00, 800.00) ...
   PASS  lvs     26 of 26 items passed
   figures: bench_mpixels_per_s=227.29 die_area_um2=6.0713e+06 power_mw=174.47

Fixes that followed
-------------------

* RTL: register stages on the one-cycle paths across the SRAM rows (lane
  configuration inputs, registered read-mux selects, a request stage and
  per-bank write-data and BIST registers in the line-buffer bank, per-bank
  compare controls in the BIST checkers).
* Constraints: the pad budgets count from the clock port; the PHY status pins
  got clock-to-output arcs in their Liberty views, so their bounds match a path.
* Power grid: TopMetal1 straps at 37.8 um.
* Scan: the shift groups were balanced again on the new flip-flop counts.

Second run, after the fixes
---------------------------

A run restricted to the layout, timing and logic checks (all but drc, lvs,
bench, coverage, mutants and gatesim) then read the layout of 13:20 UTC with
the register stages, the PHY arcs and the halved strap pitch, before the groups
were balanced again.

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - second run
   * - setup, func (ns)
     - -1.585, 916 endpoints
     - -0.870, 203 endpoints
   * - recovery, func (ns)
     - met
     - -0.358, 23 endpoints (core reset tree to the packetizer)
   * - hold, capture and shift (ns)
     - -0.273
     - -0.079
   * - pad budgets (sdc)
     - 8 items fail
     - see the table in the README
   * - slew (electrical)
     - 13 pins
     - 38 pins, tie nets to the reset pins of the SRAM wrappers' output
       registers at up to 3.13 ns

Not run on the final layout: drc, lvs and the extra rules of the DRC deck, which
take about an hour together; their results above are from the first run.

Third run, final layout
-----------------------

The shift groups were then balanced again, which rebuilt the chip from
synthesis (layout of 14:05 UTC, this checkout's RTL and flow). The same
restricted run read it, with drc, lvs, rtl, bench, coverage, mutants and gatesim
left out. crossings, sdc, clocks, constrained, exceptions, power, grid and
routing passed; the rest are in signoff/pending.

.. list-table::
   :header-rows: 1

   * - item
     - layout of 13:20
     - final layout
   * - setup, func (ns)
     - -0.870, 203 endpoints
     - -1.622, 600 endpoints
   * - recovery, func (ns)
     - -0.358
     - -0.629, 66 endpoints
   * - hold, capture and shift (ns)
     - -0.079
     - -0.176, scan_in[7] to a scan input of lane 0
   * - static drop on VDD, workload
     - 1.84%
     - 1.68%
   * - slew (electrical)
     - 38 pins
     - 17 pins, worst 2.80 ns (limit 2.51)

The layouts differ in placement only; the spread of routed setup between two
placements of the same floorplan (0.87 against 1.62 ns) shows how far the long
wires round the SRAM rows decide it. The own checks on the final layout pass
for clock latency and skew, chains, groups and hold buffers, and fail for the
shift IR drop (5.14% on VDD) and for one TopMetal2 strap 4.28 um from the core
ring.

Whole sign-off of the final layout
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on 25 December 2026 from 18:34 to
19:40 UTC in the working tree of commit "SRAM output registers beside their
pins, slit pad joints, shift hold round, Metal2 fill", on the layout that
``make route`` and ``make gds`` had built from it (71,393 synthesized cells,
die 2,536 um square). It ended SIGNOFF FAIL with 27 checks passed, and wrote
its figures to runs/signoff.csv. The project's own checks that follow it all
passed (budgets, scan and reset simulations, equivalence, floorplan and
routed-layout gate).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock, design, size, placement, bench, structure, grid, antenna, equiv,
       parasitics, electrical, corners, slack, crossings, coverage, macros,
       exceptions, clocks, sdc, constrained, gatesim, power, mutants, ir,
       routing, lvs, goals
     - pass
     -
   * - drc
     - fail
     - AFil.g2 in one window across the serializer PHY (24.98% Activ)
   * - rtl
     - fail
     - 1,540 RTL registers without a partner in the netlist (names of
       multi-dimensional arrays and wrapper stages)
   * - record
     - fail
     - the pending row covered nothing once the run wrote runs/signoff.csv
   * - frozen, rebuilt, levels, faults
     - not applicable
     -

Lines from the report::

   PASS  slack        78 of 78 items passed
   PASS  ir           4 of 4 items passed
   PASS  lvs          25 of 25 items passed
   FAIL  drc          rule/AFil.g2: 1 of 'Min. Activ coverage ratio for any 800.0 x 800.0 um2
                      chip area: 25.00' at (2136.00, 1200.00)
   FAIL  rtl          registers: 3236 of 10761 registers' next states differ from the RTL
   figures: setup_slack_ns=0.12877 hold_slack_ns=0.008911 power_mw=200.17 die_area_um2=6.4313e+06

The DRC window has no Activ inside the PHY black box, which had only Metal1 and
Metal2 fill in its stand-in cell; the GDS step now adds the core's smaller
Activ and GatPoly fill pattern there too. The rtl check pairs registers by
name; the RTL's reading names a multi-dimensional array or a synchronizer's
stage array as one vector, and synthesis each bit with its indices, so these
registers went unpaired and every difference came through them. They are listed
under ``[[retimed]]``, and the equivalence checker proves the routed netlist equal to the RTL
(``make equiv``). Both fixes were checked by runs of those two checks alone on
the same layout, and no whole run has followed them:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - drc, on the GDS with device fill in the PHY stand-ins
     - PASS, 3 of 3 items
     - 47 min
   * - rtl, with the register names under ``[[retimed]]``
     - PASS, 7 of 7 items; 1,126 of 43,669 compare points rest on 20,000
       random cycles
     - 19 min
