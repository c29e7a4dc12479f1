Stanstead-HSB specification
===========================

Stanstead-HSB is an HDMI-to-serializer bridge on IHP SG13G2. A rear-seat
passenger's device drives its HDMI port, and the chip carries the video and the
audio over the car's serializer link to one screen. The RX PHY on the west edge
delivers TMDS characters. The chip decodes them, converts the video to RGB, keeps
three lines in SRAM and sends every finished line, with the audio samples, as
CRC-protected packets over a 64-bit valid/ready port to the serializer PHY on the
east edge. A SPI slave gives access to configuration, status and memory BIST.

The design is one flat level, ``hsb_chip``, clocked at 153.6 MHz. What is seen at
the ports and registers is specified in the interface specification,
Stanstead-HSB interface. The unit contracts are given in Units and their
connections, the layout in Stanstead-HSB floorplan and the review findings with
their fixes in Design review.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - decoder
     - clk_char
     - capture registers, TMDS and TERC4 decode of two characters per lane per
       cycle, lane deskew at character granularity, realignment of pixel pairs
       at the video guard band, data island deinterleave, BCH correction,
       packet parser
   * - video_cdc
     - clk_char to clk_core
     - asynchronous FIFO of 16 pixel pairs with Gray pointers
   * - pixel_lane (two)
     - clk_core
     - component unpack, 4:2:2 chroma interpolation, 3x3 conversion to RGB with
       offsets and clamps, one pixel per cycle
   * - line_buffer
     - clk_core
     - pair packing, three line slots on 15 SRAMs, read pipeline with a
       two-level registered bank mux
   * - audio
     - clk_char to clk_core
     - sample FIFO, 512-sample buffer on two SRAMs, ACR tracker, sample-rate NCO
   * - packetizer
     - clk_core
     - packet scheduler, 48-to-64-bit packing, CRC-32 over 64 bits a cycle,
       output skid register
   * - spi_slave, regs
     - clk_spi, clk_core
     - SPI mode 0 slave and register file, joined by handshakes
   * - mbist
     - clk_core
     - March C- on the 17 macros through their BIST ports, comparators and
       signature registers
   * - clock_reset
     - all
     - root clock muxes, shift-group gates and stagger counter, reset
       synchronizers, receive-path reset

The sizing parameter ``LANES`` is 2. Two lanes take a pixel each per cycle (307.2
Mpixel/s) and carry 2560x1440 at 60 Hz. Register CONTROL.single_lane runs lane 0
alone, which serves up to 1920x1080 at 60 Hz (153.6 Mpixel/s), while lane 1 runs
in step and forms no pixel. The mode may change in traffic and takes effect at
the next frame start.

The line buffer offers the words of a line to the packetizer only after the
packetizer has started that line's packet, and offers none between a line's last
word and the next start. The packetizer's word_ready in that gap is therefore
free, and no port of the chip depends on it. The ACR crossing's source side is
reset only with its core side, so the word it holds never changes while its
request is raised, and a repeated delivery of that word is the same ACR packet
again.

Rates and latency
-----------------

.. list-table::
   :header-rows: 1

   * - format
     - pixel clock
     - character clock
     - pixels per core cycle in active video
   * - 2560x1440p60 CVT-RB (2720 x 1481)
     - 241.5 MHz
     - 120.75 MHz
     - 1.57
   * - 1920x1080p60 (2200 x 1125)
     - 148.5 MHz
     - 74.25 MHz
     - 0.97

At 1440p60 a line period is 2720 / 241.5 MHz = 11.263 us, or 1730 core cycles,
of which the active part is 10.600 us (1628 cycles). A line is 1280 words of 48
bits and 960 payload words of 64 bits. Consecutive words lie in one single-port
macro, so the line buffer reads one 48-bit word a cycle and a line packet takes
about 1,283 cycles with header, trailer and pipeline, 74% of the line period.
Readout at two pixels a cycle is faster than arrival at 1.57, so the first pixel
of a line keeps the longest latency.

The latency limit is one line period plus 21 core cycles from the character at
the RX PHY to the accepted link word. A line is sent only when it is whole, so
its first pixel waits for the active part of the line. The pipeline from the
line's last pixel at the RX PHY to the first data word of that line on the link
must therefore fit into the horizontal blanking plus 21 cycles: 160 pixels at
241.5 MHz is 0.663 us or 102 cycles, plus 21 gives 122 cycles. The design target
is 60 cycles, including the wait behind an audio packet of at most 18 words that
may already be on the port.

The FIFO between the clocks never fills with two lanes: the decoder writes at
most 120.75 M pairs/s and the lanes read 153.6 M pairs/s. One lane reads 76.8 M
pairs/s, which covers 1080p60 (74.25 M pairs/s) but not 1440p60. A source that
is too fast overflows the FIFO, and every line that loses a pair is dropped and
counted in DROP_RATE.

