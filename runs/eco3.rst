ECO 3: odd audio channel counts and the BIST enable at a chip reset
===================================================================

ECO 3 mends two faults of the released RTL and is laid out as a functional
patch on the routed database of release 1.2. Layout 1 audio with three, five or
seven channels sent the unused right slot of the last subpacket as a sample, so
frames split between packets and the channels shifted. A chip reset during a
BIST run dropped A_BIST_EN at the same macro edge as A_BIST_MEN. A third fault,
a lane-mode write in traffic that lost a line uncounted in release 1.0, is
gone since release 1.1; release 1.3 is the release offered from now on, and
releases 1.0 to 1.2 keep their scripts and records.

The figures below are from the ECO 3 stage of commit ac24815 (27 December
2026, 18:48 to 19:24 UTC), on a rebuild of releases 1.0, 1.1 and 1.2 from committed
files (``make eco2`` from an empty build folder, 15:03 to 15:42 UTC), with the
RTL patch of commit e16100d. The first build of the stage (15:26 UTC) and a
second (17:40 UTC) are described under Runs that failed.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (eco/eco3_rtl.patch)
   * - layout 1 audio of an odd channel count
     - decoder_packet forwarded both samples of every present subpacket,
       while the audio buffer and the packetizer frame samples by the audio
       InfoFrame's channel count
     - a layout 1 slot is taken only when its number is at most the channel
       count less one. The decoder's own copy of that count loads only from an
       InfoFrame with a good checksum, as the tracker does, and resets to 1
       (two channels, STATUS.audio_channels' reset value) on the chip reset
       alone, so the forwarding and the framing agree in every case
   * - A_BIST_EN at a chip reset
     - mbist's bist_en and the five bank copies in the line buffer were
       cleared by the same asynchronous reset as the access enables, and the
       wrappers' falling-edge pin registers handed both to the macros at one
       edge
     - bist_en and its bank copies have no reset. bist_en falls at the first
       core edge after one at which mbist's busy was low (new register
       busy_before), two or three edges after rst_n falls, a cycle after the
       access enables
   * - release 1.0's lane-mode write in traffic
     - the pair packing changed mode at once, lost line 3's first-pixel flag,
       and the writer numbered lines by counting those flags
     - none in the RTL: the packing follows the lanes from release 1.1 on.
       Release 1.0 is no longer offered

A synchronous clear of bist_en on the raw reset was tried first in simulation
and refused by the SRAM model's pin check in 16 of 32 reset phases: when
rst_n falls in the low half of the clock, both audio macros took the change at
one falling edge. Sampling busy puts no reset net on a data pin.

Testbench patch
---------------

eco/eco3_tb.patch adds three groups to existing runs (the sign-off allows
twelve runs): layout 1 with three to seven channels in the audio run, rst_n in
a BIST run in the bist run, and the lane-mode write of the fault in the
video_1080 run (Stanstead-HSB verification, Testbench of ECO 3). On the
release 1.1 RTL the audio run failed with the samples of the unused slot::

   sample 3 is 0x30000000
   sample 5 is 0x50000000
   sample 7 is 0x70000000
   audio packet starts at channel 2

and the bist run on the wrapper assertion, at every macro::

   hsb_sram_256x32.sv:82: Assertion failed in ...u_audio.g_macro[0].u_sram.bist_enable_quiet

On the release 1.0 RTL the video_1080 group reported line 3 lost and lines 4 to
6 numbered one low, and LAST_LINE 0x00060384 against 0x00070384. All twelve
runs passed on the patched RTL in the simulator and in Verilator.

