`timescale 1ps / 1ps

module audio_tb;

  localparam int CORE_PERIOD = 6510;
  localparam int CHAR_PERIOD = 13468;

  logic clk_core = 1'b0;
  logic clk_char = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(CHAR_PERIOD / 2) clk_char = !clk_char;

  // char side
  logic        rx_request = 1'b0;
  logic        wr_blocked;
  logic        aud_valid = 1'b0;
  logic [31:0] aud_data = '0;
  logic        acr_valid = 1'b0;
  logic [19:0] acr_n = '0;
  logic [19:0] acr_cts = '0;
  logic        aif_valid = 1'b0;
  logic [2:0]  aif_channels = '0;
  logic [2:0]  aif_rate = '0;

  // core side
  logic        rx_held;
  logic        cfg_audio_enable = 1'b1;
  logic        mem_block = 1'b0;
  logic        bist_active = 1'b0;
  logic        flush = 1'b0;
  logic [9:0]  samples_due;
  logic [3:0]  frame_channels;
  logic        take = 1'b0;
  logic [5:0]  take_count = '0;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_ready = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [63:0] bist_dout;
  logic        st_muted;
  logic        st_flush;
  logic [19:0] st_acr_n;
  logic [19:0] st_acr_cts;
  logic [31:0] st_increment;
  logic [2:0]  st_channels;
  logic [2:0]  st_rate;

  audio u_dut (
    .clk_char(clk_char),
    .char_rst_n(rst_n),
    .rx_request(rx_request),
    .wr_blocked(wr_blocked),
    .aud_valid(aud_valid),
    .aud_data(aud_data),
    .acr_valid(acr_valid),
    .acr_n(acr_n),
    .acr_cts(acr_cts),
    .aif_valid(aif_valid),
    .aif_channels(aif_channels),
    .aif_rate(aif_rate),
    .clk_core(clk_core),
    .core_rst_n(rst_n),
    .test_mode(1'b0),
    .rx_held(rx_held),
    .cfg_audio_enable(cfg_audio_enable),
    .mem_block(mem_block),
    .bist_active(bist_active),
    .flush(flush),
    .samples_due(samples_due),
    .frame_channels(frame_channels),
    .take(take),
    .take_count(take_count),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_ready(sample_ready),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout),
    .st_muted(st_muted),
    .st_flush(st_flush),
    .st_acr_n(st_acr_n),
    .st_acr_cts(st_acr_cts),
    .st_increment(st_increment),
    .st_channels(st_channels),
    .st_rate(st_rate)
  );

  int errors = 0;

  // source: one frame every CTS * 128 / (2 N) character cycles, an ACR packet
  // every 16 frames; every sample carries its sample_number number
  int          source_n = 128;
  int          source_cts = 3094;
  int          source_channels = 2;
  int          source_rate = 3;
  logic        source_on = 1'b0;
  logic        send_infoframe = 1'b0;
  int          frame_size [int];
  logic [31:0] sent_word [int];
  int unsigned sample_number = 0;
  int unsigned sent_since_flush = 0;

  initial begin
    int frame = 0;
    int wait_cycles;
    @(posedge rst_n);
    forever begin
      @(negedge clk_char);
      if (send_infoframe) begin
        aif_valid = 1;
        aif_channels = 3'(source_channels - 1);
        aif_rate = 3'(source_rate);
        send_infoframe = 0;
        @(negedge clk_char);
        aif_valid = 0;
      end
      if (source_on) begin
        if (frame % 16 == 0) begin
          acr_valid = 1;
          acr_n = 20'(source_n);
          acr_cts = 20'(source_cts);
          @(negedge clk_char);
          acr_valid = 0;
        end
        frame++;
        for (int c = 0; c < source_channels; c++) begin
          if (!wr_blocked) begin
            aud_valid = 1;
            aud_data = {4'(c), 4'b0000, 24'(sample_number)};
            frame_size[sample_number] = source_channels;
            sent_word[sample_number] = aud_data;
            sample_number++;
            sent_since_flush++;
          end
          @(negedge clk_char);
          aud_valid = 0;
        end
        wait_cycles = source_cts * 128 / (2 * source_n) - source_channels - ((frame % 16 == 1) ? 2 : 1);
        repeat (wait_cycles) @(negedge clk_char);
      end
    end
  end

  // packetizer: a take of whole frames, up to 32 samples, once 16 are due
  logic        packets_on = 1'b1;
  int unsigned released = 0;
  int unsigned streamed = 0;
  int unsigned flushes = 0;
  int          last_sequence = -1;
  int          gaps_allowed = 0;
  int          last_channel = -1;

  int unsigned rollbacks = 0;
  int unsigned late_takes = 0;

  always @(negedge clk_core) begin
    if (u_dut.u_buffer.rollback) begin
      rollbacks++;
    end
    if (take && st_muted) begin
      late_takes++;
    end
    if (st_flush) begin
      flushes++;
      gaps_allowed++;
      sent_since_flush = 0;
    end
    if (st_muted && samples_due != 0) begin
      $error("%0d samples due while muted", samples_due);
      errors++;
    end
  end

  logic streaming = 1'b0;

  // like the packetizer, a take is sized from samples_due two cycles before
  initial begin
    int count;
    int got;
    int due_seen [2] = '{0, 0};
    @(posedge rst_n);
    forever begin
      @(negedge clk_core);
      due_seen[1] = due_seen[0];
      due_seen[0] = samples_due;
      if (packets_on && due_seen[1] >= 16) begin
        count = (due_seen[1] > 32) ? 32 : due_seen[1];
        count -= count % int'(frame_channels);
        take = 1;
        take_count = 6'(count);
        released += count;
        streaming = 1;
        @(negedge clk_core);
        take = 0;
        got = 0;
        while (got < count) begin
          sample_ready = ($urandom_range(3) != 0);
          if (sample_valid && sample_ready) begin
            check_sample(sample_data, got == 0);
            got++;
          end
          @(negedge clk_core);
        end
        sample_ready = 0;
        streaming = 0;
        due_seen = '{0, 0};
      end
    end
  end

  always @(negedge clk_core) begin
    if (sample_valid && !streaming) begin
      $error("sample beyond the take");
      errors++;
    end
  end

  // in order and in whole frames; one gap at a frame boundary is allowed for
  // every flush and for the receive-path reset
  task automatic check_sample(logic [31:0] data, logic first);
    int seq = int'(data[23:0]);
    int channel = int'(data[31:28]);
    logic frame_end = last_sequence < 0 || last_channel == frame_size[last_sequence] - 1;
    streamed++;
    if (!sent_word.exists(seq) || sent_word[seq] != data) begin
      $error("sample %h was never sent", data);
      errors++;
    end
    if ((first || frame_end) ? channel != 0 : channel != last_channel + 1) begin
      $error("channel %0d after channel %0d, first of a take %b", channel, last_channel, first);
      errors++;
    end
    if (seq != last_sequence + 1) begin
      if (seq <= last_sequence || gaps_allowed == 0 || !frame_end) begin
        $error("sample %0d after sample %0d", seq, last_sequence);
        errors++;
      end
      gaps_allowed--;
    end
    last_sequence = seq;
    last_channel = channel;
  endtask

  // increment against floor(2^25 N / T) for the measured tick period
  task automatic check_increment();
    real   cycles = real'(source_cts) / 2.0 * CHAR_PERIOD / CORE_PERIOD;
    longint low = (longint'(source_n) << 25) / longint'($ceil(cycles) + 1);
    longint high = (longint'(source_n) << 25) / longint'($floor(cycles) - 1);
    $display("increment %0d (%0d to %0d), N %0d CTS %0d", st_increment, low, high, st_acr_n, st_acr_cts);
    if (st_increment < low || st_increment > high || st_acr_n != 20'(source_n) || st_acr_cts != 20'(source_cts)) begin
      $error("increment or ACR status wrong");
      errors++;
    end
  endtask

  task automatic check_step(int direction);
    logic [31:0] expected = st_increment + 32'(direction) * (st_increment >> 10);
    $display("step %0d at %0d buffered, increment %0d", u_dut.u_nco.step, u_dut.u_buffer.buffered, st_increment);
    if (u_dut.u_nco.step != expected) begin
      $error("step %0d, expected %0d", u_dut.u_nco.step, expected);
      errors++;
    end
  endtask

  // released samples against the source over a window of frames
  task automatic check_rate(int frames);
    int unsigned released_start = released + samples_due;
    realtime     start_time = $realtime;
    real         source_period = real'(source_cts) * 128.0 / (2.0 * source_n) * CHAR_PERIOD;
    real         ratio;
    repeat (int'(frames * source_period / CORE_PERIOD)) @(negedge clk_core);
    ratio = real'(released + samples_due - released_start) / source_channels / (($realtime - start_time) / source_period);
    $display("released %0d samples over %0d frames, ratio to the source %f", released + samples_due - released_start,
             frames, ratio);
    if (ratio < 0.995 || ratio > 1.005) begin
      $error("release rate off");
      errors++;
    end
  endtask

  task automatic wait_unmute(string name);
    int cycles = 0;
    while (st_muted) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 2000000) $fatal(1, "%s: audio stays muted", name);
    end
    $display("%s: unmuted after %0d core cycles, %0d samples since the flush, buffer %0d", name, cycles,
             sent_since_flush, u_dut.u_buffer.buffered);
    // samples still in the crossing when the flush was seen count in the buffer too
    if (sent_since_flush + 2 * source_channels < 256 || u_dut.u_buffer.buffered < 256) begin
      $error("%s: unmuted below half", name);
      errors++;
    end
  endtask

  task automatic expect_flush(string name, int unsigned flushes_before);
    int cycles = 0;
    while (flushes == flushes_before) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 1000000) $fatal(1, "%s: no flush", name);
    end
    repeat (20) @(negedge clk_core);
    if (!st_muted || samples_due != 0) begin
      $error("%s: muted %b, due %0d", name, st_muted, samples_due);
      errors++;
    end
  endtask

  task automatic count_flushes(string name, int unsigned flushes_before, int unsigned most);
    $display("%s: %0d flushes", name, flushes - flushes_before);
    if (flushes - flushes_before > most) begin
      $error("%s: too many flushes", name);
      errors++;
    end
  endtask

  initial begin
    int unsigned flushes_before;
    repeat (10) @(negedge clk_core);
    rst_n = 1;
    repeat (10) @(negedge clk_core);
    if (!st_muted || frame_channels != 2) begin
      $error("not muted with two channels after reset");
      errors++;
    end

    // 48 kHz, two channels, N = 128
    send_infoframe = 1;
    source_on = 1;
    wait_unmute("48 kHz");
    check_increment();
    check_rate(400);

    // 32 kHz and eight channels
    $display("rate change");
    flushes_before = flushes;
    source_cts = 4640;
    source_channels = 8;
    source_rate = 1;
    send_infoframe = 1;
    expect_flush("rate change", flushes_before);
    wait_unmute("32 kHz");
    count_flushes("rate change", flushes_before, 2);
    if (frame_channels != 8 || st_channels != 3'd7 || st_rate != 3'd1) begin
      $error("infoframe status wrong");
      errors++;
    end
    check_increment();
    check_rate(300);

    // memory BIST overwrites both macros
    $display("bist");
    // started as a take is sized, so that the take arrives after the flush
    flushes_before = flushes;
    @(negedge clk_core);
    while (!(samples_due >= 16 && !streaming && packets_on)) @(negedge clk_core);
    bist_active = 1;
    flush = 1;
    @(negedge clk_core);
    flush = 0;
    repeat (40) @(negedge clk_core);
    mem_block = 1;
    @(negedge clk_core);
    bist_en = 1;
    @(negedge clk_core);
    for (int a = 0; a < 256; a++) begin
      bist_men = 1;
      bist_wen = 1;
      bist_addr = 8'(a);
      bist_din = $urandom;
      @(negedge clk_core);
    end
    bist_men = 0;
    bist_wen = 0;
    @(negedge clk_core);
    bist_en = 0;
    repeat (2) @(negedge clk_core);
    mem_block = 0;
    repeat (20000) @(negedge clk_core);
    if (flushes != flushes_before + 1 || !st_muted || u_dut.u_buffer.buffered != 0 || late_takes == 0) begin
      $error("bist: %0d flushes, muted %b, buffer %0d, %0d takes after the flush", flushes - flushes_before, st_muted,
             u_dut.u_buffer.buffered, late_takes);
      errors++;
    end
    bist_active = 0;
    sent_since_flush = 0;
    wait_unmute("after bist");
    check_rate(200);

    // receive-path reset in mid-frame: no flush, frames stay whole
    $display("receive-path reset");
    flushes_before = flushes;
    wait (aud_valid && aud_data[31:28] == 4'd3);
    @(negedge clk_char);
    rx_request = 1;
    gaps_allowed++;
    wait (rx_held);
    repeat (10) @(negedge clk_char);
    rx_request = 0;
    wait (!wr_blocked);
    check_rate(200);
    if (flushes != flushes_before || st_muted || rollbacks == 0) begin
      $error("receive-path reset: %0d flushes, muted %b, %0d partial frames taken back", flushes - flushes_before,
             st_muted, rollbacks);
      errors++;
    end

    // fill correction above 384 and below 128 buffered samples
    $display("fill correction");
    packets_on = 0;
    wait (u_dut.u_buffer.buffered > 384);
    repeat (2) @(negedge clk_core);
    check_step(1);
    packets_on = 1;
    source_on = 0;
    wait (u_dut.u_buffer.buffered < 128);
    repeat (2) @(negedge clk_core);
    check_step(-1);
    source_on = 1;
    wait (u_dut.u_buffer.buffered >= 128);

    // no takes: the buffer overflows
    $display("overflow");
    flushes_before = flushes;
    packets_on = 0;
    expect_flush("overflow", flushes_before);
    packets_on = 1;
    wait_unmute("after overflow");
    count_flushes("overflow", flushes_before, 1);
    repeat (100000) @(negedge clk_core);

    $display("%0d samples sent, %0d streamed, %0d flushes", sample_number, streamed, flushes);
    if (errors != 0) $fatal(1, "audio_tb: %0d errors", errors);
    $display("audio_tb: passed");
    $finish;
  end

endmodule
