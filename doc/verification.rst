Stanstead-HSB verification
==========================

The design is verified at three levels: unit testbenches for each unit, the
chip testbench against the reference model, and checks of the netlists and
layout that the flow produces. The sign-off command runs the chip testbench on
the RTL and on the synthesized and final netlists, measures coverage and draws
mutants; the project's own scripts below cover what it does not.

Chip testbench
--------------

The testbench (tb/hsb_tb.sv) drives the RX PHY model with an HDMI source model
(tb/hsb_hdmi_pkg.sv) through the PHY feed package, runs a SPI master, and checks
every link packet against the reference model (tb/hsb_model_pkg.sv), which was
written from the interface specification: CRC, header fields, payload pixels
after conversion, sequence numbers and order, and for audio whole frames of
consecutive source samples. Each run ends with BENCH PASS or BENCH FAIL and has
a watchdog.

The SRAMs run on the project's own model (tb/models/hsb_sram_model.sv), in the
testbench and in the sign-off's gate-level runs. It was written from the
macros' datasheet and behaves as the kit's functional model in every
operation: A_BIST_EN selects the BIST port, clock included, and the macro
reads, writes under the bit mask, or writes through, returning the word as
written. The model testbench (tb/models/hsb_sram_model_tb.sv, sources in
tb/models/hsb_sram_model.f) compares the two models on about 41,500 cycles of
random accesses to both ports and then checks an injected fault. No make target
runs it yet. The model takes a stuck-at fault (macro, address range, bit and
value) from the SRAM fault package, which the testbench sets, and the macro is
chosen by a part of its instance name. Once the testbench has enabled the pin
checks after the chip reset (in the bist run), the model stops the run with an
error on any BIST-port access other than the two operations of the interface
specification (Memory BIST), on an enabled functional port while A_BIST_EN is
high, and on an access in the cycle before or after A_BIST_EN changes.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - workload
     - 2560x1440p60 CVT-RB with 8-channel 192 kHz audio and tx_ready high;
       prints mpixels_per_s over 9 line periods and latency_over_line_cycles
   * - video_1080
     - 1080p60 with two lanes and with one lane (CONTROL.single_lane)
   * - formats
     - RGB, YCbCr 4:4:4 and 4:2:2 (chroma ramps), by AVI InfoFrame and by
       VIDEO_FORMAT, conversion settings written in mid-frame, InfoFrames with
       a bad checksum or of other types, CONTROL.single_lane written in
       mid-line directly (the two undefined lines are counted in LINES_SENT but
       not compared) and under CONTROL.rx_reset, and on one lane at the
       120.75 MHz character clock two YCbCr 4:4:4 frames with one blanking
       line of 14 characters between them and new settings written in the
       first, whose wide last line still waits in the FIFO when the second
       frame begins
   * - errors
     - BCH-corrected and uncorrectable errors, odd and even lane skew with a
       random lock phase, CTL 11 preambles, odd line widths
   * - audio
     - ACR at 44.1, 48 and 192 kHz with small N, rate changes, CTS drift,
       audio_enable low, non-TERC4 characters in an island, the same ACR in
       every line (no flush) and a new N (one flush)
   * - limits
     - tx_ready held low past a line, a line of more than 2,560 pixels, a
       source too fast for one lane, stalls with 2,560-pixel lines through
       every macro, receive-path reset with two lines waiting
   * - spi
     - reset values and write-read of every register, back-to-back reads,
       a write followed at once by spi_cs_n high, unknown commands, cut frames,
       an access in the first frame after reset
   * - bist
     - BIST started in mid-traffic, every signature against the model, traffic
       and audio afterwards, then a second run with bit 21 of line macro 4
       stuck at 1 at addresses 0x5A and 0x5B, in which macro 4 alone must fail
       with first failing address 0x5A and the signature that the model gives
       for that fault (a later miscompare follows at 0x5B), while every other
       macro passes with its good signature, and a reset after BIST
   * - resets, reset_sweep
     - each reset alone and all together at their minimum lengths, an access in
       the first cycle after each, the receive-path reset swept over a transfer
       and over the start of a line, with LAST_LINE's line count of every cut
       frame against the interface specification's bounds
   * - random (two seeds)
     - a random mix of the above

The workload run measured 227.29 Mpixel/s and a worst latency 62.6 core cycles
inside one line period, and the runs together covered 99.19% of lines and
97.64% of branches (the whole sign-off of 26 December 2026, on the RTL of
commit "Run record: closure at the 66% outline"). The same run's mutant check
caught 27 of 30 mutants and 17 of 20 control mutants; mutants 18, 24, 28, 93,
95 and 105 survived, as the table below explains.