Patch and layout
----------------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - synthesis of the patched copy
     - 72,675 cells, 13,900 registers (one more than release 1.1)
   * - patch found by scripts/eco_diff against the routed release 1.2 netlist
     - 10 registers added, 9 removed (the registers whose reset changes take
       a new type from synthesis, and their loads move by eco/eco3_rewire.txt),
       11 endpoints of 45,403 with new logic, 26 gates in their cones
   * - on the layout (flow/eco3_patch.tcl)
     - 10 registers and 29 gates added (26 copied, 2 buffers for nets at the
       fanout limit, an inverter for the complement of the count's bit 0),
       9 registers and 17 gates swept, 139 nets routed again, 255 routing
       markers after the first pass and none at the end
   * - repair rounds (flow/eco3_round.tcl)
     - shift: nothing; capture: 4 hold buffers; functional: 9 buffers for
       slew, fanout and load, 23 hold buffers; rules: nothing
   * - in all
     - 75 cells added, 26 removed, no cell of release 1.2 moved or resized,
       and all 9,882 decap cells at their places

OpenROAD's remove_fillers takes out every spacer cell, and the kit's decap
cells are spacer cells, so ECO 1's scripts on the release 1.2 database would
have removed every decap cell. flow/eco3_patch.tcl and flow/eco3_round.tcl run
them with fill alone taken out and put back, and lock the decap cells in the
rounds.

From the flow's report of the routed layout (route_timing.txt), slow corner,
functional mode:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1, setup / hold (ns)
     - ECO 3, setup / hold (ns)
   * - clk_core
     - +0.200 / +0.150
     - +0.200 / +0.160
   * - clk_char
     - +2.300 / +0.160
     - +1.880 / +0.160
   * - clk_spi
     - +2.340 / +0.170
     - +2.330 / +0.170
   * - path_delay
     - +2.510
     - +2.480

Estimate
--------

The sign-off's goals (signoff/hsb_chip_eco3.toml) were set after the first
build of the stage and before any whole sign-off: at most 150 cells added, 40
removed and 1,000 nets routed again, and no cell of release 1.2 moved or
resized. A restricted run on that build (``--only
frozen,goals,slack,electrical``, 15:41 to 15:46 UTC) passed frozen 7 of 7,
slack 78 of 78 (setup +0.2032 ns, hold +0.0433 ns, capture mode, fast corner,
on the path from bist_en to a bank copy) and electrical 37 of 37.

Runs that failed
----------------

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - what followed
   * - first build (15:26 UTC); whole sign-off with ``--record`` from 16:59
       UTC, stopped at 17:50
     - failed lock (ECO 1's testbench patch had been edited, and it is a
       locked file) and parasitics (36 nets of the added registers without
       parasitics); passed 17 more before it was stopped. The own checks
       failed the chain checks of budgets, scan-sim, check-route (the
       router's parasitics named 10 instances otherwise than the DEF) and
       check-eco3
     - the added registers take escaped names like every other instance; the
       stitched order drops removed registers with bracketed names; ECO 1's
       testbench patch is the locked one again and scripts/eco_sources leaves
       out its register-map changes, which the map already holds (commit
       f1f775e)
   * - second build (17:40 UTC, DEF equal to the first but for the escapes);
       whole sign-off with ``--record`` from 18:06 UTC, stopped at 19:04
     - passed 26 checks, among them lock, parasitics, frozen, slack, equiv,
       gatesim (24 of 24), mutants, coverage, ir, power and routing; drc and
       lvs were still running. The own checks failed budgets and scan-sim: the
       chain map found chain 2 cut behind bist_addr[7]
     - a removed register's chain successor stood behind an inverter pair of
       the repair, and an added register's sibling ended chain 4 at its
       scan-out gate; the stage now follows repair cells to the next scan
       input (commit ac24815). On the third build scan-sim passes all 8
       chains and the budgets' chain checks pass

Whole sign-off and own checks
-----------------------------

``signoff run signoff/hsb_chip_eco3.toml --record`` ran on the third build
from a clone of commit 4b1e2f2 whose build folder was this checkout's, 19:25 to
20:35 UTC, with ``make eco3-checks`` beside it and the checkout guard around
both (passed, the commit unchanged throughout). The run's peak memory was
28.3 GiB (timing 15.9 GiB).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, ``--record``
     - SIGNOFF PASS hsb_chip_eco3, 29 passed; lock, rebuilt, levels, faults
       and record not applicable (the clone had no lock beside it; ``signoff
       lock`` on this checkout passed); figures recorded in runs/signoff.csv
   * - frozen, goals
     - 7 of 7: ports, pins, pin order, outline, placement and clock trees of
       release 1.2 kept but for the listed cells; 75 cells added (at most
       150), 26 removed (at most 40), none moved or resized
   * - slack
     - setup +0.2034 ns (func, slow; release 1.2 +0.2032), hold +0.0498 ns
       (capture, fast; release 1.2 +0.0499)
   * - power, ir
     - 187.54 mW (release 1.2 187.51); IR drop 1.012% at most
   * - bench, gatesim
     - 12 runs pass; gatesim 24 of 24, so BIST passes on the final netlist
   * - coverage, mutants
     - 99.88% of lines, 98.44% of branches; 26 of 30 and 17 of 20 caught,
       survivors 18, 24, 26, 28, 93, 95 and 105 as on release 1.1
   * - drc, lvs
     - drc 3 of 3 without the extra rules; lvs 27 of 27
   * - budgets (own)
     - pass: insertion delay 2.611 ns clk_core and 2.809 ns at most in the
       groups, skew 0.474 and 0.345 ns, chains of 1,731 to 1,738 flip-flops
       (0.40%), largest group 25.50%, hold buffers 0.974% of cell area,
       TopMetal2 spacing clean, shift IR drop 0.22% and 0.15%
   * - scan-sim, reset-sim (own)
     - 2 and 2 passed: the chain map of the routed database agrees with the
       stitched order, shift and capture pass through all 8 chains
   * - equiv (own)
     - exit 0 after 1,042 s: the routed netlist equals the patched RTL
   * - check-route, check-eco3 (own)
     - 30 of 30; all checks passed, utilization 73.71% against release
       1.2's 73.69%

The driver of these runs counted one failed step: it read the sign-off's
memory file before the observer had written it at the run's end; the file was
there a moment later. No run with ``--release`` from a clean checkout has been
made.

