Units and their connections
===========================

``hsb_chip`` holds the pad ring, ``hsb_rx_phy``, ``hsb_ser_phy`` and
``hsb_core``. ``hsb_core`` holds one instance of each unit below and only wires
them together. Every unit is one module in ``rtl/``, named as in the first column.
Widths and reset values come from ``hsb_pkg`` (``rtl/hsb_pkg.sv``).

Conventions
-----------

* Clock ports are ``clk`` (one domain) or ``clk_char`` and ``clk_core``; reset
  ports are ``rst_n`` (active low, asynchronous assertion, synchronous release
  already done by ``clock_reset``).
* Every unit clocked in the core domain gets its subtree clocks as separate
  ports (for example ``clk_front`` and ``clk_back``), all of them the same
  functional clock, so that the shift groups can be assigned by subtree.
* Streams are valid/ready: a transfer happens at a rising edge where both are
  high, and a raised valid holds its data until the transfer.
* ``cfg_*`` signals come from the register file in the core domain and are
  static while they are used. ``st_*`` signals go to the register file.
  The lanes, the line buffer and audio register their configuration inputs,
  single_lane among them, once where they enter the unit, so that the wire
  from the register file has a cycle of its own. A change therefore reaches
  them one cycle later. The lanes keep a frame copy of their settings, so a
  change takes effect at the next frame start. CONTROL.audio_enable is static
  while traffic runs. CONTROL.single_lane joins the lanes' frame copy, and the
  line buffer takes the mode from the lanes' outputs (Stanstead-HSB interface,
  section Lane mode).
* Pulses crossing a clock domain use ``hsb_cdc_pulse``, held words
  ``hsb_cdc_word``, single bits ``hsb_sync``. No unit instantiates a kit cell
  directly: SRAMs, clock gates, clock muxes and synchronizers only through
  ``hsb_sram_256x48``, ``hsb_sram_256x32``, ``hsb_clock_gate``,
  ``hsb_clock_mux`` and ``hsb_sync``.

