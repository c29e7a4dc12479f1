Design review
=============

The plan was reviewed against the requirements before design work. The
reviewers worked concrete cases through it and reported faults that they could
show. A second reading of the plan added cases R-1 to R-4. Each row gives the
failing case, its severity, the fix (or the reason for none) and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With MISO launched one bit ahead, the first read bit is due at the edge
       that samples the last address bit, before the core can answer. A write
       is lost when spi_cs_n rises right after the last bit.
     - serious
     - A dummy byte between address and data, read data captured at a fixed
       SCLK edge under a max-delay bound, write request held in registers that
       spi_cs_n does not clear.
     - bench run spi (back-to-back reads, write then spi_cs_n high); unit test
       spi_regs_tb
   * - DR-2
     - The PHY pairs characters by its own phase, so pixel 0 can land in the
       second slot, which inverts the 4:2:2 chroma phase and spills word 1280
       into the next macro.
     - serious
     - Realignment at the video guard band and deskew at character
       granularity.
     - bench run errors (random lock phase, odd and even skew); unit test
       decoder_tb
   * - DR-3
     - Two lanes that each see only their own pixels cannot upsample 4:2:2,
       because lane 0 never sees Cr and lane 1 never sees Cb.
     - serious
     - Every lane takes whole pairs and produces its own phase; the odd pixel's
       chroma is filtered from pairs k - 1 to k + 2.
     - bench runs video_1080 and formats with chroma ramps; unit test
       pixel_lane_tb
   * - DR-4
     - A line packet takes about 1,283 cycles, not 965, because consecutive
       words share one single-port macro.
     - minor
     - Figure corrected to 74% of the line period; scheduling sized on it.
     - workload throughput figure
   * - DR-5
     - A throughput window of one line fails a correct design, because a packet
       start moves by about 8 cycles.
     - minor
     - The window is at least 8 line periods.
     - workload run
   * - DR-6
     - On a tester rx_locked is low and spi_cs_n high, so functional resets hold
       domains in reset during shift, and a 0 shifted into a reset synchronizer
       resets its domain.
     - serious
     - In test mode every asynchronous reset comes from rst_n alone;
       synchronizers and the stagger counter stay out of the chains.
     - unit test clock_reset_tb; scan shift simulation (with the chains,
       after layout)
   * - DR-7
     - Clearing the write pointer of a Gray FIFO on a character-side reset
       changes several bits at once, so the core can read stale entries.
     - serious
     - A receive-path reset never clears a pointer. Writes stop, the core holds
       the FIFO empty and acknowledges, and the writer stays in reset until the
       handshake ends.
     - unit test async_fifo_tb with random synchronizer delay; bench run
       reset_sweep
   * - DR-8
     - Entering and leaving BIST breaks the A_BIST_EN rule and the packetizer
       would send the March backgrounds as video.
     - serious
     - BIST waits for the receive path in reset and an idle packetizer, enables
       low one cycle either side, wrapper assertion, slots emptied after BIST,
       enables forced low in test mode.
     - bench run bist (started in mid-traffic, traffic checked afterwards)
   * - DR-9
     - A long tx_ready stall lets the writer reach the slot being read, an
       over-long line writes into the next line's macro, one lane overflows the
       FIFO at 1440p, and a rate change overflows the audio buffer.
     - serious
     - Whole-line drops with counters, a too-fast report, audio flush and mute
       on a rate change.
     - bench run limits; bench run audio
   * - DR-10
     - A two-flop reset synchronizer on SCLK loses the first two bits of a frame.
     - serious
     - The SPI frame logic is cleared by spi_cs_n high and released by its
       falling edge; rst_n is synchronized only on the core side.
     - bench run spi and resets (access in the first frame after a reset)
   * - DR-11
     - Shift-group gates that obey the test override make all groups shift
       together.
     - minor
     - The gates' test pin is tied low.
     - unit test clock_reset_tb; scan shift simulation
   * - DR-12
     - A 0.5 ns early SRAM clock does not cover the 1.1 ns hold at the slow
       corner; delay cells on 1,840 pins would take most of the hold-buffer
       budget.
     - serious
     - Superseded by R-4: SRAM inputs from falling-edge registers.
     - hold at the SRAM pins in sign-off timing; hold-buffer script
   * - DR-13
     - A 275 um deep PHY covered the core ring's track.
     - serious
     - PHYs 250 um deep and 1,400 um long, so the ring passes inside them.
     - floorplan check; die-area goal
   * - DR-14
     - Wide halos make the real density in the bands 78%, not 66%.
     - serious
     - 10 um gaps and halos on non-pin sides, pin edges facing wide bands, band
       density reported beside utilization.
     - floorplan check; global-route overflow of the trial placement
   * - DR-15
     - With five strips and four bands the clock roots' place at the core
       center lay under a macro.
     - minor
     - One edge strip and two back-to-back pairs leave three bands with the
       center in the middle band.
     - insertion-delay and skew script
   * - DR-16
     - The 10 pF board load exceeds the output pads' max_capacitance.
     - minor
     - The pads' outside pins are listed as macro pins held to their tables.
     - sign-off electrical check
   * - R-1
     - A stagger counter that runs on during capture restarts shift at group 1,
       so one captured bit per chain is overwritten on unload.
     - serious
     - The counter holds at group 0 while scan_en is low; a load ends after
       group 3's pulse.
     - unit test clock_reset_tb; load, capture and unload simulation (with the
       chains, after layout)
   * - R-2
     - After BIST the audio buffer holds March patterns, which would be sent as
       valid audio.
     - serious
     - The audio buffer is flushed and muted at BIST start and unmuted only
       after BIST has ended and the buffer has refilled to half.
     - bench run bist (no audio packet carries BIST data)
   * - R-3
     - An asynchronous clear of the write pointer whose reset flag arrives a
       cycle after the pointer makes the core read a stale sample.
     - serious
     - The same fix as DR-7: the receive-path reset never clears a pointer.
     - unit test async_fifo_tb with random synchronizer delay
   * - R-4
     - A 1.2 ns SRAM clock lead is twice the 0.6 ns skew limit of the core
       clock.
     - serious
     - SRAM inputs are launched from falling-edge registers beside the macros,
       which gives about 3.2 ns of hold margin; SRAM clock pins stay within the
       skew limit and are counted in the skew check.
     - sign-off hold at the SRAM pins; skew script with SRAM clock pins
   * - R-5
     - Five strips of three line macros span the core to within 2 um of its
       edges, and the macros close Metal1 to Metal3 and most of Metal4, so no
       net crosses a strip but through its two 10 um gaps. The trial global
       route of the first full placement overflowed by 59,915 tracks.
     - serious
     - Rows of at most two line macros, centred, so that a channel of about
       300 um stays open at both ends of every row: an edge row at the north,
       three back-to-back pairs and an edge row at the south that holds the
       odd line macro beside the two audio macros, with four cell bands
       between them.
     - global-route overflow of the trial route at placement; floorplan check
       (channels, orientation, clock roots)