Audio at 8 channels and 192 kHz adds 1.536 M samples/s, about 17.3 samples a line
period. Half the audio buffer (256 samples) lasts 167 us at that rate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organization
   * - line buffer
     - 15 x RM_IHPSG13_1P_256x48_c2_bm_bist (596.48 x 118.78 um)
     - three line slots of 2,560 pixels, two pixels a word; slot L, word W in
       macro 5L + W/256 at address W mod 256
   * - audio buffer
     - 2 x RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um)
     - 512 samples of 32 bits as a circular buffer

At the slow corner an SRAM's clock-to-output is 5.26 to 5.40 ns of the 6.51 ns
period. A_DOUT is therefore registered beside each macro, and the bank mux has
two registered levels (within a strip of three macros, then across strips)
ahead of the packetizer.

The address and data hold times at the slow corner are 0.92 to 1.11 ns on 1,840
pins. Every SRAM input is therefore driven by a register on the falling clock
edge, placed beside the macro. The macro samples at the next rising edge, half a
period later, which leaves about 3.2 ns of hold margin and 2.3 ns of setup margin
with no clock lead. The SRAM clock pins then stay on the core tree within the
0.6 ns skew limit, and no delay cells are needed on the SRAM inputs. The
register-to-register path from the rising-edge logic into these registers has
half a period, so only a register or a two-input selection may stand in front of
them.

A_BM and A_BIST_BM are tied high, because every write is a full word, and A_DLY
is tied high, as the datasheet asks. The datasheet forbids an access in the cycle
before and after A_BIST_EN changes. BIST therefore starts only with the receive
path held in reset and the packetizer idle, A_MEN and A_BIST_MEN are low for one
cycle on each side of the change, and the SRAM wrapper asserts the rule. The
BIST enable and its copies in the line buffer's banks have no reset. A chip reset
clears the access enables at once, and the BIST enable falls at the first core
edge after mbist's busy has been seen low, two or three edges after rst_n falls.
In test mode A_MEN, A_BIST_MEN and A_BIST_EN are forced low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - registers
   * - clk_core
     - pad clk_core
     - 6.5104 (153.6 MHz, 3,200 x 48 kHz)
     - lanes, line buffer, audio core side, packetizer, registers, BIST, SRAMs,
       serializer PHY tx_clk
   * - clk_char
     - RX PHY pin char_clk
     - 8.2816 (120.75 MHz at most)
     - decoder, FIFO write sides, ACR counter, RX PHY rx_clk
   * - clk_spi
     - pad spi_sclk
     - 40.0
     - SPI shift and frame logic
   * - clk_test
     - pad test_clk
     - 20.0
     - every register in capture mode
   * - clk_shift0 to clk_shift3
     - shift-group gates on clk_test
     - 80.0, edges {1 2 9}, {3 4 11}, {5 6 13}, {7 8 15}
     - shift groups 0 to 3

clk_core, clk_char and clk_spi are asynchronous to each other. Every crossing
uses ``hsb_sync``, a Gray-coded FIFO or a handshake built on it. The core clock
of 3,200 x 48 kHz gives exact NCO ratios for the 48 kHz family of rates.

Every unit's clock comes from its own subtree root in ``clock_reset``: a clock
mux that selects the functional clock, or in test mode its shift group's clock.
Each pixel lane has a front and a back subtree. The groups are assigned per
subtree in ``hsb_pkg`` (TREE_GROUP), from the flip-flop counts of the latest
synthesis, so that every group holds 22% to 26% of the flip-flops.

Each shift group's clock is a clock gate on clk_test whose enable is one bit of
a stagger counter, so group g pulses on test-clock cycle 4n + g. In capture mode
all four enables are high. The test pin of these four gates is tied low. The
counter holds at group 0 while scan_en is low, so every shift sequence starts
with group 0. The stagger counter and the reset synchronizers stay out of the
chains.

Resets
------

rst_n is asserted asynchronously and released through a synchronizer in the core
and character domains. In the core domain the release then passes one more
register beside each unit (hsb_reset_stage), which drives only that unit's
registers, so that the release reaches every register within one cycle. Every
core unit therefore leaves reset in the same cycle, three core cycles after
rst_n rises. The receive path (decoder and FIFO write sides) is also
reset while the RX PHY reports no lock, while CONTROL.rx_reset is set, and during
a BIST run. The FIFO pointers are never cleared by the receive-path reset. Its
request stops the writes and crosses to the core, which holds the FIFO empty by
moving its read pointer to the write pointer, and acknowledges. The decoder stays
in reset until the core has acknowledged both the start and the end of the
request. No Gray pointer therefore changes more than one bit at a time, whatever
the synchronizer delays.

The SPI frame logic is cleared asynchronously while spi_cs_n is high or rst_n is
low and released by the falling edge of spi_cs_n. A write request is held in
registers that spi_cs_n does not clear until the core has taken it. In test mode
every asynchronous reset comes from rst_n alone.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - BIST
     - clocks timed
   * - func
     - 0
     - 0
     - idle
     - clk_core, clk_char, clk_spi
   * - mbist
     - 0
     - 0
     - running
     - clk_core, clk_char, clk_spi
   * - capture
     - 1
     - 0
     - idle
     - clk_test
   * - shift
     - 1
     - 1
     - idle
     - clk_test, clk_shift0 to clk_shift3

