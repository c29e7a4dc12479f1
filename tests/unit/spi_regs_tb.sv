module spi_regs_tb;
  import hsb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 3.2552;
  localparam real CHAR_HALF = 4.1408;
  localparam real SPI_HALF = 20.0;

  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h03;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_char = 1'b0;
  logic rst_n = 1'b1;
  logic core_rst_n;
  logic char_rst_n;

  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #1.7;
    forever #(CHAR_HALF) clk_char = !clk_char;
  end

  hsb_sync u_core_reset (.clk(clk_core), .rst_n(rst_n), .d(1'b1), .q(core_rst_n));
  hsb_sync u_char_reset (.clk(clk_char), .rst_n(rst_n), .d(1'b1), .q(char_rst_n));

  // spi pins
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_frame_rst_n;

  assign spi_frame_rst_n = rst_n && !spi_cs_n;

  // register access
  logic        reg_write;
  logic [7:0]  reg_write_addr;
  logic [31:0] reg_write_data;
  logic        reg_read;
  logic [7:0]  reg_read_addr;
  logic [31:0] reg_read_data;

  // status sources
  logic                      rx_locked = 1'b0;
  logic                      link_up = 1'b0;
  logic                      avi_valid = 1'b0;
  logic [1:0]                avi_format = 2'd0;
  logic                      bch_corrected;
  logic                      bch_uncorrectable;
  logic                      rx_held = 1'b0;
  logic                      st_line_sent = 1'b0;
  logic                      st_drop_overrun;
  logic                      st_drop_long;
  logic                      st_drop_rate;
  logic                      st_too_fast;
  logic [27:0]               st_last_line = 28'h0A5_0F00;
  logic                      st_muted = 1'b1;
  logic                      st_flush;
  logic [19:0]               st_acr_n = 20'd6144;
  logic [19:0]               st_acr_cts = 20'd120750;
  logic [31:0]               st_increment = 32'h1234_5678;
  logic [2:0]                st_channels = 3'd7;
  logic [2:0]                st_rate = 3'd3;
  logic                      bist_busy = 1'b0;
  logic                      bist_done = 1'b1;
  logic                      bist_pass = 1'b0;
  logic [BIST_MACROS-1:0]    bist_fail_flags;
  logic [16*BIST_MACROS-1:0] bist_signatures;
  logic [8*BIST_MACROS-1:0]  bist_fail_addr;

  // event pulses
  localparam int DROP_OVERRUN = 0;
  localparam int DROP_LONG = 1;
  localparam int DROP_RATE = 2;
  localparam int TOO_FAST = 3;
  localparam int FLUSH = 4;
  localparam int CORRECTED = 0;
  localparam int UNCORRECTABLE = 1;

  logic [4:0] core_events = '0;
  logic [1:0] char_events = '0;

  assign st_drop_overrun = core_events[DROP_OVERRUN];
  logic collide = 1'b0;

  // with collide set, an event meets every write to its own counter
  assign st_drop_long = core_events[DROP_LONG] || (collide && reg_write && reg_write_addr == 8'h06);
  assign st_drop_rate = core_events[DROP_RATE];
  assign st_too_fast = core_events[TOO_FAST];
  assign st_flush = core_events[FLUSH];
  assign bch_corrected = char_events[CORRECTED];
  assign bch_uncorrectable = char_events[UNCORRECTABLE];

  // configuration
  logic         cfg_rx_enable;
  logic         cfg_tx_enable;
  logic         cfg_rx_reset;
  logic         cfg_single_lane;
  logic         cfg_audio_enable;
  logic [1:0]   cfg_format;
  logic [143:0] cfg_matrix;
  logic [11:0]  cfg_offset_y;
  logic [11:0]  cfg_offset_c;
  logic [29:0]  cfg_offset_out;
  logic [15:0]  cfg_chroma;
  logic         bist_start;

  spi_slave u_spi_slave (
    .clk_spi(spi_sclk),
    .spi_frame_rst_n(spi_frame_rst_n),
    .spi_hold_rst_n(rst_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_write_addr(reg_write_addr),
    .reg_write_data(reg_write_data),
    .reg_read(reg_read),
    .reg_read_addr(reg_read_addr),
    .reg_read_data(reg_read_data)
  );

  regs u_regs (
    .clk_char(clk_char),
    .char_rst_n(char_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_write_addr(reg_write_addr),
    .reg_write_data(reg_write_data),
    .reg_read(reg_read),
    .reg_read_addr(reg_read_addr),
    .reg_read_data(reg_read_data),
    .rx_locked(rx_locked),
    .link_up(link_up),
    .avi_valid(avi_valid),
    .avi_format(avi_format),
    .bch_corrected(bch_corrected),
    .bch_uncorrectable(bch_uncorrectable),
    .rx_held(rx_held),
    .st_line_sent(st_line_sent),
    .st_drop_overrun(st_drop_overrun),
    .st_drop_long(st_drop_long),
    .st_drop_rate(st_drop_rate),
    .st_too_fast(st_too_fast),
    .st_last_line(st_last_line),
    .st_muted(st_muted),
    .st_flush(st_flush),
    .st_acr_n(st_acr_n),
    .st_acr_cts(st_acr_cts),
    .st_increment(st_increment),
    .st_channels(st_channels),
    .st_rate(st_rate),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail_flags(bist_fail_flags),
    .bist_signatures(bist_signatures),
    .bist_fail_addr(bist_fail_addr),
    .cfg_rx_enable(cfg_rx_enable),
    .cfg_tx_enable(cfg_tx_enable),
    .cfg_rx_reset(cfg_rx_reset),
    .cfg_single_lane(cfg_single_lane),
    .cfg_audio_enable(cfg_audio_enable),
    .cfg_format(cfg_format),
    .cfg_matrix(cfg_matrix),
    .cfg_offset_y(cfg_offset_y),
    .cfg_offset_c(cfg_offset_c),
    .cfg_offset_out(cfg_offset_out),
    .cfg_chroma(cfg_chroma),
    .bist_start(bist_start)
  );

  int errors = 0;
  int writes_seen = 0;
  int bist_starts = 0;

  always @(posedge clk_core) begin
    if (reg_write) writes_seen++;
    if (bist_start) bist_starts++;
  end

  // miso is low whenever no frame is open
  always @(spi_cs_n or spi_miso) begin
    #0.1;
    if (spi_cs_n && spi_miso !== 1'b0) begin
      $error("spi_miso %b with spi_cs_n high", spi_miso);
      errors++;
    end
  end

  // read timing
  // reg_read_data must settle within six core cycles of the address byte's
  // last edge: synchronizer, handshake output, decode, two mux levels
  localparam real READ_SETTLE = 6 * 2 * CORE_HALF;

  realtime address_edge = -1.0;

  always @(reg_read_data) begin
    if (core_rst_n && address_edge >= 0.0 && $realtime - address_edge > READ_SETTLE) begin
      $error("reg_read_data changed %0.1f ns after the address byte's last edge", $realtime - address_edge);
      errors++;
    end
  end

  // master, spi mode 0, msb first
  // spi_cs_n rises tail_ns after the last rising edge
  task automatic transfer(input int bits, input logic [127:0] mosi_word, output logic [127:0] miso_word,
                          input real tail_ns = 40.0);
    miso_word = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = mosi_word[i];
      #(SPI_HALF);
      miso_word[i] = spi_miso;
      spi_sclk = 1'b1;
      if (i == bits - 16 && mosi_word[bits-1 -: 8] == READ) begin
        address_edge = $realtime;
      end
      if (i == 0 && tail_ns < SPI_HALF) begin
        #(tail_ns);
        spi_cs_n = 1'b1;
        #(SPI_HALF - tail_ns);
        spi_sclk = 1'b0;
      end else begin
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
    end
    if (tail_ns >= SPI_HALF) begin
      #(tail_ns - SPI_HALF);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #(2 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [31:0] data, input real tail_ns = 40.0);
    logic [127:0] miso_word;
    transfer(48, {80'd0, WRITE, address, data}, miso_word, tail_ns);
    if (miso_word != 0) begin
      $error("write to %h: spi_miso not low (%h)", address, miso_word);
      errors++;
    end
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [31:0] data);
    logic [127:0] miso_word;
    transfer(56, {72'd0, READ, address, 8'h00, 32'h0}, miso_word);
    if (miso_word[127:32] != 0) begin
      $error("read of %h: spi_miso high before the data bytes (%h)", address, miso_word);
      errors++;
    end
    data = miso_word[31:0];
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== expected) begin
      $error("%s: read %h from %h, expected %h", what, data, address, expected);
      errors++;
    end
  endtask

  task automatic core_pulse(input int index);
    @(posedge clk_core);
    core_events[index] <= 1'b1;
    @(posedge clk_core);
    core_events[index] <= 1'b0;
  endtask

  // pulses into the crossing stay three core cycles apart
  task automatic char_pulse(input int index);
    @(posedge clk_char);
    char_events[index] <= 1'b1;
    @(posedge clk_char);
    char_events[index] <= 1'b0;
    repeat (2) @(posedge clk_char);
  endtask

  // register map
  typedef struct {
    logic [7:0]  address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } rw_register_t;

  rw_register_t rw_registers [$];

  function automatic logic [31:0] matrix_reset(int i);
    return {16'd0, MATRIX_RESET[16*i +: 16]};
  endfunction

  initial begin
    rw_registers.push_back('{8'h01, 32'h0000_0013, 32'h0000_001F});
    rw_registers.push_back('{8'h03, 32'h0000_0000, 32'h0000_0003});
    for (int i = 0; i < 9; i++) begin
      rw_registers.push_back('{8'h10 + 8'(i), matrix_reset(i), 32'h0000_FFFF});
    end
    rw_registers.push_back('{8'h19, 32'h0800_0100, 32'h0FFF_0FFF});
    rw_registers.push_back('{8'h1A, 32'h0000_0000, 32'h0000_03FF});
    rw_registers.push_back('{8'h1B, 32'h0000_0000, 32'h0000_03FF});
    rw_registers.push_back('{8'h1C, 32'h0000_0000, 32'h0000_03FF});
    rw_registers.push_back('{8'h1D, 32'h0000_48F8, 32'h0000_FFFF});
    rw_registers.push_back('{8'h20, 32'h0000_0000, 32'h0000_0000});
  end

  // bist results with a pattern per macro
  initial begin
    for (int m = 0; m < BIST_MACROS; m++) begin
      bist_signatures[16*m +: 16] = 16'hA000 + 16'(m * 257);
      bist_fail_addr[8*m +: 8] = 8'(m * 13 + 1);
      bist_fail_flags[m] = m % 3 == 1;
    end
  end

  // line_sent events for the counter reads
  logic line_events = 1'b0;
  int   lines_counted = 0;

  always @(posedge clk_core) begin
    if (line_events && !st_line_sent && ($urandom % 3 == 0)) begin
      st_line_sent <= 1'b1;
      lines_counted++;
    end else begin
      st_line_sent <= 1'b0;
    end
  end

  logic [31:0] value;
  logic [31:0] previous;
  logic [31:0] expected;
  int          lines_before;
  int          lines_after;

  initial begin
    // first frame right after a 1 us reset
    #0.1;
    rst_n = 1'b0;
    #1000;
    rst_n = 1'b1;
    #20;
    spi_write(8'h1A, 32'h0000_0155);
    expect_read(8'h1A, 32'h0000_0155, "first frame after reset");
    if (cfg_offset_out[9:0] !== 10'h155) begin
      $error("cfg_offset_out %h after the write", cfg_offset_out);
      errors++;
    end

    // chip reset clears it again
    rst_n = 1'b0;
    #1000;
    rst_n = 1'b1;
    #100;

    // identification and reset values
    expect_read(8'h00, CHIP_ID, "ID");
    foreach (rw_registers[i]) begin
      expect_read(rw_registers[i].address, rw_registers[i].reset_value, "reset value");
    end
    if (cfg_rx_enable !== 1'b1 || cfg_tx_enable !== 1'b1 || cfg_rx_reset !== 1'b0 ||
        cfg_single_lane !== (LANES == 1) || cfg_audio_enable !== 1'b1) begin
      $error("control outputs after reset");
      errors++;
    end
    if (cfg_matrix !== MATRIX_RESET || cfg_offset_y !== OFFSET_Y_RESET || cfg_offset_c !== OFFSET_C_RESET ||
        cfg_offset_out !== '0 || cfg_chroma !== {CHROMA_C1_RESET, CHROMA_C0_RESET} || cfg_format !== FORMAT_RGB) begin
      $error("conversion outputs after reset");
      errors++;
    end

    // write and read back every rw register
    foreach (rw_registers[i]) begin
      logic [31:0] data;
      data = $urandom;
      spi_write(rw_registers[i].address, data);
      expect_read(rw_registers[i].address, data & rw_registers[i].mask, "write and read");
    end
    spi_write(8'h01, 32'h0000_001F);
    if (cfg_rx_enable !== 1'b1 || cfg_tx_enable !== 1'b1 || cfg_rx_reset !== 1'b1 ||
        cfg_single_lane !== 1'b1 || cfg_audio_enable !== 1'b1) begin
      $error("control outputs after writing 0x1F");
      errors++;
    end
    spi_write(8'h01, 32'h0000_0000);
    if (cfg_rx_enable || cfg_tx_enable || cfg_rx_reset || cfg_audio_enable) begin
      $error("control outputs after writing 0");
      errors++;
    end
    for (int i = 0; i < 9; i++) begin
      spi_write(8'h10 + 8'(i), 32'(i * 4099 + 7));
    end
    spi_write(8'h19, 32'h0ABC_0123);
    spi_write(8'h1C, 32'h0000_0301);
    spi_write(8'h1D, 32'h0000_7F81);
    for (int i = 0; i < 9; i++) begin
      if (cfg_matrix[16*i +: 16] !== 16'(i * 4099 + 7)) begin
        $error("cfg_matrix coefficient %0d is %h", i, cfg_matrix[16*i +: 16]);
        errors++;
      end
    end
    if (cfg_offset_y !== 12'h123 || cfg_offset_c !== 12'hABC || cfg_offset_out[29:20] !== 10'h301 ||
        cfg_chroma !== 16'h7F81) begin
      $error("conversion outputs after writes");
      errors++;
    end

    // read-only and unused addresses
    spi_write(8'h00, 32'hFFFF_FFFF);
    expect_read(8'h00, CHIP_ID, "ID after a write");
    spi_write(8'h0E, 32'hFFFF_FFFF);
    expect_read(8'h0E, {4'd0, st_last_line}, "LAST_LINE");
    expect_read(8'h0A, {12'd0, st_acr_n}, "ACR_N");
    expect_read(8'h0B, {12'd0, st_acr_cts}, "ACR_CTS");
    expect_read(8'h0D, st_increment, "NCO_INCREMENT");
    expect_read(8'h0F, 32'h0, "unused 0x0F");
    expect_read(8'h1E, 32'h0, "unused 0x1E");
    expect_read(8'h22, 32'h0, "unused 0x22");
    expect_read(8'h41, 32'h0, "unused 0x41");
    expect_read(8'hC1, 32'h0, "unused 0xC1");
    spi_write(8'h41, 32'hFFFF_FFFF);
    expect_read(8'h41, 32'h0, "unused 0x41 after a write");

    // bist control and results
    bist_starts = 0;
    spi_write(8'h20, 32'h0000_0000);
    spi_write(8'h20, 32'h0000_0001);
    #100;
    if (bist_starts != 1) begin
      $error("%0d bist_start pulses for one start", bist_starts);
      errors++;
    end
    expect_read(8'h20, 32'h0, "BIST_CONTROL after start");
    expect_read(8'h21, {15'd0, bist_fail_flags}, "BIST_RESULT");
    for (int m = 0; m < BIST_MACROS; m++) begin
      expected = {7'd0, bist_fail_flags[m], bist_fail_addr[8*m +: 8], bist_signatures[16*m +: 16]};
      expect_read(8'h30 + 8'(m), expected, "BIST_MACRO");
    end

    // status fields
    spi_write(8'h03, 32'h0);
    rx_locked = 1'b1;
    rx_held = 1'b1;
    bist_pass = 1'b1;
    #50;
    expected = {16'd0, st_rate, st_channels, 2'd1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
    expect_read(8'h02, expected, "STATUS");
    link_up = 1'b1;
    rx_held = 1'b0;
    bist_busy = 1'b1;
    bist_done = 1'b0;
    bist_pass = 1'b0;
    st_muted = 1'b0;
    #50;
    expected = {16'd0, st_rate, st_channels, 2'd1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    expect_read(8'h02, expected, "STATUS after changes");

    // too_fast is sticky and cleared by writing one
    core_pulse(TOO_FAST);
    expect_read(8'h02, expected | 32'h10, "STATUS too_fast set");
    spi_write(8'h02, 32'hFFFF_FFEF);
    expect_read(8'h02, expected | 32'h10, "STATUS too_fast after writing zero");
    spi_write(8'h02, 32'h0000_0010);
    expect_read(8'h02, expected, "STATUS too_fast cleared");

    // colour format in use
    char_pulse_format(2'd3);
    #100;
    if (cfg_format !== 2'd3) begin
      $error("cfg_format %0d after an AVI InfoFrame for 4:2:2", cfg_format);
      errors++;
    end
    expect_read(8'h02, expected | 32'h0300, "STATUS format from AVI");
    spi_write(8'h03, 32'h2);
    if (cfg_format !== 2'd2) begin
      $error("cfg_format %0d with VIDEO_FORMAT 2", cfg_format);
      errors++;
    end
    spi_write(8'h03, 32'h0);
    char_pulse_format(2'd1);
    #100;
    if (cfg_format !== 2'd1) begin
      $error("cfg_format %0d after an AVI InfoFrame for RGB", cfg_format);
      errors++;
    end

    // counters
    repeat (5) core_pulse(DROP_OVERRUN);
    repeat (6) core_pulse(DROP_LONG);
    repeat (7) core_pulse(DROP_RATE);
    repeat (8) char_pulse(CORRECTED);
    repeat (9) char_pulse(UNCORRECTABLE);
    repeat (10) core_pulse(FLUSH);
    expect_read(8'h05, 32'd5, "DROP_OVERRUN");
    expect_read(8'h06, 32'd6, "DROP_LONG");
    expect_read(8'h07, 32'd7, "DROP_RATE");
    expect_read(8'h08, 32'd8, "BCH_CORRECTED");
    expect_read(8'h09, 32'd9, "BCH_UNCORRECTABLE");
    expect_read(8'h0C, 32'd10, "AUDIO_FLUSHES");
    spi_write(8'h06, 32'h0);
    expect_read(8'h06, 32'd0, "DROP_LONG cleared");
    expect_read(8'h05, 32'd5, "DROP_OVERRUN beside a clear");
    repeat (65540) core_pulse(DROP_RATE);
    expect_read(8'h07, 32'h0000_FFFF, "DROP_RATE saturated");
    spi_write(8'h07, 32'h1234);
    expect_read(8'h07, 32'd0, "DROP_RATE cleared from saturation");

    // back-to-back reads of a counter that the core changes
    line_events = 1'b1;
    previous = 0;
    for (int i = 0; i < 40; i++) begin
      logic [127:0] miso_word;
      lines_before = lines_counted;
      transfer(56, {72'd0, READ, 8'h04, 8'h00, 32'h0}, miso_word, 20.0);
      lines_after = lines_counted;
      value = miso_word[31:0];
      if (value < previous || value < 32'(lines_before) || value > 32'(lines_after)) begin
        $error("LINES_SENT read %0d, previous %0d, counted %0d to %0d", value, previous, lines_before, lines_after);
        errors++;
      end
      previous = value;
    end
    line_events = 1'b0;
    #100;
    expect_read(8'h04, 32'(lines_counted), "LINES_SENT at rest");
    spi_write(8'h04, 32'h0);
    expect_read(8'h04, 32'd0, "LINES_SENT cleared");
    lines_counted = 0;

    // a write with spi_cs_n rising at once after its last edge, then reads at once
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      data = $urandom;
      spi_write(8'h10 + 8'(i), data, 2.0);
      expect_read(8'h10 + 8'(i), {16'd0, data[15:0]}, "write cut off at its last edge");
    end

    // an unknown command is ignored
    writes_seen = 0;
    begin
      logic [127:0] miso_word;
      transfer(56, {72'd0, 8'h0B, 8'h19, 8'h00, 32'h0}, miso_word);
      if (miso_word != 0) begin
        $error("unknown command drove spi_miso (%h)", miso_word);
        errors++;
      end
      transfer(48, {80'd0, 8'h82, 8'h19, 32'hFFFF_FFFF}, miso_word);
    end
    expect_read(8'h19, 32'h0ABC_0123, "OFFSET_IN after unknown commands");

    // a frame cut short is ignored, and the next frame works
    begin
      logic [127:0] miso_word;
      transfer(47, {81'd0, WRITE, 8'h19, 31'h7FFF_FFFF}, miso_word);
      transfer(20, {108'd0, WRITE, 8'h19, 4'hF}, miso_word);
      transfer(30, {98'd0, READ, 8'h19, 8'h00, 6'h0}, miso_word);
    end
    if (writes_seen != 0) begin
      $error("%0d writes from ignored frames", writes_seen);
      errors++;
    end
    expect_read(8'h19, 32'h0ABC_0123, "OFFSET_IN after cut-short frames");
    spi_write(8'h19, 32'h0111_0222);
    expect_read(8'h19, 32'h0111_0222, "OFFSET_IN after the next write");

    // frames longer than their command act once, and repeat nothing when the
    // bits after the end form a second command
    begin
      logic [127:0] miso_word;
      writes_seen = 0;
      transfer(128, {WRITE, 8'h1D, 32'h0000_1234, 16'd0, WRITE, 8'h1D, 32'h0000_5678, 16'd0}, miso_word);
      #100;
      if (writes_seen != 1 || cfg_chroma !== 16'h1234) begin
        $error("long write frame: %0d writes, cfg_chroma %h", writes_seen, cfg_chroma);
        errors++;
      end
      transfer(128, {READ, 8'h1D, 8'h00, 32'h0, 8'h0, READ, 8'h1D, 8'h00, 32'h0, 8'h0}, miso_word);
      if (miso_word[103:72] !== 32'h0000_1234 || miso_word[71:0] !== '0 || miso_word[127:104] !== '0) begin
        $error("long read frame: spi_miso %h", miso_word);
        errors++;
      end
    end

    // a write clears its counter even when an event meets it
    repeat (3) core_pulse(DROP_LONG);
    collide = 1'b1;
    spi_write(8'h06, 32'h0);
    collide = 1'b0;
    expect_read(8'h06, 32'd0, "DROP_LONG cleared against an event");

    if (errors == 0) begin
      $display("spi_regs_tb PASS");
    end else begin
      $display("spi_regs_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  task automatic char_pulse_format(input logic [1:0] format);
    @(posedge clk_char);
    avi_format <= format;
    avi_valid <= 1'b1;
    @(posedge clk_char);
    avi_valid <= 1'b0;
    repeat (20) @(posedge clk_char);
  endtask

endmodule