Review of the changes after the floorplan revision
--------------------------------------------------

After routing, register stages were added to the SRAM row crossings and to the
paths that missed setup, the core reset was given a release register beside
each unit, and the packetizer's CRC share was registered. These changes, and
the falling-edge SRAM input registers of R-4, were worked through case by case
against the interface specification and the specification. The RTL and the
unit testbenches were read, and the unit testbenches of mbist, spi_regs,
packetizer, line_buffer, pixel_lane and clock_reset were run (seed 1, all
pass). Timing figures are from a sign-off run restricted to the slack check on
the current routed layout, and throughput and latency are from the workload run
of the whole sign-off on the RTL of commit "Shift groups rebalanced after the
register stages", which contains all of these changes.

.. list-table::
   :header-rows: 1
   :widths: 5 14 31 8 24 18

   * - id
     - change
     - failing case
     - severity
     - fix
     - covered by
   * - R-6
     - configuration registered at the lanes; matrix load enables from
       registers
     - A setting that changes a few cycles after the first pair of a frame has
       entered a lane is applied to that frame, although a change must take
       effect at the first pixel of the next frame. Every stage takes its
       values from the configuration inputs when the frame's first pixel
       reaches it, so each setting has its own window. Measured after the
       first pair is accepted, the window is 0 to 4 cycles for the format, 0 to
       5 for a matrix coefficient, 0 to 2 for the input offsets and 0 to 6 for
       the output offsets. With the lane RTL as it was before the register
       stages the windows were 0 to 4, 0 to 4, 0 to 3 and 0 to 6 cycles, so the
       changes only moved them.
     - weakness
     - pixel_lane keeps a frame copy of every setting (frame_format,
       frame_chroma, frame_offset_y, frame_offset_c, frame_matrix and
       frame_offset_out). The copy is loaded from the boundary registers by
       frame_start, a register set when the first pair of a frame (bits 48 and
       49) is accepted, so it holds the values those registers took at the
       accepting edge. Loading it at that edge would miss a write that lands
       just before it, which pixel_lane_tb makes. The window, chroma and matrix
       stages load from the copy at their previous points, matrix_identity
       comes from the copied format, and back_format was removed. The pipeline
       length is unchanged, and the matrix register still loads from registers
       through one multiplexer.
     - unit test review_lane_settings_tb, which failed on the earlier RTL (21
       of 68 frames differ) and passes now with seeds 1, 2, 3, 7, 11 and 42
       (no frame differs). pixel_lane_tb (seeds 1 and 2) covers a write just
       before a frame's first pair. The bench's mid-frame settings run writes
       at line 8, far outside the window.
   * - R-7
     - core reset release stages
     - The case is a request that meets the release, for example a unit that
       leaves reset a cycle after its neighbour. Every stage samples core_rst_n
       on the core clock, so in the RTL all units leave reset on the same edge.
       In the layout the release is a timed recovery path, with a worst slack
       of 0.565 ns at the slow corner (u_reset_lane1 to lane 1's window). A
       unit released a cycle late would still see idle inputs. The receive-path
       request is high from reset, so the video and audio FIFOs hold no word
       until the core side has acknowledged, which takes at least three core
       and three character cycles. line_avail and samples_due are low, and
       bist_start is a register pulse that needs at least four core cycles
       after the register file's release. An SPI request raised during the
       reset keeps its level until the core side acknowledges, so a write
       taken then lands after the release.
     - no fault
     - none
     - bench runs resets and spi (an access in the first frame after reset);
       recovery in the restricted slack run. No test forces a one-cycle
       stagger between units, so that case rests on the reasoning above.
   * - R-8
     - SPI read mux stages in the register file
     - A read request leaves the SPI side at the address byte's last SCLK edge
       (edge 16). reg_read follows at most four core edges later, and
       reg_read_data is loaded three edges after reg_read. That gives at most
       7 core cycles (45.6 ns), plus at most 40 ns under the max-delay bound to
       read_shift, against the capture at edge 24, 320 ns after edge 16. The
       value is taken two cycles after reg_read, which lies between the
       address byte's last bit and the data as required. reg_read_data changes
       only when a read completes, so nothing toggles at the capture edge.
       Every address reads the same word as before the change, and an unused
       one reads 0.
     - no fault
     - none
     - unit test spi_regs_tb (read-data timing check, every register); bench
       run spi (back-to-back reads); the max-delay paths meet with 3.19 ns in
       the route stage's final timing report
   * - R-9
     - BIST compare stage
     - The read word's signature share is the parity of the word under fixed
       taps, which equals shifting the word into a zero register because the
       analyser is linear. The compare result, the address and the share are
       registered from the same read word, and the results take them together
       a cycle later. The fault-free signatures were computed independently
       from the March C- sequence and the analyser in the interface
       specification, with 3,840 reads a macro. The results are 0x51DF for the
       48-bit and 0x492B for the 32-bit macros, the values that mbist_tb read
       from all 17 macros of the RTL. The run took 7,703 cycles against about
       7,700.
     - no fault
     - none
     - unit test mbist_tb (signatures, flags and first addresses under
       faults); bench run bist (signatures against the model)
   * - R-10
     - CRC share stage in the packetizer
     - The CRC is linear, so the shifted old CRC XORed with the registered
       share equals the direct update. The trailer waits until both stages are
       empty, and the preset in the header state cannot meet a pending share.
       Each packet takes one more cycle, which is about three cycles in a line
       period of 1,730 cycles with one line packet of about 1,283 cycles and
       the audio packets. The workload run measured 227.29 Mpixel/s (limit
       227.0, the source itself delivers 227.29) and a latency 62.6 cycles
       below one line period (limit 21 cycles above it).
     - no fault
     - none
     - unit test packetizer_tb (fails when the trailer does not wait for the
       second stage); bench run workload
   * - R-11
     - bank write select in its own stage, per-strip read selects, BIST bus
       registered per bank
     - A write reaches its macro one cycle after a read issued with it. The
       hardest case is a line of one word read at once. Its write is decided
       in cycle c and reaches the macro at edge c + 4. The line enters the slot
       queue at c + 1 and is at the head at c + 2 at the earliest, so its read
       reaches the macro at edge c + 5 or later. A write into a slot that a
       read has just released is issued after the last read and therefore
       lands after it. On BIST entry the bank's busy output covers the request
       and write stages and the macro enables, and the last functional access
       reaches its macro at least three cycles before bist_en.
     - no fault
     - none
     - assertions writer_apart_from_reader, write_apart_from_read and
       bist_enable_quiet; unit test line_buffer_tb; bench runs limits and bist.
       No test aims at the one-word line read at once.
   * - R-12
     - falling-edge SRAM input registers
     - At the fast corner the worst hold slack at the macro pins is 3.168 ns
       (line macro 2, A_BIST_DIN[23]), over 1,942 timed macro pins, and
       2.828 ns into the falling-edge registers. The half cycle costs setup
       instead. The worst setup slack at the macro pins is 0.296 ns at the slow
       corner (A_MEN of line macro 2), and 0.451 ns into the falling-edge
       registers (bist_din).
     - no fault
     - none
     - restricted slack run, functional and BIST modes at three corners
   * - R-13
     - falling-edge SRAM input registers
     - A_BIST_EN has no timing arc in the kit's Liberty, so static timing does
       not check its path from bist_en_pin. It is safe only because no access
       is made in the cycle before or after bist_en changes.
     - weakness
     - No RTL change. The verification notes should name this pin as checked
       by the quiet-cycle rule alone.
     - wrapper assertion bist_enable_quiet in every simulation with the
       wrappers; bench run bist

The following cases were not analysed. A test_mode or scan_en change in
mid-traffic was left out, because both are static within a mode. The scan
consequence of the test-mode gate of men, bist_men and bist_en standing ahead of
its falling-edge register, which is in a scan chain, was not followed. An
audio_enable or single_lane change in mid-traffic was also left out, because
both are to stay static while traffic runs. The receive-path reset in mid-line
was analysed only by reasoning. Pairs of the aborted line that are still in the
lanes can reach the writer after rx_held falls, because the lanes are longer
than the shortest hold. The writer opens a line for them only at a first pair,
and a line cut there gives up its slot to the next frame's first line. This
case is covered by the bench run reset_sweep.

Review of ECO 1 (CONTROL.single_lane at a frame start)
------------------------------------------------------

Before the patch of ECO 1 was written, the change to the specification was
reviewed on its own: the requirements, the released specification documents
and the text of the change, without the RTL, the testbenches or the flow. The
reviewer worked mode writes across frame starts, receive-path and chip resets
alone and together at their minimum length, a BIST start and the first cycle
after each release through it, and reported the rows below. Each fix was made
in the specification (Stanstead-HSB interface, section Lane mode) and, where it
says so, in the patch. The tests named are runs of the patched chip testbench
(eco/eco1_tb.patch); nothing was re-reviewed after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO1-1
     - A write that lands a few cycles after a frame start leaves that frame in
       the old mode in the lanes, but a line buffer that reads its own copy of
       CONTROL.single_lane when the frame's first pixel reaches it, about ten
       cycles later, packs the whole frame in the new mode: lane 1's pixels
       are lost and every line is wrong.
     - serious
     - The lanes decide the mode at the frame start, in their frame copy, and
       the line buffer loses its single_lane input. It packs a lane-0 pixel as
       single-lane exactly when lane 1 gives no pixel beside it, since lane 1
       runs in step with lane 0 in two-lane mode and forms no pixel in
       single-lane mode.
     - video_1080, free-order writes 7 ns before and 896 ns after a frame's
       first character and a 1 ns sweep across the transition; formats,
       mid-line writes. No unit testbench lands a write in every cycle from
       four before to sixteen after a frame start.
   * - ECO1-2
     - The change left other sections unedited: Units and their connections
       still called single_lane static, and the replaced Known limitations item
       also held the statements on audio_enable and on test_mode and scan_en.
     - moderate
     - Units and their connections (Conventions, Data path) and the integration
       notes edited; the Known limitations item split, keeping both statements.
     - Reading only. The edited text was not reviewed again.
   * - ECO1-3
     - The window in which a write may land in either frame was given in core
       cycles around an event that no port shows.
     - moderate
     - The window is stated at the ports: 1 us on either side of the first
       character of the frame's first active line, measured from the write's
       last SCLK edge.
     - video_1080, writes at 1,030 ns on either side (must land as stated) and
       the 1 ns sweep (the transition lay between 94.5 and 126.5 ns after the
       character); limits, one point at 1440p60. The full sweep at 1440p60 was
       not run.
   * - ECO1-4
     - At 1080p60 the link words are the same in either mode, so a design that
       applied a write a frame late, or never, would pass every check at the
       ports.
     - moderate
     - STATUS.single_lane (bit 16, read-only) gives the mode of the frame in
       progress, from lane 0's frame copy.
     - Every lane-mode group of video_1080, formats, limits and bist reads it
       before and after the next frame start.
   * - ECO1-5
     - The change did not say when lane 1 stops and restarts; stopping it at
       the wrong moment would lose odd pixels.
     - moderate
     - Lane 1 has no clock gate or enable of its own. It runs in step with
       lane 0 in both modes and forms no pixel in single-lane mode, which the
       specification now says.
     - video_1080, two lanes to one at the end of a frame's last line and one
       lane to two just before a frame start.
   * - ECO1-6
     - The lanes are not reset by a receive-path reset, so pairs of a cut line
       can still be in a lane when the next frame's first pair switches the
       mode. The documents did not say what becomes of them.
     - moderate
     - Stated: they leave in the cut frame's mode, ahead of the next frame's
       first pair, and are dropped with their line.
     - formats, rx_reset and rx_locked low at each of the first eight pairs of
       a 4:2:2 line, with the mode written in the same write, during the hold
       or while rx_locked is low. Not run: lines of 1,920 pixels, rx_locked low
       for one character clock, a BIST start at given pair positions.
   * - ECO1-7
     - "The first line sent after a reset" is often a whole line of the cut
       frame, sent in the old mode.
     - minor
     - Worded as the first line that arrives after the release.
     - formats, the rx_reset groups (line 0 of the cut frame is still sent).
   * - ECO1-8
     - A 1440p60 frame in single-lane mode overflows the video FIFO, not the
       line buffer, and is counted in DROP_RATE, not DROP_OVERRUN.
     - minor
     - Worded so.
     - limits, 1440p60 with one lane from the next frame: DROP_RATE rises by
       the frame's line count, DROP_OVERRUN does not change, too_fast is set.
   * - ECO1-9
     - The item on no video contradicted the chip-reset item, and the line
       buffer's mode from chip reset to the first frame was not stated.
     - minor
     - The no-video item holds after a frame has started; from chip reset the
       lanes follow CONTROL.single_lane, and the packing has nothing to pack
       before the first pixel.
     - video_1080, single_lane written after the chip reset and before the
       first frame. No four-state simulation of it.

The reviewer could not decide two points from the documents: whether a timing
exception rested on the field being static (none does: no constraint names the
path), and whether rx_locked low for exactly one character clock is always
caught, which is older than the change and not altered by it.