Wrappers (rtl/)
---------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - hsb_sync #(W=1, STAGES=2)
     - clk, rst_n, d[W-1:0], q[W-1:0]
     - STAGES flip-flops per bit, reset to 0
   * - hsb_cdc_pulse
     - src_clk, src_rst_n, src_pulse, dst_clk, dst_rst_n, dst_pulse
     - toggle synchronizer; pulses at least 3 destination cycles apart
   * - hsb_cdc_word #(W)
     - src_clk, src_rst_n, src_valid, src_data[W-1:0], src_busy, dst_clk,
       dst_rst_n, dst_valid, dst_data[W-1:0]
     - four-phase handshake of a held word; src_valid is ignored while src_busy
   * - hsb_reset_stage
     - clk, rst_n, test_rst_n, test_mode, stage_rst_n
     - one release register (hsb_sync, STAGES=1) and hsb_reset_mux; test_mode
       gives test_rst_n
   * - hsb_clock_gate
     - clk, enable, test_enable, gclk
     - sg13g2_slgcp_1; test_enable passes the clock
   * - hsb_clock_mux
     - clk0, clk1, select, clk
     - sg13g2_mux2 on a clock; select high gives clk1
   * - hsb_sram_256x48, hsb_sram_256x32
     - clk, test_mode; functional: men, wen, ren, addr[7:0], din, dout;
       BIST: bist_en, bist_men, bist_wen, bist_ren, bist_addr[7:0], bist_din
     - the macro with A_BM, A_BIST_BM and A_DLY tied high; every input is
       registered on the falling clock edge beside the macro; A_DOUT is
       registered on the rising edge, so dout is valid two rising edges after
       the request leaves a rising-edge register; test_mode forces men, bist_men
       and bist_en low; a simulation assertion checks that neither men nor
       bist_men is high in the cycle before or after bist_en changes

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - inputs
     - outputs
   * - decoder (clk_char)
     - rx_char[59:0]; char_rst_n (chip reset alone, for the channel count that
       frames layout 1 packets)
     - vid_valid, vid_data[51:0] (to video_cdc); aud_valid, aud_data[31:0]
       (to audio); acr_valid, acr_n[19:0], acr_cts[19:0]; aif_valid,
       aif_channels[2:0], aif_rate[2:0]; avi_valid, avi_format[1:0];
       bch_corrected, bch_uncorrectable (one-cycle pulses)
   * - video_cdc
     - char side (own subtree): char_rst_n, rx_request, vid_valid, vid_data;
       core side: core_rst_n, rd_ready
     - char side: wr_blocked; core side: rd_valid, rd_data[52:0], rd_held
   * - pixel_lane #(PHASE) x LANES
     - clk_front, clk_back, in_valid, in_data[52:0], cfg_format[1:0],
       cfg_matrix[143:0], cfg_offset_y[11:0], cfg_offset_c[11:0],
       cfg_offset_out[29:0], cfg_chroma[15:0], single_lane
     - in_ready, out_valid, out_pixel[23:0], out_flags[4:0];
       frame_single (lane mode of the frame in progress, to STATUS)
   * - line_buffer
     - clk (control), clk_bank[4:0] (the wrappers of each bank of three
       macros), lane outputs, rx_held, line_start, word_ready,
       mem_block, slots_clear, test_mode, BIST bus
     - line_avail, line_pixels[11:0], line_number[11:0], line_first;
       word_valid, word_data[47:0], word_last; lb_idle; st_drop_overrun,
       st_drop_long, st_drop_rate, st_too_fast (pulses), st_last_line[27:0];
       bist_dout[719:0]
   * - audio
     - char side: char_rst_n, rx_request, aud_valid, aud_data, acr_valid,
       acr_n, acr_cts, aif_valid, aif_channels, aif_rate; core side:
       core_rst_n, test_mode, cfg_audio_enable, mem_block, bist_active, flush,
       take, take_count[5:0], sample_ready, BIST bus
     - char side: wr_blocked; core side: rx_held, samples_due[9:0],
       frame_channels[3:0], sample_valid, sample_data[31:0], st_muted,
       st_flush, st_acr_n, st_acr_cts, st_increment[31:0], st_channels[2:0],
       st_rate[2:0], bist_dout[63:0]
   * - packetizer
     - line_avail, line_pixels, line_number, line_first, word_valid,
       word_data, word_last, samples_due, frame_channels, sample_valid,
       sample_data, tx_ready, hold
     - line_start, word_ready, take, take_count, sample_ready, tx_data[63:0],
       tx_valid, idle, st_line_sent

Video word (vid_data, rd_data): [47:24] pixel 0, [23:0] pixel 1 (each {c2, c1,
c0}), [48] first line of a frame, [49] first pair of a line, [50] last pair of a
line, [51] half (the pair holds only pixel 0), [52] lost (added by video_cdc:
words were dropped before this one because the FIFO was full).

Lane flags (out_flags): [0] first pixel of a line, [1] last pixel of a line, [2]
first line of a frame, [3] lost (as above), [4] pixel phase (0 even, 1 odd).

The two lanes run in lockstep: both take every pair that video_cdc offers, and
video_cdc's rd_ready is lane 0's in_ready. After a last pair a lane holds
in_ready low for two cycles while its filter window flushes.

Each lane keeps one copy of its format, matrix, input and output offsets and
chroma filter taps for every frame. The copy holds the values that the boundary
registers took at the edge that accepts the frame's first pair (bits 48 and 49
set), and every stage loads it as the frame's first pixel reaches that stage.
A change that reaches the boundary registers later is therefore applied from
the next frame on. Until the first frame after reset the copy follows the
boundary registers.

A lane's conversion registers the three operands once more on the back
subtree's clock, next to the multipliers, before the product stage. A lane gives
the pixels of a pair 10 cycles after it takes the pair.

The line buffer registers the lane outputs at its input and forms a pair in the
next cycle. The writer reports a finished line to the slot queue from registers,
one cycle after the line's last pair. With the link idle, the header of a line
packet leaves the packetizer 16 cycles after the line's last pixel leaves the
lanes (line buffer unit testbench, seeds 1 to 5).

The crossing FIFOs (``hsb_async_fifo``) keep their pointers through a
receive-path reset. The write side blocks writes on the request, waits until the
read side has caught up with the frozen write pointer and has acknowledged, and
keeps wr_blocked high until the acknowledge has dropped again. clock_reset holds
the decoder in reset while either FIFO's wr_blocked is high.