Scan is inserted in the flow: flip-flops are swapped for scan flip-flops after
the floorplan and stitched by location after global placement into eight chains
of equal length (within 2%). A chain runs from scan_in through group 3, then 2, 1
and 0 to scan_out, and a lockup latch stands wherever a chain crosses from one
group or clock subtree to another. scan_out is gated with test_mode. Functional
clock gates pass the clock when test_mode is high.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - measured by
   * - setup
     - slow corner, 5% derate, 3% uncertainty, every mode
     - sign-off
   * - hold
     - slow and fast corners, 50 ps uncertainty, every mode
     - sign-off
   * - static IR drop, functional
     - 2% at 1.25 x peak power, so 1.6% at the workload's power, each rail
     - sign-off, workload run
   * - static IR drop, shift
     - 2% at 1.25 x shift power
     - own script, scan shift activity
   * - insertion delay
     - 3.5 ns from the pad, core and each shift group, slow corner
     - own script
   * - skew
     - 0.6 ns among the registers and SRAM clock pins of the core and of each
       shift group
     - own script
   * - shift groups and chains
     - no group over 26% of flip-flops, chain lengths within 2%
     - own script
   * - hold buffers
     - under 2% of standard-cell area
     - own script
   * - utilization
     - 66%, held to 65.5% to 66.5%, with the band density reported beside it
     - own script (floorplan check)
   * - die area
     - at most 6,325,000 um2 (goal), within 7 mm2
     - sign-off goal
   * - throughput
     - mpixels_per_s at least 227.0
     - testbench workload run
   * - latency
     - latency_over_line_cycles at most 21
     - testbench workload run

Utilization is the placed standard-cell area over the core area less the SRAM
footprints. The cell area is taken after global and detailed placement and
their repair, with the scan flip-flops in and before the clock trees are built.
Tap, filler and fill cells are not counted. The outline was sized for this
figure at RTL freeze and is fixed since: a square die of 2,513 um with its
core inside a 320 um pad band. Its derivation is in Stanstead-HSB floorplan
(section Die and core).

Size
----

Cells and flip-flops per unit from synthesis at the slow corner, against the
estimates of the plan. The first column of figures is the first full synthesis
(65,915 cells). The second is the synthesis of the flow run of 25 December 2026
at the final outline, after the register stages that routing called for and
the lanes' frame copy.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate (cells)
     - first synthesis (cells)
     - final (cells)
     - final flip-flops
   * - decoder
     - 14,000
     - 7,509
     - 7,415
     - 1,602
   * - video_cdc
     - 2,000
     - 3,179
     - 3,143
     - 895
   * - pixel_lane 0 and 1
     - 33,000 each
     - 13,342 and 13,388
     - 14,462 and 14,493
     - 1,504 and 1,483
   * - line_buffer
     - 4,000
     - 7,747
     - 8,110
     - 4,426
   * - audio
     - 5,000
     - 5,083
     - 5,069
     - 1,274
   * - packetizer
     - 4,000
     - 4,457
     - 4,636
     - 502
   * - spi_slave and regs
     - 3,000
     - 3,271
     - 3,202
     - 741
   * - mbist
     - 4,000
     - 6,367
     - 10,528
     - 1,448
   * - clock_reset, reset stages, scan outputs and top level
     - 500
     - 1,572
     - 1,408
     - 21
   * - chip
     - about 100,000
     - 65,915
     - 72,466
     - 13,896

The pixel lanes come out at 44% of the estimate, because a lane needs only the
nine multipliers of the conversion and four of the chroma filter with their
pipeline, and the decoder at half of it. With ``LANES`` = 2 the chip has 72,500
cells. One lane would give 58,000, further from the planned 100,000, and could
not carry 1440p60, so ``LANES`` stays 2. The cell area after synthesis is
1.27 mm2 (1.47 mm2 with the scan swap). The die limit of 7 mm2 would bind only
at about 1.89 mm2 of placed cells. The line buffer holds a third of the
flip-flops, mostly the falling-edge input registers and the output registers of
its 15 SRAM wrappers. The BIST checkers grew by 4,000 cells when their signature
share was written as a balanced parity of each read word for a shorter path.

Verification
------------

The reference model (tb/hsb_model_pkg.sv) computes from this specification the
expected link words of every line and audio packet, the NCO increment and the
BIST signatures. The self-checking testbench (tb/hsb_tb.sv) drives the RX PHY
model with an HDMI source model and checks every link word and register against
the model. Its runs cover the workload, 1080p60 with one and two lanes, each
colour format, BCH-corrected and uncorrectable errors, lane skew with a random
lock phase, audio clock recovery and rate changes, back-pressure past a line, an
over-long line, a source too fast for the lanes, SPI access, BIST during traffic,
and each reset alone, all together and swept over a transfer. Unit testbenches in
tests/unit check each unit on its own.