The sign-off's mutant check on the RTL of commit "Shift groups rebalanced after
the register stages" caught 26 of 30 mutants and 17 of 20 control mutants.
Two further mutants and one further control mutant were proved equivalent. The
check judges a mutant by the chip testbench alone, so a mutant that only a unit
testbench catches still counts as a survivor there. In a later run of the
mutant check alone, after the stuck-bit run and the SRAM model's pin checks
were added, the bist run caught mutants 4 and 92. That run's totals are not
given here, because RTL edits made in between moved part of the draw. The
survivors of the first run and why they stay, or what catches them now:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 4
     - BIST read enable of line macro 5 stuck high
     - caught now by the bist run: the write-through that it adds to every BIST
       write stops the run at the SRAM model's pin check
   * - 8
     - '!framed' inverted in the logic of lane 0's matrix_start, so that after
       the first frame lane 0 reloads its matrix from the frame copy in every
       cycle
     - caught now by the formats run: on one lane at the 120.75 MHz character
       clock the wide last line of a frame still waits in the FIFO when the
       next frame begins, and the mutant gives its last pixels the next
       frame's matrix (three payload words differ)
   * - 18
     - video FIFO read in the first held cycle of a receive-path reset
     - survives. The interface specification (Registers) bounds LAST_LINE's
       line count after a reset in mid-frame to the lines started before the
       reset or one less, and the resets and reset_sweep runs check that bound.
       The extra read needs a word still in the FIFO when the core sees the
       reset. With the lanes ready, the last word written is read one cycle
       before the request arrives, so only a stalled one-lane lane leaves one
       there, and that is never a line's first pair. Runs of the chip
       testbench with extra stimulus that is not kept put rx_locked low at 96
       points over the first 24 characters of a line (quarter-character
       steps, two and one lanes, 1080p and 1440p character rates) and at 96
       points in 5-character steps over 640-pixel lines at 1440p and
       1,920-pixel lines at 1080p on one lane. LAST_LINE, STATUS, DROP_RATE
       and the line packets were the same with and without the mutant.
   * - 24
     - the ACR word crossing keeps dst_valid high for as long as its request is
       seen
     - survives. The specification (Units) states that the crossing's held
       word never changes while its request is raised, so a repeated delivery
       is the same ACR packet again, and the interface specification (Audio
       pacing) that such a packet changes nothing. The audio run checks that
       an ACR in every line leaves AUDIO_FLUSHES and STATUS.audio_muted alone
       and that a new N mutes and flushes once. No port can make the held word
       differ from the delivered one.
   * - 28
     - in one-lane mode a lone odd pixel forms a pair even without the lost flag
     - survives. The interface specification (Registers) leaves the line in
       progress and the next line undefined when CONTROL.single_lane changes
       while lines arrive, and the formats run checks that the lines after
       them are whole, and that a change under CONTROL.rx_reset loses nothing
       else. A lane in one-lane mode gives every odd pixel right after its
       even one. A lone odd pixel would need single_lane low for less than
       the lane's 10-cycle pipeline, and an SPI write takes about 2 us.
       Written in mid-line with 1,920-pixel lines, the mutant gave the same
       packets as the design.
   * - 92 (control)
     - the fail flag of macro 4 is never set, so its failing address follows
       every miscompare
     - caught now by the bist run: with the stuck bit in macro 4, BIST_RESULT
       and BIST_MACRO4 read no fail flag and the failing address 0x5B of the
       last miscompare. The BIST unit testbench also catches it (run "every
       macro").
   * - 93 (control)
     - lane 1's product_start stuck at 1, so that lane 1 reloads its matrix and
       output offsets from the frame copy in every cycle
     - survives. The interface specification (Pixel formats and conversion)
       lets a setting take effect at the first pixel of the next frame, and
       lane 1 differs from the design only for pixels of the previous frame
       that reach its multipliers after the frame copy has loaded. That needs the next
       frame's first pair to be accepted at most 6 core cycles after the
       previous frame's last pair. Lane 1 runs only with two lanes, which
       read 153.6 M pairs/s against at most 120.75 M pairs/s from the
       decoder, so the FIFO holds no backlog and the pairs reach the lanes
       at their spacing at the PHY. A blanking line, a control period and
       the guard band lie between two frames, 28 characters in the formats
       run (19.1 core cycles from pair to pair at 120.75 MHz), and even a VSYNC change inside
       the video preamble would leave 10 characters (7.6 core cycles). On one
       lane, where the FIFO holds the last line's pairs, the formats run with
       the lane's accepted pairs printed (not kept) measured 6 cycles between
       the two pairs, which catches mutant 8. That stimulus was not run with
       two lanes.
   * - 95 (control)
     - the writer takes the first-line flag from every pair, not only from the
       first pair
     - survives. The interface specification (Link packets) sets bit 35 in
       the packet of line number 0 and in no other, and every run compares
       it. Every pixel of a line carries the first-line flag of its line
       period, and a pair of another line reaches an open line only with the
       lost flag, which ends it, so no line has mixed flags. The reset sweeps
       and the mid-line single_lane writes gave the same packets with and
       without the mutant.
   * - 105 (control)
     - the packetizer never notes that the last word was taken, so word_ready
       stays high after word_last
     - survives. The specification (Units) states that the line buffer offers
       no word between a line's last word and the next start of a packet, so
       word_ready in that gap is free. No port reaches it, because the reader
       issues exactly the line's words and the next line_start clears the
       flag.

A run of the mutant check alone on 25 December 2026, on the RTL of commit "Line
buffer: bank addresses and reader strip words as packed vectors" with the
LAST_LINE, ACR and single_lane checks above, caught 26 of 30 mutants and 17 of 20
control mutants, with two and one proved equivalent. Mutants 18, 24, 28, 95 and
105 survived it, as the table explains. It also left mutants 8 ('!framed'
inverted in the logic of lane 0's matrix_start) and 93 (lane 1's product_start
stuck at 1), both in the pixel lanes' frame copy, which are drawn since the
frame-copy change. A coverage run alone on the same RTL and testbench covered
99.19% of lines (1,706 of 1,720) and 97.64% of branches (621 of 636).

After the formats run gained the frames close together on one lane, a run of
the mutant check alone on the same RTL caught 27 of 30 mutants and 17 of 20
control mutants, with two and one proved equivalent. Mutant 8 was caught by the
formats run, and mutants 18, 24, 28, 93, 95 and 105 survived, as the table
explains. A coverage run alone on that testbench gave the same 1,706 of 1,720
lines and 621 of 636 branches.

Unit testbenches in tests/unit (``make unit-tests``) check each unit against its
own reference, with random stalls and, for the crossing FIFO, a random
synchronizer delay and a receive-path reset in every cycle of a transfer.

Not covered: 4:2:2 lines of odd length, and a write and a hardware update of
one register in the same cycle. The model takes an odd 4:2:2 line's last Cr from
its half pair's even pixel, where the interface specification (Pixel formats and
conversion) takes zero, so such a line differs from the model in its last
payload words. Audio of three to seven channels is covered from ECO 3 on
(below). The contents of
the two lines that a change of CONTROL.single_lane in traffic leaves undefined
are not checked, and the change was written only from one lane to two (directly)
and from two to one (under CONTROL.rx_reset). A write in horizontal blanking
already spoils the next line. LAST_LINE's line count after a receive-path reset
is checked against a range of two values, not an exact count.

Testbench of ECO 1
------------------