Control
-------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - spi_slave (clk_spi, clk_core)
     - SPI mode 0 frame logic, cleared while spi_cs_n is high; write request
       {addr, data} and read request {addr} held in registers that spi_cs_n does
       not clear and passed to the core by hsb_cdc_word; the register value,
       held in the core, is loaded into the shift register at the rising edge
       that launches the dummy byte's last bit
   * - regs (clk_core, clk_char)
     - register file of the interface specification; crosses the decoder's
       AVI and BCH events and the PHY status bits itself; counts the status
       pulses; drives the ``cfg_*`` signals and the BIST start pulse
   * - mbist (clk_core)
     - March C- controller, one comparator and signature register for each of
       the 17 macros; entry and exit sequence below
   * - clock_reset
     - root clock muxes for every subtree, four shift-group gates with the
       stagger counter, reset synchronizers and the receive-path reset

A register read reaches regs as the address from hsb_cdc_word. regs registers a
one-hot decode of the address in the next cycle, selects within the status,
configuration and BIST groups in the cycle after, and ORs the groups into
reg_read_data in the third. reg_read_data is then held until the next read.

.. list-table:: SPI read timing at 25 MHz
   :header-rows: 1

   * - step after the address byte's last SCLK edge
     - at most (ns)
   * - read request into the first synchronizer stage (crossing bound and one
       core period)
     - 13.0
   * - second stage, handshake output, decode, first and second mux level (five
       core cycles)
     - 32.6
   * - reg_read_data to read_shift (bound of one SCLK period)
     - 40.0
   * - total
     - 85.6
   * - dummy byte's last edge loads read_shift (eight SCLK periods)
     - 320.0

The margin is 234 ns, 5.9 SCLK periods or 36 core cycles. Clock insertion
delays and the setup time of read_shift, a few nanoseconds together, are left
out.

BIST entry and exit (mbist): on start, raise rx_hold and pkt_hold; wait until
both FIFOs are held, the packetizer is idle and the line buffer reports lb_idle;
raise mem_block and bist_active and pulse the audio flush; hold every enable low
for one cycle; raise bist_en with bist_men low for one cycle; run the March
elements; drop bist_men for one cycle, drop bist_en, wait two more cycles; pulse
slots_clear; drop mem_block, bist_active, pkt_hold and rx_hold. bist_en has no
reset: after a chip reset it falls at the first edge at which busy was low at the
edge before, so bist_men has been low for a cycle.

The line buffer registers the BIST bus once more in each bank, on the bank's
clock, so a line macro returns its BIST read data three cycles after the request
leaves the mbist registers and an audio macro two. mbist compares each macro at
its own latency. The bank's request registers delay every functional read by one
cycle. A write comes out of the writer's decisions, so it is decoded to its macro
in a second stage and reaches the macro one cycle after a read issued with it.
The writer and the reader never use the same line slot, and a simulation
assertion checks that no write and read select one macro in the same cycle.

Each checker registers the result of its compare, the read address and the read
word's share of the next signature, and updates the fail flag, the first failing
address and the signature one cycle later. Because the signature register is
linear, adding that share to the old signature shifted by one word gives the
same signature as shifting the word in directly. The second cycle of the wait
after bist_en drops lets the last read of a line macro reach its results in the
cycle in which done rises.

Clock subtrees
--------------

.. list-table::
   :header-rows: 1

   * - subtree
     - clock
     - registers
   * - decoder
     - clk_char
     - decoder, RX PHY rx_clk, status crossings in regs
   * - video_char, audio_char
     - clk_char
     - write sides of the two crossing FIFOs, ACR counter
   * - spi
     - clk_spi
     - SPI frame logic
   * - lane0_front, lane0_back, lane1_front, lane1_back
     - clk_core
     - the two halves of each pixel lane
   * - line_buffer, bank0 to bank4
     - clk_core
     - line buffer control and read mux; the SRAM wrappers of macros 3b to
       3b + 2
   * - audio, packetizer, regs, mbist
     - clk_core
     - the core side of each unit; packetizer also serializer PHY tx_clk
