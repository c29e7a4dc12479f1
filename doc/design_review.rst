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