ECO 1 (release 1.1) changes the testbench and the model by a patch
(eco/eco1_tb.patch), which make applies to a copy of tb/ with the RTL patch; the
tables above describe the release 1.0 testbench, which stays as it is. The
patched testbench was written from the interface specification (section Lane
mode) and the review of the change (Design review, ECO 1), not from the RTL.
The model gains the rule that a frame takes CONTROL.single_lane at its frame
start and the value of STATUS.single_lane, and the register map gains that
field. The lane-mode groups read STATUS.single_lane before and after the next
frame start, read CONTROL back at once, and check LINES_SENT and LAST_LINE in
the next frame's blanking. Every line is compared with the model: the unchecked
window of two lines and the allowed drops of release 1.0 are gone, and
LINES_SENT must equal the lines received exactly.

.. list-table::
   :header-rows: 1

   * - run
     - groups added or changed by ECO 1
   * - video_1080
     - single_lane written after the chip reset and before the first frame;
       first frames on one lane; one lane to two and two lanes to one, each
       written near the start, in the middle and near the end of a line, in
       the horizontal blanking, at the end of a frame's last line and in the
       vertical blanking; writes 7 ns before and 896 ns after a frame's first
       character (either frame, whole in one mode); set and cleared in one
       frame; one-line frames with writes 1,030 ns before and after the first
       character, and a 1 ns sweep across the point where frames start to take
       the write. The STATUS reads of the released groups include bit 16.
   * - formats
     - the released mid-line groups, now checked in full (single_lane cleared
       in mid-line; single_lane and rx_reset in one write), single_lane written
       while rx_reset is held, single_lane set in mid-line, and rx_reset or
       rx_locked low at each of the first eight pairs of a 4:2:2 line with the
       mode written in the same write, in the hold or while rx_locked is low
   * - limits
     - 1440p60 with one lane from the next frame: the frame in progress whole,
       every line of the next frame dropped and counted in DROP_RATE,
       DROP_OVERRUN unchanged, too_fast set, and the frame after whole again on
       two lanes; one write 4 ns before a frame's first character
   * - bist
     - single_lane written during the BIST hold takes effect at the first frame
       after the run

