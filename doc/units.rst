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
     - rx_char[59:0]
     - vid_valid, vid_data[51:0] (to video_cdc); aud_valid, aud_data[31:0]
       (to audio); acr_valid, acr_n[19:0], acr_cts[19:0]; aif_valid,
       aif_channels[2:0], aif_rate[2:0]; avi_valid, avi_format[1:0];
       bch_corrected, bch_uncorrectable (one-cycle pulses)
   * - video_cdc
     - clk_char side: vid_valid, vid_data, rx_reset_n (raw receive-path
       reset); clk_core side: rd_ready
     - core side: rd_valid, rd_data[52:0], rx_held (core holds the FIFO
       empty for a receive-path reset); char side: char_release (the char side
       may leave reset)
   * - pixel_lane #(PHASE) x LANES
     - clk_front, clk_back, in_valid, in_data[52:0], cfg_format[1:0],
       cfg_matrix[143:0], cfg_offset_y[11:0], cfg_offset_c[11:0],
       cfg_offset_out[29:0], cfg_chroma[15:0], single_lane
     - in_ready, out_valid, out_pixel[23:0], out_flags[4:0]
   * - line_buffer
     - lane outputs; rd interface from packetizer; mem_block, slots_clear;
       BIST bus
     - line_avail, line_pixels[11:0], line_number[11:0], line_first;
       word_valid, word_data[47:0], word_last; lb_idle; st_drop_overrun,
       st_drop_long, st_drop_rate (pulses), st_too_fast (pulse),
       st_last_line[27:0]; BIST read data of 15 macros
   * - audio
     - clk_char side: aud_valid, aud_data, acr_valid, acr_n, acr_cts,
       aif_valid, aif_channels, aif_rate, rx_reset_n; core side: take_ready,
       cfg_audio_enable, mem_block, flush (BIST); BIST bus
     - samples_due[9:0], frame_channels[3:0], sample_valid, sample_data[31:0];
       st_muted, st_flush (pulse), st_acr_n, st_acr_cts, st_increment[31:0],
       st_channels[2:0], st_rate[2:0]; rx_held_audio, char_release_audio;
       BIST read data of 2 macros
   * - packetizer
     - line buffer read interface; audio take interface; tx_ready; hold
     - tx_data[63:0], tx_valid; idle; st_line_sent (pulse)

Video word (vid_data, rd_data): [47:24] pixel 0, [23:0] pixel 1 (each {c2, c1,
c0}), [48] first line of a frame, [49] first pair of a line, [50] last pair of a
line, [51] half (the pair holds only pixel 0), [52] lost (added by video_cdc:
words were dropped before this one because the FIFO was full).

Lane flags (out_flags): [0] first pixel of a line, [1] last pixel of a line, [2]
first line of a frame, [3] lost (as above), [4] pixel phase (0 even, 1 odd).

Control
-------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - spi_slave (clk_spi)
     - SPI mode 0 frame logic, cleared while spi_cs_n is high; write request
       {addr, data} and read request {addr} held in registers that spi_cs_n does
       not clear, passed to regs by hsb_cdc_word; read data returned by
       hsb_cdc_word and captured at the rising edge that launches the dummy
       byte's last bit
   * - regs (clk_core)
     - register file of the interface specification; counts the status pulses;
       drives the cfg_ signals and the BIST start pulse
   * - mbist (clk_core)
     - March C- controller, one comparator and signature register for each of
       the 17 macros; entry and exit sequence below
   * - clock_reset
     - root clock muxes for every subtree, four shift-group gates with the
       stagger counter, reset synchronizers and the receive-path reset

BIST entry and exit (mbist): on start, raise rx_hold and pkt_hold; wait until
rx_held (both FIFOs), the packetizer's idle and the line buffer's lb_idle; raise
mem_block (functional enables low) for one cycle; raise bist_en with bist_men
low for one cycle; run the March elements; drop bist_men for one cycle, drop
bist_en, wait one more cycle; pulse slots_clear and the audio flush; drop
mem_block, pkt_hold and rx_hold.
