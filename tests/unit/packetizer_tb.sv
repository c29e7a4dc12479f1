`timescale 1ns / 1ps

module packetizer_tb;

  import link_reference_pkg::*;

  localparam int PHASES = 40;
  localparam int PHASE_CYCLES = 6000;

  class line_item;
    int          pixel_count;
    int          number;
    bit          first;
    pixel_word_t words [$];
  endclass

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        line_avail;
  logic [11:0] line_pixels;
  logic [11:0] line_number;
  logic        line_first;
  logic        line_start;
  logic        word_valid;
  logic [47:0] word_data;
  logic        word_last;
  logic        word_ready;
  logic [9:0]  samples_due;
  logic [3:0]  frame_channels = 4'd2;
  logic        take;
  logic [5:0]  take_count;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_ready;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic        tx_ready = 1'b0;
  logic        hold = 1'b0;
  logic        idle;
  logic        st_line_sent;

  packetizer dut (.*);

  always #3.255 clk = !clk;

  int errors = 0;
  int ready_percent = 100;
  int word_percent = 100;
  int sample_percent = 100;
  int frame_percent = 0;
  bit generate_lines = 1'b0;

  // line source, as the line buffer presents it
  line_item pending [$];
  line_item sent_lines [$];
  line_item streaming_line;
  bit       streaming = 1'b0;
  int       word_index = 0;
  logic     word_offer = 1'b0;
  int       next_number = 0;

  assign line_avail = pending.size() > 0 && !streaming;
  assign line_pixels = line_avail ? 12'(pending[0].pixel_count) : 12'd0;
  assign line_number = line_avail ? 12'(pending[0].number) : 12'd0;
  assign line_first = line_avail ? pending[0].first : 1'b0;
  assign word_valid = streaming && word_offer;
  assign word_data = streaming ? streaming_line.words[word_index] : 48'h0;
  assign word_last = streaming && word_index == streaming_line.words.size() - 1;

  function automatic line_item new_line();
    line_item item;
    int       choice;
    item = new();
    choice = $urandom_range(99);
    if (choice < 50) begin
      item.pixel_count = 1 + $urandom_range(15);
    end else if (choice < 90) begin
      item.pixel_count = 16 + $urandom_range(400);
    end else begin
      item.pixel_count = 2400 + $urandom_range(160);
    end
    item.number = next_number;
    item.first = next_number == 0;
    next_number = (next_number + 1) % 9;
    for (int i = 0; i < (item.pixel_count + 1) / 2; i++) begin
      item.words.push_back({$urandom, $urandom} & 48'hFFFF_FFFF_FFFF);
    end
    if (item.pixel_count % 2 == 1) begin
      item.words[item.words.size() - 1][23:0] = 24'h0;
    end
    return item;
  endfunction

  // audio source
  int          due = 0;
  logic [31:0] sample_queue [$];
  logic [31:0] sample_counter = '0;
  logic [31:0] take_samples [$][$];
  int          take_channels [$];

  logic        sample_offer = 1'b0;

  assign samples_due = due > 1023 ? 10'd1023 : 10'(due);
  assign sample_valid = sample_queue.size() > 0 && sample_offer;
  assign sample_data = sample_queue.size() > 0 ? sample_queue[0] : 32'h0;

  // decision history: values of the last two cycles
  int   due_history [2];
  logic avail_history [2];
  logic hold_history [2];

  function automatic int whole_frames(input int value, input int channels);
    int capped;
    capped = value > 32 ? 32 : value;
    return capped - capped % channels;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // line source
      if (line_start) begin
        if (!line_avail) begin
          $error("line_start without a line");
          errors++;
        end else begin
          if (hold_history[0]) begin
            $error("line started during hold");
            errors++;
          end
          if (due_history[1] >= 64) begin
            $error("line started with %0d samples due", due_history[1]);
            errors++;
          end
          streaming_line = pending.pop_front();
          sent_lines.push_back(streaming_line);
          streaming <= 1'b1;
          word_index <= 0;
        end
      end
      if (word_valid && word_ready) begin
        if (word_last) begin
          streaming <= 1'b0;
        end else begin
          word_index <= word_index + 1;
        end
      end
      if (!word_valid || word_ready) begin
        word_offer <= $urandom_range(99) < word_percent;
      end
      if (generate_lines && pending.size() < 3 && $urandom_range(99) < 5) begin
        pending.push_back(new_line());
      end

      // audio source
      if (take) begin
        logic [31:0] samples [$];
        samples.delete();
        if (hold_history[0]) begin
          $error("audio started during hold");
          errors++;
        end
        if (!(due_history[1] >= 64 || (due_history[1] >= 16 && !avail_history[0]))) begin
          $error("audio started with %0d due, line waiting %b", due_history[1], avail_history[0]);
          errors++;
        end
        if (int'(take_count) != whole_frames(due_history[1], int'(frame_channels))) begin
          $error("take of %0d with %0d due and %0d channels", take_count, due_history[1], frame_channels);
          errors++;
        end
        for (int i = 0; i < int'(take_count); i++) begin
          samples.push_back({4'(i % int'(frame_channels)), 4'h0, sample_counter[23:0] + 24'(i)});
        end
        sample_counter <= sample_counter + 32'(take_count);
        take_samples.push_back(samples);
        take_channels.push_back(int'(frame_channels));
        foreach (samples[i]) begin
          sample_queue.push_back(samples[i]);
        end
        due <= due - int'(take_count) + ($urandom_range(99) < frame_percent ? int'(frame_channels) : 0);
      end else if ($urandom_range(99) < frame_percent) begin
        due <= due + int'(frame_channels);
      end
      if (sample_valid && sample_ready) begin
        void'(sample_queue.pop_front());
      end
      if (!sample_valid || sample_ready) begin
        sample_offer <= $urandom_range(99) < sample_percent;
      end

      due_history[1] <= due_history[0];
      due_history[0] <= int'(samples_due);
      avail_history[1] <= avail_history[0];
      avail_history[0] <= line_avail;
      hold_history[1] <= hold_history[0];
      hold_history[0] <= hold;
      tx_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // link monitor
  link_word_t received [$];
  int         payload_left = -1;
  int         expected_sequence = 0;
  int         line_packets = 0;
  int         audio_packets = 0;
  int         lines_counted = 0;
  logic       stalled = 1'b0;
  logic [63:0] stalled_data;

  task automatic check_packet();
    link_word_t expected [$];
    if (received[0][63:60] == 4'h1) begin
      line_item item;
      if (sent_lines.size() == 0) begin
        $error("line packet without a line");
        errors++;
        return;
      end
      item = sent_lines.pop_front();
      line_packet(item.words, item.pixel_count, item.number, item.first, expected_sequence, expected);
      line_packets++;
    end else if (received[0][63:60] == 4'h2) begin
      if (take_samples.size() == 0) begin
        $error("audio packet without a take");
        errors++;
        return;
      end
      audio_packet(take_samples.pop_front(), take_channels.pop_front(), expected_sequence, expected);
      audio_packets++;
    end else begin
      $error("packet type %h", received[0][63:60]);
      errors++;
      return;
    end
    expected_sequence = (expected_sequence + 1) % 65536;
    if (expected.size() != received.size()) begin
      $error("packet of %0d words, expected %0d: header %h, expected %h",
             received.size(), expected.size(), received[0], expected[0]);
      errors++;
    end
    foreach (expected[i]) begin
      if (i < received.size() && expected[i] != received[i]) begin
        $error("packet %0d word %0d: %h, expected %h", expected_sequence - 1, i, received[i], expected[i]);
        errors++;
        break;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (stalled && (!tx_valid || tx_data != stalled_data)) begin
        $error("tx word changed before it was taken");
        errors++;
      end
      stalled <= tx_valid && !tx_ready;
      stalled_data <= tx_data;
      if (idle && (tx_valid || payload_left >= 0)) begin
        $error("idle inside a packet");
        errors++;
      end
      if (st_line_sent) begin
        lines_counted++;
      end
      if (tx_valid && tx_ready) begin
        received.push_back(tx_data);
        if (payload_left < 0) begin
          payload_left = int'(tx_data[15:0]) + 1;
        end else begin
          payload_left--;
          if (payload_left == 0) begin
            check_packet();
            received.delete();
            payload_left = -1;
          end
        end
      end
    end
  end

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    while (!(idle && pending.size() == 0 && !streaming && sample_queue.size() == 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
  endtask

  initial begin
    // reference CRC against CRC-32/MPEG-2 of known bytes
    if (crc_word(32'hFFFF_FFFF, 64'h3132_3334_3536_3738) != 32'h49E3_C2FB
        || crc_word(crc_word(32'hFFFF_FFFF, 64'h0123_4567_89AB_CDEF), 64'hFEDC_BA98_7654_3210) != 32'h16E1_1A02) begin
      $error("reference CRC is wrong");
      errors++;
    end
    #1 rst_n = 1'b0;
    due_history = '{0, 0};
    avail_history = '{1'b0, 1'b0};
    hold_history = '{1'b0, 1'b0};
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      ready_percent = (phase % 3 == 0) ? 100 : 20 + $urandom_range(80);
      word_percent = (phase % 4 == 0) ? 100 : 40 + $urandom_range(60);
      sample_percent = 50 + $urandom_range(50);
      frame_percent = (phase % 5 == 1) ? 0 : $urandom_range(4);
      frame_channels = 4'(1 + $urandom_range(7));
      generate_lines = phase % 5 != 2;
      hold = 1'b0;
      for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
        @(posedge clk);
        if ($urandom_range(999) == 0) begin
          hold = !hold;
        end
      end

      // stop and drain: hold ends the packet, the sources empty
      generate_lines = 1'b0;
      frame_percent = 0;
      hold = 1'b0;
      wait_idle(200000);
      hold = 1'b1;
      repeat (40) @(posedge clk);
      if (!idle || line_start || take) begin
        $error("not idle under hold");
        errors++;
      end
      due = 0;
      repeat (4) @(posedge clk);
      hold = 1'b0;
    end

    if (sent_lines.size() != 0 || take_samples.size() != 0 || pending.size() != 0) begin
      $error("%0d lines and %0d audio packets not received", sent_lines.size(), take_samples.size());
      errors++;
    end
    if (lines_counted != line_packets) begin
      $error("%0d line_sent pulses for %0d line packets", lines_counted, line_packets);
      errors++;
    end
    $display("packetizer_tb: %0d line packets, %0d audio packets, %0d errors", line_packets, audio_packets, errors);
    if (errors == 0 && line_packets > 0 && audio_packets > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