The watchdogs of video_1080, formats and limits were lengthened for the longer
runs. All twelve runs passed on the RTL of ECO 1 in the simulator (26 December
2026), and failed on the release 1.0 RTL with the patched testbench (wrong
pixel counts and words, lost lines, LAST_LINE and LINES_SENT off, STATUS
wrong), on a copy of the ECO RTL whose STATUS bit follows CONTROL in place of
the lanes, and, in the registers run alone, on a map with a wrong reset value
for STATUS.single_lane. Not covered: a unit testbench that lands a write in
every cycle around a frame start, the 1 ns sweep at 1440p60, rx_locked low for
one character clock, lines of 1,920 pixels in the reset groups, a BIST start at
given pair positions, a four-state simulation of the lane mode after reset, and
a build with LANES = 1. The reason given above for the survival of mutant 28
rests on the release 1.0 behaviour; the mutant check of the ECO's sign-off
configuration runs on the patched RTL and testbench. In the ECO's whole
sign-off (runs/eco1.rst, Whole sign-off and own checks), it caught 26 of 30 and
17 of 20, and
mutant 26 (lane 1's term_valid in the matrix stage never reset) survived
beside 18, 24, 28, 93, 95 and 105. A run of the mutant check alone on
26 December 2026 gave the same counts and survivors, with one mutant and one
control mutant proved equivalent. The check's proofs for mutant 26 ended at
their time limit without a result. No test is added for it, because no
sequence at the ports shows it:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 26
     - lane 1's term_valid in the matrix stage is never reset, and still loads
       factor_valid at every clock edge
     - survives. The register differs from the design's only from the fall of
       lane 1's reset to the lane's first clock edge in that reset, where it
       loads the reset factor_valid. The interface specification (Lane mode,
       Resets) resets the lanes only with the chip reset, not with a
       receive-path reset or a BIST run, and the core units leave the chip
       reset together, three core cycles after rst_n rises. Those cycles lie
       inside lane 1's reset whether or not clk_core runs while rst_n is low,
       so the lane always leaves reset as the design does. Only in test mode
       does rst_n reach the lane directly, and a reset without a test_clk edge
       then lets lane 1 give one pixel with no flags. The specification fixes
       nothing there but the scan chains, which the RTL does not have, and the
       line buffer forms a pair only around a lane-0 pixel. Runs of the chip
       testbench with extra stimulus that is not kept put rst_n low at 64
       points with two lanes, once on 320-pixel lines at the 1080p character
       rate and once on 640-pixel lines at the 1440p60 rate: 8 positions in
       2-character steps from character 40 of a line, each at 8 phases of the
       core clock. The points took four kinds of reset in turn: 1 us with
       clk_core running, clk_core stopped from the fall of rst_n until 3.3
       cycles after its rise, clk_core stopped from one cycle before the fall
       until 0.5 ns after the rise, and a switch to test mode with test_clk
       stopped, a 1 us reset, four capture cycles and a switch back without
       another reset, which the specification does not cover. Lane 1's term
       stage held a pixel at 39 and 46 of the falls. With the mutant it stayed
       high until the lane's first clock edge in reset, and lane 1 gave a pixel
       after the release only after the test-mode resets (6 and 10 times). The
       24,644 and 48,709 link words were the same with and without the mutant,
       and both runs passed on the design and on the mutant.

Testbench of ECO 3
------------------

ECO 3 (release 1.3) adds three groups by a patch (eco/eco3_tb.patch) on ECO 1's
testbench, written from the interface specification, not from the RTL. The
HDMI source model sends layout 1 audio for three to eight channels, channel c in
slot c, with the right slot of the last subpacket zero for an odd count, and an
audio InfoFrame whose count and speaker allocation match. The model's checks of
whole frames (header count, sample count a multiple of the channels, zero fill
and sample order against the source) then hold each count.

.. list-table::
   :header-rows: 1

   * - run
     - groups added by ECO 3
   * - audio
     - layout 1 with three, seven, six and four channels at 192 kHz (N 128 at
       the 1080p character clock), then five channels at the 1440p character
       clock with N 2048 and CTS 20125 and an audio sample packet in every
       horizontal blanking; each waits for the mute of the change and the
       unmute, reads STATUS's audio fields and takes two packets
   * - bist
     - rst_n held low for 1 us 12 us into a BIST run; STATUS, BIST_RESULT and
       BIST_MACRO0 to 16 at their reset values, then a run that must pass with
       every macro's signature; the wrapper assertion bist_enable_quiet and the
       SRAM model's pin checks judge the enable order
   * - video_1080
     - two lanes, frames of seven lines of 231, 670, 881, 1379, 1304, 182 and
       900 pixels with 1080p blanking, and a write of CONTROL.single_lane whose
       last SCLK edge comes 160 ns after line 3's first pixel reaches rx_char;
       every line of that frame and the next whole with its own number,
       STATUS.single_lane in both frames, LAST_LINE and LINES_SENT

On the release 1.1 RTL the audio run fails (samples 0x30000000, 0x50000000 and
0x70000000 of the unused slot, packets that start inside a frame) and the bist
run fails on bist_enable_quiet at every macro. On the release 1.0 RTL the
video_1080 group loses line 3 uncounted and numbers lines 4 to 6 one low. All
twelve runs pass on the RTL of ECO 3 in the simulator and in Verilator. The
watchdogs of audio and bist were lengthened. Not covered: what a layout 1 packet
gives before the first audio InfoFrame, the channel count kept through a
receive-path reset, the zero fill of a five-channel packet (those packets hold
20 samples), a chip reset during BIST entry or exit, and a reset with clk_core
stopped, in which A_BIST_EN would stay high (the interface specification asks
for clk_core to run while rst_n is low). In the simulator the bist run prints
BENCH PASS on release 1.1 and fails by its exit status alone, since the
testbench's verdict does not count the assertion and model errors. The twelve
runs took 64 s together in the sign-off's bench check of 27 December 2026, over
the 40 s that the sign-off asks for the sake of its gate-level and mutant runs;
on the same loaded machine the added groups cost about 4 s.

Scan and reset simulations
--------------------------

The scan chains and the reset are checked by gate-level simulation of the
netlists that the flow produces, in the four-state simulator. The cells run on
the kit's models without their timing, the SRAMs on the kit's functional models
and the PHYs on the project's models, fed by the bench's PHY package. The
routed netlist is written afresh from the final routed database (7_route.odb)
on every run (``scripts/write_sim_netlist.tcl``, into build/hsb_chip/sim), and
the expected chains come from the chain map traced in that database (see Chain
map below). The make rules are in ``tools/scan.mk``. They never start a flow
stage, so a missing database, netlist or chain map fails the checks that need
it.

.. list-table::
   :header-rows: 1

   * - target
     - simulation
     - netlist
     - testbench
   * - ``make scan-sim``
     - scan shift
     - routed
     - ``tests/scan/scan_shift_tb.sv``
   * - ``make scan-sim``
     - load, capture and unload
     - routed
     - ``tests/scan/scan_capture_tb.sv``
   * - ``make reset-sim``
     - reset from X
     - synthesized and routed
     - ``tests/reset/reset_x_tb.sv``
   * - ``make sim-cases``
     - the three simulations above on bad netlists, which must fail
     - routed, altered (the reset case placed, altered)
     - as above

Each target prints one line per simulation with the testbench's line per chain
or output below it, then a count of passed and failed simulations, and exits
non-zero on any failure. A simulation passes only if it exits normally within
600 s and reports a pass for every chain or output.

Chain map
~~~~~~~~~

``make chain-map`` writes build/hsb_chip/chain_map.csv from the final routed
database with ``scripts/write_chain_map``, and both scan targets write it
first. The chains are traced in the netlist of the database, not taken from
the stitching step's own list. Each chain is followed from its scan_in port
through the input pad, then from each flip-flop's Q or lockup latch's Q through
buffers, delay cells and inverters to the next scan input (SCD of a scan
flip-flop, D of a latch), and ends at a scan-out gate and the scan_out pad
behind it. The clock pin of every element (CLK, or GATE_N of a latch) is traced
back through the clock tree to its subtree mux in u_core.u_clock_reset, and
from the mux's test input to the shift-group gate. These give the subtree, the
group and, from the inversions on the way, the clocking edge.

The map is refused, and the file removed, when any of these holds:

* a link reaches no scan input, or more than one,
* a link inverts the shifted bit,
* a chain reaches another chain's scan-out gate or an element that another
  chain already holds,
* a clock pin does not lead back to a subtree mux and a shift-group gate,
* a scan flip-flop is on no chain,
* the chains differ from the stitched order (build/hsb_chip/chains.txt) in
  any element, group, subtree or edge.

The ECO rounds after routing may resize cells, so the cell is not compared.
The map has one row per flip-flop or latch, in shift order from scan_in, and a
first line that names the columns.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - chain
     - 0 to 7
   * - scan_in_pad, scan_in_port
     - input pad instance and chip port (u_pad_scan_in_0, scan_in[0])
   * - scan_out_pad, scan_out_port
     - output pad instance and chip port
   * - group_order
     - the shift groups in the order the chain runs through them (3 2 1 0)
   * - length
     - flip-flops in the chain, which is its length in shift cycles
   * - position
     - 1 to length for a flip-flop; for a lockup latch, the position of the
       flip-flop in front of it
   * - kind
     - flop or lockup
   * - instance, cell
     - instance name as in the database, and its cell after the ECO rounds
   * - group, subtree
     - shift group 0 to 3 and clock subtree 0 to 17, as traced
   * - edge
     - rise or fall: the clock edge at which a flip-flop takes its bit, or at
       which a latch opens

The scan testbenches refuse a map whose first line names other columns, whose
flip-flop positions skip or repeat, whose length disagrees with its rows, or
whose chain c runs between other ports than scan_in[c] and scan_out[c].

Test-mode conditions
~~~~~~~~~~~~~~~~~~~~

Both scan simulations hold the pins as a tester does, with no functional clock.
The RX PHY model is never locked, so rx_locked is low. Both testbenches check
rx_locked at the RX PHY model and spi_cs_n at its pad's core side in every
test_clk period and at every change, and fail unless rx_locked was low and
spi_cs_n high throughout.

.. list-table::
   :header-rows: 1

   * - pin
     - value
   * - test_mode
     - 1
   * - rst_n
     - low for the first 4 test_clk periods, then high
   * - scan_en
     - 1 for shift, 0 for one test_clk period in capture
   * - test_clk
     - 20 ns period, rising 5 ns into each period
   * - spi_cs_n
     - 1
   * - clk_core, spi_sclk
     - 0

scan_in and scan_en change, and scan_out is sampled, 5 ns before a rising edge
of test_clk. A shift cycle is four test_clk periods, in which groups 0, 1, 2
and 3 pulse in turn. scan_out is sampled before group 0's pulse, so the bit
that enters a chain of n flip-flops in shift cycle k leaves it at the start of
shift cycle k + n.

Both testbenches also watch the output of every subtree's root clock mux while
scan_en is high. Counting the rising edges of test_clk from 0 at each rise of
scan_en, every subtree must pulse only on edges 4n + g, where g is its shift
group in hsb_pkg (TREE_GROUP), and exactly once a shift cycle.

Scan shift
~~~~~~~~~~

Every chain is fed a 32-bit marker (0xE4C17A93, first bit the MSB) followed by
a random stream (seed 1), for the longest chain's length plus 96 shift cycles
(1,777 shift cycles, 7,108 test_clk periods). A chain passes when the marker
comes out after exactly the number of flip-flops that the chain map lists for
it, and every later bit matches the stream.

Load, capture and unload
~~~~~~~~~~~~~~~~~~~~~~~~

A random pattern is loaded for the longest chain's length, which ends after
group 3's pulse. scan_en then falls for one test_clk pulse, in which all four
groups capture, and rises again for the unload. The unload runs for the longest
chain's length plus 64 shift cycles and shifts in a second random stream of 64
bits, then zeros.

The testbench reads the Q pin of every scan flip-flop by its instance name
through hierarchical references. These are generated from the chain map into
build/hsb_chip/sim/chain_probes.svh by ``tests/scan/chain_probes.py``. The
state is read twice, after the load and after the capture pulse. A chain passes
when:

* after the load, every flip-flop holds the bit that the chain map's position
  puts there,
* the unloaded stream gives the captured state from the last position to the
  first, followed by the first 64 bits of the second stream, with no bit lost
  or repeated,
* at least one of its flip-flops changed in the capture pulse.

A stagger counter that does not hold at group 0 during capture fails the second
condition at the end of group 1, because the unload then starts with group 1.

Reset from X
~~~~~~~~~~~~

The chip runs in functional mode (test_mode and scan_en low, spi_cs_n high)
from an all-X start. clk_core runs at 6.5104 ns and the RX PHY model's
char_clk at 8.2816 ns. rst_n is low for the first 1 us, and the run goes on for
1,000 clk_core cycles after its release. The outputs below are sampled at
every clk_core edge and on every change:

* spi_miso and scan_out[7:0] at the pads,
* tx_valid and tx_enable at the serializer PHY model, rx_enable at the RX PHY
  model,
* tx_data at the serializer PHY model while tx_valid is not 0.

Each must be 0 or 1 from 4 clk_core cycles after the release to the end of the
run. The limit covers the two-stage release synchronizer. The run must also
see edges of tx_clk at the serializer and of rx_clk at the RX PHY after the
release, which shows that both clock domains ran.

Results
~~~~~~~

Run by ``make signoff`` on 25 December 2026 after the whole sign-off, on the
routed layout of commit "SRAM output registers beside their pins, slit pad
joints, shift hold round, Metal2 fill" (7_route.def, its chain map and logs).

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - routed
   * - clk_core latency, skew (ns)
     - 3.5, 0.6
     - 2.951, 0.381
   * - clk_char latency, skew (ns)
     - 3.5, 0.6
     - 1.567, 0.159
   * - clk_spi latency, skew (ns)
     - 3.5, 0.6
     - 2.010, 0.069
   * - clk_shift0 latency, skew (ns)
     - 3.5, 0.6
     - 3.052, 0.399
   * - clk_shift1 latency, skew (ns)
     - 3.5, 0.6
     - 2.838, 0.169
   * - clk_shift2 latency, skew (ns)
     - 3.5, 0.6
     - 2.813, 0.337
   * - clk_shift3 latency, skew (ns)
     - 3.5, 0.6
     - 2.882, 0.289
   * - largest shift group
     - 26%
     - group 2, 25.52% of 13,443
   * - chain lengths
     - 2%
     - 1,680 to 1,681 (0.06%)
   * - hold buffers
     - 2%
     - 0.877% (1,613 cells)
   * - clock-path slew
     - none set
     - no limit in any mode
   * - TM2.bR violations
     - 0
     - 0
   * - IR drop VDD at 1.25 x shift power
     - 2%
     - 0.11%
   * - IR drop VSS at 1.25 x shift power
     - 2%
     - 0.15%

Every item passes. Before the activity cap the routed layout read 5.1% on VDD
and 4.1% on VSS, all of it at the packetizer's CRC trees (see above).

The chain map and the simulations were run by hand on 25 December 2026 on the
routed layout in build/hsb_chip (7_route.odb of 18:26 UTC), one target at a
time.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``make chain-map``
     - 8 chains of 1,680 to 1,681 flip-flops (13,443) with 87 lockup latches,
       each through groups 3, 2, 1 and 0, the same as the stitched order
     - 1 s
   * - ``make scan-sim``
     - 2 passed, 0 failed, every chain returned after its length in the map
     - 25 s
   * - ``make reset-sim``
     - 2 passed, 0 failed
     - 2 s
   * - ``make sim-cases``
     - 3 passed, 0 failed
     - 22 s
   * - ``make chain-map-cases``
     - 7 passed, 0 failed
     - 7 s

Bad inputs
~~~~~~~~~~

Each case under tests/cases builds a netlist with one fault, the two scan cases
from the routed database and the reset case from the placed one, and
``make sim-cases`` passes only if its simulation fails with the expected
report.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - report
   * - scan_broken_link
     - one flip-flop of chain 3 bypassed
     - chain 3 returned after 1,679 shift cycles against 1,680 in the map
   * - scan_stagger_runs_on
     - the stagger counter counts while scan_en is low
     - every chain's unload differs from its captured state from group 1 on,
       and each group pulses one edge early (group 1 on edge 4n)
   * - reset_tx_enable_unreset
     - CONTROL.tx_enable's register has no reset
     - tx_enable unknown to the end of the run

``make chain-map-cases`` writes a copy of the routed database, or of the
stitched order, with one fault each, and passes only if the chain map is
refused with the expected line. The copy is removed after its run.

.. list-table::
   :header-rows: 1

   * - case
     - fault
   * - scan_map_open_link
     - the scan input of position 701 of chain 3 is open
   * - scan_map_shared_link
     - a flip-flop of chain 5 shifts from a link of chain 2
   * - scan_map_two_chains
     - a flip-flop of chain 5 drives a link of chain 2 beside its own driver
   * - scan_map_inverted_link
     - an inverter in front of position 500 of chain 4
   * - scan_map_clock_bypass
     - a flip-flop of chain 6 clocked straight from the test_clk pad
   * - scan_map_stray_flop
     - a scan flip-flop connected to nothing
   * - scan_map_stitch_order
     - positions 40 and 41 of chain 1 swapped in the stitched order

Limits
~~~~~~

* The simulations have no timing. Hold on the shift paths, the lockup latches'
  timing and clock skew are left to static timing at sign-off. The simulator
  was seen to keep the old value of a flip-flop whose successor had 40 cells in
  its clock path, so zero-delay clock paths lose no shifted bits in it. That
  probe is not kept as a check.
* Only the synthesized and the routed netlists are simulated. The reset case
  is still made from the placed database.
* The testbenches' refusals of a bad chain map and their rx_locked and
  spi_cs_n checks were each seen to fail once, in runs by hand on altered
  copies of the map and of the shift testbench. No case keeps them.
* The chain map follows links only through buffers, delay cells and inverters,
  and clocks also through clock gates. Any other cell on a link or clock path
  makes it refuse the map rather than guess.
* Capture is checked against the netlist's own state, so these runs check the
  chains and the shift clocks, not the captured logic values. No test patterns
  are generated and no fault coverage is measured.
* One seed is run. The stagger counter and the reset synchronizers are outside
  the chains and are not loaded.
* The reset run has no SPI frame, no HDMI input and no PHY lock. In functional
  mode scan_out is held at 0 by its test_mode gate.
* The landing checks run ``make scan-sim reset-sim sim-cases``, which writes
  the chain map, but not ``make chain-map-cases``.

Equivalence
-----------

The last netlist of the flow is proved equal to the RTL by a formal
equivalence check. The netlist is written from the stage's database by
``scripts/write_equiv_netlist.tcl`` into build/hsb_chip/equiv, and the
reference is the RTL in design.json's order, read as written with nothing
optimised. The placed database is checked now. ``EQUIV_STAGE`` names the
stage, so the same target checks the routed database once the flow writes
it. The make rules and the job are in ``tools/equiv.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - passes when
   * - ``make equiv``
     - written from build/hsb_chip/5_place.odb (``EQUIV_STAGE``)
     - the proof closes
   * - ``make equiv-synth``
     - build/hsb_chip/1_synth.v
     - the proof closes
   * - ``make equiv-cases``
     - the placed netlist with one gate swapped
     - a difference is found and the swapped gate is named as its suspect

Only a closed proof passes. A difference, a run that ends without an answer
(also one that runs out of its time budget), and a netlist or job that the
checker refuses all fail the target.

What is proved
~~~~~~~~~~~~~~

From every power-up state of the netlist, the chip behaves as the RTL does
from some power-up state of its own, for every input sequence. No reset is
assumed, and registers are matched by their behaviour, not one to one by name.
The behaviour is compared at the three functional outputs (spi_miso, link_p and
link_n) and at every pin of the 36 macros, which the check takes as black
boxes: the 17 SRAMs, the two PHYs and the 17 signal pads left once the scan
outputs are removed. The supply pads have no signal pins. Where the reference
holds an unknown value, the netlist must agree whatever that value is.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - clocks
     - clk_core, spi_sclk and test_clk
   * - scan_en
     - held at 0
   * - test_mode
     - free, so functional mode and scan capture are both covered
   * - scan_out[7:0]
     - removed, with their pads, from the reference and the netlist copy
   * - guard against new pulses on clocks, resets and crossings
     - off, as the chip has several clocks
   * - time budget
     - 900 s at 8 threads

The character clock comes out of the RX PHY, a black box, and can not be
listed, since only chip inputs can. The registers that it clocks are compared
all the same. With the guard on, the check refuses the placed netlist, because
the lockup latches' enables come through the subtree clock muxes and can pulse
when test_mode alone changes.

Every pad is a black box, so a constant on the scan_en port would stop at its
pad. The copy of the netlist that is checked therefore takes the scan enable
pin of each of the 11,326 scan flip-flops straight from the scan_en port, while
the pad still feeds the stagger counter and the shift-group enables, as in the
RTL. Those are then proved for both values of scan_en. The copy also lacks the
scan outputs and their pads. The netlist written for the stage
(build/hsb_chip/equiv/5_place.v) is left as the flow made it.

Synthesis keeps every register of the RTL under its own name, but the check
does not rely on this. A register-by-register comparison of the placed netlist
ended without an answer after 6 minutes, because the 94 lockup latches and the
registers that synthesis dropped as unread or constant have no partner.

Results
~~~~~~~

Run on the placed layout whose chain map holds 11,326 scan flip-flops and 94
lockup latches. The times are wall-clock for the check alone, at 8 threads and
about 1 GB, and vary by a few seconds from run to run. Writing the reference
and the netlist adds under 2 s. The full chip is proved in one run, so no split
by unit is needed.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - synthesized
     - equal
     - 16 s
   * - placed
     - equal
     - 13 s
   * - placed, with one gate swapped (``equiv_swapped_gate``)
     - different, at u_core.u_regs._3890_ (NOR2 swapped for NAND2), which the
       diagnosis names
     - 16 s
   * - after the clock tree, and routed, once by hand
     - equal. Of the routed netlist, 62,030 cells that drive nothing
       compared (mostly fillers) and 21 antenna diodes are set aside
     - 13 s and 14 s

The last line was run on the databases of the clock tree and routing stages
while those stages were still being written. No target repeats it.

Limits
~~~~~~

* The scan paths in shift mode are not checked: the scan data pins, the lockup
  latches, scan_out and the buffer tree from the scan_en pad to the scan enable
  pins. The scan simulations above cover them.
* Clock-domain crossings and glitches or pulses on clocks and resets are not
  checked, because the guard is off. They rest on the synchronizers and
  handshakes of the RTL and on static timing.
* Nothing of timing is checked, and the macros are checked only at their pins.
* The landing checks do not run these targets yet.

Own budget checks
-----------------

Sign-off measures most of the budgets in the Stanstead-HSB specification
(section Budgets). The items that it leaves to the project are measured by the
scripts below, on the layout of one stage. ``make budgets`` runs them all on
the stage that ``BUDGET_STAGE`` names (6_cts by default, 7_route for the routed
layout). It first copies the layout, the chain map and the stage logs to
build/hsb_chip/budgets/STAGE/inputs and reads only the copies, and it keeps
each script's whole output beside them. Every script prints one PASS or FAIL
line per item, with the figure and the limit, and exits non-zero on a failure.
A missing file, a report that cannot be read or a tool error ends as a FAIL
line, and the make target also fails a script that prints no verdict. The
target never starts a flow stage.

The flow's databases are written by the router in its own format, which
OpenROAD cannot read, so the scripts read the stage's DEF with the technology
and cell LEF files. Before routing, the OpenROAD scripts estimate wire
parasitics from the placement with the flow's wire settings, and on the routed
layout they extract them with the platform's extraction rules.

.. list-table::
   :header-rows: 1

   * - script
     - item and limit
     - how it is measured
   * - ``scripts/budget_clock_tree.tcl``
     - insertion delay at most 3.5 ns and skew at most 0.6 ns for clk_core,
       clk_char and clk_spi (functional mode) and for clk_shift0 to
       clk_shift3 (shift mode)
     - OpenSTA at the slow corner (slow_1p08V_125C) with the mode's
       constraints, which set the 5% derates, and propagated clocks. Every
       register clock pin and the A_CLK and A_BIST_CLK pins of the 17 SRAMs
       are sinks. The latency of a sink is the late arrival of the clock edge
       that it acts on, less that edge's time in the clock's waveform, so it
       counts from the clock pad (for clk_char from the RX PHY's char_clk pin,
       for a shift group from the test_clk pad through its gate). The skew is
       the spread of one source edge's late arrivals over all sinks, for the
       worse of the two edges. The latest and earliest pins are named, and the
       earliest early arrival is given as the minimum latency.
   * - ``scripts/budget_scan_groups``
     - no shift group over 26% of the scan flip-flops, chain lengths within 2%
     - Runs ``scripts/check_floorplan`` on the layout and the chain map and
       passes on its chains and groups lines. It then traces every subtree
       mux's test input back to its group gate and the mux's output forward
       to the flip-flops in the layout, measures the group shares there, and
       checks that every flip-flop of the chain map is in the group that the
       layout clocks it with.
   * - ``scripts/budget_hold_buffers``
     - hold buffers under 2% of the standard-cell area
     - Cells named hold<N>, the names that hold repair gives its buffers,
       over all standard cells except fill and decap cells (IHP has no tap
       cells), with areas from the LEF. The count is held against the
       insertions that the stage logs report.
   * - ``scripts/budget_clock_slew.tcl``
     - clock-path slew, where the constraints set one
     - Reads each mode's constraints and the project files they source for
       set_max_transition -clock_path. None is set, so each mode passes with a
       line saying so. Where one is set, the slew of every clock-network pin
       is measured at the slow, typical and fast corners, one OpenROAD session
       each, against the smallest limit of the clocks that reach it.
   * - ``scripts/budget_tm2_spacing.py``
     - rule TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from a
       neighbour that runs beside it for more than 50 um
     - KLayout reads the DEF's special nets with their vias, or layer 134/0
       of a GDS that ``BUDGET_TM2_LAYOUT`` names, and applies the kit's own
       construction: the lines that survive shrinking by 2.5 um and growing
       back are wide, and every pair of edges closer than 5 um between
       TopMetal2 and a wide line, with a projection over 50 um, is a
       violation, listed with its coordinates.
   * - ``scripts/budget_shift_ir.tcl``
     - static IR drop at most 2% of 1.2 V on each rail at 1.25 x shift power
     - OpenSTA estimates the power at the typical corner (1.2 V, 25 C) with
       the shift constraints. The group clocks toggle as their definitions
       give, a quarter of test_clk. Every register of a group and the scan
       inputs change with probability 0.5 per shift, and the logic behind them
       takes the activity that the tool propagates, capped at one transition
       per period of each group (and of the scan inputs) in its fan-in. Other
       inputs are quiet.
       OpenROAD's PDN analysis then solves VDD and VSS. Its sources are the
       net's block pins, which the flow draws on the bond edge of every
       supply pad, and the script checks that each sg13g2_IOPadVdd and
       sg13g2_IOPadVss pad carries one. The worst voltage among the cell
       supply pins is scaled by 1.25.

Three settings need a note. OpenSTA's report_clock_latency counts a
generated clock's source latency twice. For clk_shift0's rising edge on the
clock-tree layout it gives 3.10 ns, which adds the 0.92 ns from the test_clk
pad to the group gate to arrivals of at most 2.19 ns that already hold it, as
a path report shows. The clock script therefore reads the arrivals of the
clock paths itself. OpenSTA's ``set_power_activity -activity`` counts against
the fastest clock (clk_test) whatever ``-clock`` names, so the shift activity
is given as a density per nanosecond (0.5 per 80 ns). The PDN analysis is a
linear solve fed by the cell currents at nominal supply, so the drop at 1.25
times the power is the drop at the estimate times 1.25, and the script scales
the result in place of the power. The tool's density propagation adds the
densities of an XOR gate's inputs, so the CRC and BCH trees of the packetizer
reached about 30 transitions per ns, which no shift can cause. With zero delay
a net changes at most once for each group clock edge that launches a register
in its fan-in, and the cap keeps each net to that. Glitches are not counted,
as in the sign-off's power figure.

Results
~~~~~~~

Run by ``make budgets`` on 25 December 2026 at 2 threads, with BUILD_DIR set
to a copy of build/hsb_chip taken between two flow runs: the clock-tree layout
(6_cts.def, written at 11:37 UTC), the routed layout of the same flow run
(7_route.def, 11:39 UTC), its chain map and its logs. The two stages took
about 3 and 6 minutes.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - clock tree
     - routed
   * - clk_core latency, skew (ns)
     - 3.5, 0.6
     - 2.963, 0.264
     - 2.540, 0.310
   * - clk_char latency, skew (ns)
     - 3.5, 0.6
     - 1.464, 0.130
     - 1.235, 0.106
   * - clk_spi latency, skew (ns)
     - 3.5, 0.6
     - 2.080, 0.077
     - 1.774, 0.037
   * - clk_shift0 latency, skew (ns)
     - 3.5, 0.6
     - 3.004, 0.168
     - 2.568, 0.186
   * - clk_shift1 latency, skew (ns)
     - 3.5, 0.6
     - 3.171, 0.207
     - 2.680, 0.210
   * - clk_shift2 latency, skew (ns)
     - 3.5, 0.6
     - 3.145, 0.264
     - 2.698, 0.312
   * - clk_shift3 latency, skew (ns)
     - 3.5, 0.6
     - 3.144, 0.263
     - 2.727, 0.227
   * - largest shift group
     - 26%
     - group 3, 25.81% of 11,326
     - group 3, 25.81% of 11,326
   * - chain lengths
     - 2%
     - 1,415 to 1,416 (0.07%)
     - 1,415 to 1,416 (0.07%)
   * - hold buffers
     - 2%
     - 0.172% (266 cells)
     - 0.658% (840 cells)
   * - clock-path slew
     - none set
     - no limit in any mode
     - no limit in any mode
   * - TM2.bR violations
     - 0
     - 0
     - 0
   * - shift power, typical corner
     -
     - 137.0 mW
     - 135.0 mW
   * - IR drop VDD at 1.25 x shift power
     - 2%
     - 5.69% (FAIL)
     - 7.09% (FAIL)
   * - IR drop VSS at 1.25 x shift power
     - 2%
     - 4.59% (FAIL)
     - 4.59% (FAIL)

Every item passes except the shift IR drop, which fails on both rails at both
stages. The worst drops lie in the south-east corner of the core, around
(2,015 to 2,085, 340 to 365) um, among the packetizer's cells. Of the 137 mW
on the clock-tree layout, 100 mW are combinational, the activity that the tool
propagates from the scan flip-flops into the functional logic. Why the routed
layout's VDD drop is higher than the clock-tree layout's at nearly the same
power, with the same supply grid, has not been looked into. The clock
latencies of the routed layout, from extracted parasitics, are about 0.4 ns
lower than the estimates on the clock-tree layout.

Bad inputs
~~~~~~~~~~

``make budget-cases`` makes each bad input under build/hsb_chip/cases/budgets
from the clock-tree layout or the constraints, runs its check and passes only
if the check exits non-zero with the failing line below. The six took 3 min
44 s.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - failing line
   * - budget_slow_clock_subtree
     - root buffer of subtree 7 made a delay cell
     - skew clk_core, 1.395 ns
   * - budget_subtree_in_wrong_group
     - subtree 6's mux fed by group 3's gate
     - groups (layout), group 3 at 36.44%
   * - budget_extra_hold_buffers
     - 4,000 delay cells named hold<N>
     - hold buffers, 4.524%
   * - budget_clock_path_limit
     - a 50 ps clock-path slew limit in the functional constraints
     - clock slew func slow, 3,106 of 17,397 pins over
   * - budget_tm2_wide_line_close
     - an 8 um TopMetal2 line 3 um beside a strap for 200 um
     - tm2 spacing, one place, 3.000 um apart
   * - budget_ir_pad_without_pin
     - VDD block pin of the south VDD pad removed
     - ir sources VDD, u_pad_vdd_south bare

Limits
~~~~~~

* Clock latency and skew are measured at the slow corner only, from late
  arrivals. On the clocks that enter through an input pad, the falling edge
  reaches the registers 0.8 to 0.9 ns later than the rising edge (clk_core
  2.92 against 2.09 ns on the clock-tree layout). clk_char, which starts at
  the RX PHY, shows no such difference. The latest active edges are
  therefore those of the SRAM wrappers' falling-edge registers and the
  lockup latches' opening edge. The difference between the edges is not
  counted as skew.
* The lockup latches and the SRAM clock pins count as sinks like the
  flip-flops. A clock gate in the tree would count as a sink too. The
  layout has none but the four shift-group gates, which the shift clocks
  start from.
* The layout's groups are traced through buffers, inverters, delay cells and
  clock gates only. Chain order and links are left to check_floorplan and the
  scan simulations.
* A hold buffer that repair renamed, or a cell sized for hold, is not counted.
  The comparison with the logs catches a change of names, as long as the
  logs belong to the same run as the layout. The routed layout holds 840
  cells named hold<N> against 834 insertions in the logs, and the six more
  have not been traced.
* The clock-slew check reads the constraints as text. A limit set through a
  variable that it cannot read fails it, but a limit set inside a procedure
  or an included file outside the project is not seen. The measuring part has
  run only on the bad input.
* The TopMetal2 check sees the special nets and their vias, not the pads',
  PHYs' or SRAMs' own metal. Its GDS input has run only on a GDS written from
  the shapes of the TopMetal2 case, which it failed in the same place. A line
  exactly 5 um wide is not wide by the kit's construction, which is why the
  5 um straps pass.
* A run while the flow rewrites build/hsb_chip can mix two flow runs, as
  happened twice during this work before the target copied its inputs: a
  clock-tree layout read against the chain map of another placement failed
  check_floorplan's chain check. The copy shortens that window to the time of
  the copy but does not close it. The results above were taken from a copy
  made between two flow runs.
* The shift power counts no glitches and takes the logic's activity from
  probability, not from a simulation. The pads' own metal, the bond wires
  and the package are not in the IR analysis, only the on-chip grid from the
  pads' block pins inward, and the drop is read at the cell supply pins.
  Dynamic drop is not measured.

Timing exceptions inside one clock
----------------------------------

In capture and shift mode the PHYs' rx_clk and tx_clk are test clocks, so the
hold false paths through rx_locked and link_up (constraints of those modes)
lie inside clk_test. They rest on the test conditions of the interface
specification: on a tester the RX PHY is not locked and the serializer link is
idle, so both pins are static through a test. The scan simulations hold them so;
no proof or assertion covers a pin that changes during a test, and the sign-off
reports these exceptions as in need of one.
