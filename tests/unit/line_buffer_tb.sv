`timescale 1ns / 1ps

module line_buffer_tb;

  import link_reference_pkg::*;

  // a pair reaches the status outputs three cycles after it is presented, and the pixel count of
  // st_last_line one cycle later
  localparam int STATUS_DELAY = 3;
  localparam int LONG_PAIR = 1280;

  class line_item;
    int          pixel_count;
    int          number;
    bit          first;
    logic [23:0] pixels [$];
    int          lost_at = -1;
    int          held_at = -1;
    int          truncate_at = -1;
    bit          overrun = 1'b0;
    bit          dropped = 1'b0;
    bit          alone = 1'b0;
    longint      last_cycle;
  endclass

  class pair_event;
    line_item line;
    int       index;
  endclass

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         single_lane = 1'b0;
  logic         lane0_valid = 1'b0;
  logic [23:0]  lane0_pixel = '0;
  logic [4:0]   lane0_flags = '0;
  logic         lane1_valid = 1'b0;
  logic [23:0]  lane1_pixel = '0;
  logic [4:0]   lane1_flags = '0;
  logic         rx_held = 1'b0;
  logic         line_avail;
  logic [11:0]  line_pixels;
  logic [11:0]  line_number;
  logic         line_first;
  logic         line_start;
  logic         word_valid;
  logic [47:0]  word_data;
  logic         word_last;
  logic         word_ready;
  logic         mem_block = 1'b0;
  logic         slots_clear = 1'b0;
  logic         lb_idle;
  logic         bist_en = 1'b0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic [47:0]  bist_din = '0;
  logic [719:0] bist_dout;
  logic         st_drop_overrun;
  logic         st_drop_long;
  logic         st_drop_rate;
  logic         st_too_fast;
  logic [27:0]  st_last_line;

  logic [63:0]  tx_data;
  logic         tx_valid;
  logic         tx_ready = 1'b1;
  logic         hold = 1'b0;
  logic         idle;
  logic         st_line_sent;
  logic         take;
  logic [5:0]   take_count;
  logic         sample_ready;

  line_buffer dut (.clk_bank({5{clk}}), .*);

  packetizer u_packetizer (
    .clk(clk),
    .rst_n(rst_n),
    .line_avail(line_avail),
    .line_pixels(line_pixels),
    .line_number(line_number),
    .line_first(line_first),
    .line_start(line_start),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .word_ready(word_ready),
    .samples_due(10'd0),
    .frame_channels(4'd2),
    .take(take),
    .take_count(take_count),
    .sample_valid(1'b0),
    .sample_data(32'h0),
    .sample_ready(sample_ready),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .hold(hold),
    .idle(idle),
    .st_line_sent(st_line_sent)
  );

  always #3.255 clk = !clk;

  int     errors = 0;
  longint cycle = 0;
  int     gap_percent = 0;
  int     ready_percent = 100;
  int     inject_percent = 0;
  int     long_percent = 0;
  int     frame_length = 6;
  int     next_number = 0;
  bit     force_long = 1'b0;
  bit     after_truncation = 1'b0;

  // pair presented in this cycle and the ones before
  pair_event presented;
  pair_event history [STATUS_DELAY];

  // model
  line_item expected [$];
  line_item writer_line;
  int       lines_in_frame = 0;
  int       frame_lines = 0;
  int       last_pixels = 0;
  int       ending_pixels = -1;
  int       sent = 0;
  int       overruns = 0;
  int       longs = 0;
  int       rates = 0;
  int       holds = 0;
  longint   latency_min = 1000000;
  longint   latency_max = 0;
  bit       latency_open = 1'b0;

  function automatic line_item new_line();
    line_item item;
    int       choice;
    item = new();
    choice = $urandom_range(99);
    if (choice < long_percent || force_long) begin
      force_long = 1'b0;
      item.pixel_count = 2561 + $urandom_range(200);
    end else if (choice < 30) begin
      item.pixel_count = 2 + $urandom_range(14);
    end else if (choice < 85) begin
      item.pixel_count = 17 + $urandom_range(600);
    end else begin
      item.pixel_count = 2000 + $urandom_range(560);
    end
    item.number = next_number;
    item.first = next_number == 0;
    next_number = (next_number + 1) % frame_length;
    for (int i = 0; i < item.pixel_count; i++) begin
      item.pixels.push_back(24'($urandom));
    end
    if (after_truncation) begin
      // a lost first pair ends the unfinished line before it
      if ($urandom_range(1) == 0) begin
        item.lost_at = 0;
      end
    end else if (item.pixel_count <= 2560 && $urandom_range(99) < inject_percent) begin
      case ($urandom_range(2))
        0: item.lost_at = $urandom_range((item.pixel_count - 1) / 2);
        1: item.held_at = item.pixel_count > 4 ? 1 + $urandom_range((item.pixel_count - 1) / 2 - 1) : -1;
        default: item.truncate_at = item.pixel_count > 4 ? 1 + $urandom_range((item.pixel_count - 1) / 2 - 1) : -1;
      endcase
    end
    after_truncation = item.truncate_at >= 0;
    return item;
  endfunction

  // pixel source
  task automatic present(input line_item item, input int index, input bit completes);
    presented = null;
    if (completes) begin
      presented = new();
      presented.line = item;
      presented.index = index;
    end
  endtask

  function automatic logic [4:0] flags(input line_item item, input int pixel);
    logic [4:0] value;
    value = '0;
    value[0] = pixel == 0;
    value[1] = pixel == item.pixel_count - 1;
    value[2] = item.first;
    value[3] = item.lost_at == pixel / 2;
    value[4] = pixel % 2 == 1;
    return value;
  endfunction

  task automatic send_line(input line_item item);
    int pairs;
    pairs = (item.pixel_count + 1) / 2;
    for (int k = 0; k < pairs; k++) begin
      if (item.truncate_at == k) begin
        break;
      end
      if (item.held_at == k) begin
        // the pairs already presented reach the writer before the reset
        repeat (STATUS_DELAY) begin
          @(negedge clk);
          lane0_valid = 1'b0;
          lane1_valid = 1'b0;
          present(item, k, 1'b0);
        end
        rx_held = 1'b1;
        item.dropped = 1'b1;
        writer_line = null;
        holds++;
        repeat (3 + $urandom_range(8)) @(negedge clk);
        rx_held = 1'b0;
        return;
      end
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        lane0_valid = 1'b0;
        lane1_valid = 1'b0;
        present(item, k, 1'b0);
      end
      if (!single_lane) begin
        @(negedge clk);
        lane0_valid = 1'b1;
        lane0_pixel = item.pixels[2*k];
        lane0_flags = flags(item, 2*k);
        lane1_valid = 1'b1;
        lane1_pixel = (2*k + 1 < item.pixel_count) ? item.pixels[2*k+1] : 24'($urandom);
        lane1_flags = flags(item, 2*k + 1);
        present(item, k, 1'b1);
      end else begin
        for (int p = 2*k; p < 2*k + 2 && p < item.pixel_count; p++) begin
          while (p % 2 == 1 && $urandom_range(99) < gap_percent) begin
            @(negedge clk);
            lane0_valid = 1'b0;
            present(item, k, 1'b0);
          end
          @(negedge clk);
          lane0_valid = 1'b1;
          lane0_pixel = item.pixels[p];
          lane0_flags = flags(item, p);
          lane1_valid = 1'b0;
          present(item, k, p % 2 == 1 || p == item.pixel_count - 1);
        end
      end
    end
    @(negedge clk);
    lane0_valid = 1'b0;
    lane1_valid = 1'b0;
    present(item, 0, 1'b0);
  endtask

  // status pulses against the pair that caused them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    tx_ready <= $urandom_range(99) < ready_percent;
    if (rst_n) begin
      pair_event source;
      bit overrun_now;
      source = history[STATUS_DELAY - 1];
      overrun_now = 1'b0;
      if (ending_pixels >= 0) begin
        last_pixels = ending_pixels;
        ending_pixels = -1;
      end
      if (st_drop_overrun) begin
        overruns++;
        if (source == null || source.index != 0) begin
          $error("overrun pulse without a first pair");
          errors++;
        end else begin
          source.line.overrun = 1'b1;
          source.line.dropped = 1'b1;
          overrun_now = 1'b1;
          if (expected.size() < 3) begin
            $error("overrun with %0d lines waiting", expected.size());
            errors++;
          end
        end
      end
      if (source != null) begin
        line_item item;
        bit lost_pair;
        bit long_pair;
        item = source.line;
        lost_pair = item.lost_at == source.index;
        long_pair = item.pixel_count > 2560 && source.index == LONG_PAIR && !item.overrun;
        if (st_too_fast != lost_pair) begin
          $error("too_fast %b at pair %0d of line %0d", st_too_fast, source.index, item.number);
          errors++;
        end
        if (source.index == 0 && st_drop_overrun && writer_line != null) begin
          $error("overrun while line %0d is unfinished", writer_line.number);
          errors++;
        end
        if (st_drop_rate != (lost_pair && writer_line != null && (source.index == 0 || writer_line == item))) begin
          $error("drop_rate %b at pair %0d", st_drop_rate, source.index);
          errors++;
        end
        if (source.index == 0) begin
          if (writer_line != null) begin
            writer_line.dropped = 1'b1;
          end
          writer_line = item.overrun ? null : item;
        end
        if (st_drop_long != long_pair) begin
          $error("drop_long %b at pair %0d of %0d pixels", st_drop_long, source.index, item.pixel_count);
          errors++;
        end
        rates += int'(st_drop_rate);
        longs += int'(st_drop_long);
        if (lost_pair && source.index > 0 || long_pair) begin
          item.dropped = 1'b1;
          if (writer_line == item) begin
            writer_line = null;
          end
        end
        if (source.index == 0) begin
          if (item.first) begin
            frame_lines = lines_in_frame;
            lines_in_frame = 0;
          end
          lines_in_frame++;
        end
        if (source.index == (item.pixel_count + 1) / 2 - 1 && !item.dropped) begin
          item.last_cycle = cycle - STATUS_DELAY;
          item.alone = expected.size() == 0 && ready_percent == 100 && !u_packetizer.tx_valid;
          expected.push_back(item);
          ending_pixels = item.pixel_count;
          writer_line = null;
        end
      end else if (st_drop_rate || st_drop_long || st_too_fast || (st_drop_overrun && !overrun_now)) begin
        $error("status pulse without a pair");
        errors++;
      end
      if (st_last_line != {12'(frame_lines), 4'h0, 12'(last_pixels)}) begin
        $error("st_last_line %h, expected %0d lines and %0d pixels", st_last_line, frame_lines, last_pixels);
        errors++;
      end
      for (int i = STATUS_DELAY - 1; i > 0; i--) begin
        history[i] = history[i-1];
      end
      history[0] = presented;
    end
  end

  // link monitor
  link_word_t received [$];
  int         payload_left = -1;
  int         expected_sequence = 0;
  logic       stalled = 1'b0;
  logic [63:0] stalled_data;

  task automatic check_packet();
    link_word_t  reference [$];
    pixel_word_t words [$];
    line_item    item;
    if (received[0][63:60] != 4'h1 || expected.size() == 0) begin
      $error("unexpected packet %h", received[0]);
      errors++;
      return;
    end
    item = expected.pop_front();
    for (int k = 0; k < (item.pixel_count + 1) / 2; k++) begin
      words.push_back(pack_word(item, k));
    end
    line_packet(words, item.pixel_count, item.number, item.first, expected_sequence, reference);
    expected_sequence++;
    sent++;
    if (reference.size() != received.size()) begin
      $error("line %0d: %0d words, expected %0d: header %h, expected %h",
             item.number, received.size(), reference.size(), received[0], reference[0]);
      errors++;
      return;
    end
    foreach (reference[i]) begin
      if (reference[i] != received[i]) begin
        $error("line %0d of %0d pixels, word %0d: %h, expected %h",
               item.number, item.pixel_count, i, received[i], reference[i]);
        errors++;
        break;
      end
    end
  endtask

  function automatic pixel_word_t pack_word(input line_item item, input int k);
    return {item.pixels[2*k], (2*k + 1 < item.pixel_count) ? item.pixels[2*k+1] : 24'h0};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (stalled && (!tx_valid || tx_data != stalled_data)) begin
        $error("tx word changed before it was taken");
        errors++;
      end
      stalled <= tx_valid && !tx_ready;
      stalled_data <= tx_data;
      if (tx_valid && tx_ready) begin
        received.push_back(tx_data);
        if (payload_left < 0) begin
          payload_left = int'(tx_data[15:0]) + 1;
        end else begin
          if (received.size() == 2 && expected.size() > 0 && expected[0].alone) begin
            longint latency;
            latency = cycle - expected[0].last_cycle;
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
          end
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

  bit bist_request = 1'b0;
  bit source_busy = 1'b0;

  task automatic run_lines(input int count);
    for (int i = 0; i < count; i++) begin
      line_item item;
      while (bist_request) begin
        @(negedge clk);
      end
      source_busy = 1'b1;
      item = new_line();
      send_line(item);
      source_busy = 1'b0;
      repeat ($urandom_range(40)) @(negedge clk);
    end
    if (after_truncation) begin
      send_line(new_line());
    end
  endtask

  task automatic drain();
    int count;
    count = 0;
    while (!(expected.size() == 0 && lb_idle && idle && !line_avail) && count < 100000) begin
      @(negedge clk);
      count++;
    end
    if (count >= 100000) begin
      $error("not drained: %0d lines waiting", expected.size());
      errors++;
    end
  endtask

  // BIST entry and exit as the controller runs it
  task automatic bist_visit(input bit violate);
    logic [47:0] pattern;
    hold = 1'b1;
    repeat (STATUS_DELAY + 1) @(negedge clk);
    rx_held = 1'b1;
    writer_line = null;
    while (!(lb_idle && idle)) begin
      @(negedge clk);
    end
    mem_block = 1'b1;
    @(negedge clk);
    bist_en = 1'b1;
    bist_men = violate;
    @(negedge clk);
    pattern = {$urandom, $urandom};
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_addr = 8'(7 + $urandom_range(200));
    bist_din = pattern;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk);
    bist_ren = 1'b0;
    bist_men = 1'b0;
    // the bank registers the bist bus once more, so the word arrives a cycle later
    @(negedge clk);
    @(negedge clk);
    for (int m = 0; m < 15; m++) begin
      if (bist_dout[48*m +: 48] != pattern) begin
        $error("BIST read of macro %0d: %h, expected %h", m, bist_dout[48*m +: 48], pattern);
        errors++;
      end
    end
    bist_en = 1'b0;
    @(negedge clk);
    @(negedge clk);
    slots_clear = 1'b1;
    expected.delete();
    @(negedge clk);
    slots_clear = 1'b0;
    mem_block = 1'b0;
    hold = 1'b0;
    rx_held = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    presented = null;
    #1 rst_n = 1'b0;
    for (int i = 0; i < STATUS_DELAY; i++) begin
      history[i] = null;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int mode = 0; mode < 2; mode++) begin
      single_lane = mode == 1;
      next_number = 0;
      frame_length = 3 + $urandom_range(9);

      // plain lines, the link always ready
      gap_percent = 0;
      ready_percent = 100;
      inject_percent = 0;
      long_percent = 0;
      run_lines(20);
      drain();

      // lost pixels, receive-path resets and long lines, with backpressure
      inject_percent = 30;
      long_percent = 5;
      force_long = 1'b1;
      gap_percent = 20;
      ready_percent = 60;
      run_lines(40);
      drain();

      // a stalled link fills every slot
      inject_percent = 10;
      long_percent = 0;
      gap_percent = 0;
      fork
        run_lines(30);
        begin
          ready_percent = 0;
          repeat (6000) @(negedge clk);
          ready_percent = 100;
        end
      join
      drain();

      // BIST in the middle of traffic, then traffic again
      ready_percent = 80;
      fork
        run_lines(6);
        begin
          repeat (200) @(negedge clk);
          bist_request = 1'b1;
          while (source_busy) begin
            @(negedge clk);
          end
          bist_visit($test$plusargs("bist_violation"));
          bist_request = 1'b0;
        end
      join
      next_number = 0;
      run_lines(12);
      drain();
    end

    $display("line_buffer_tb: %0d lines sent, %0d overrun, %0d long, %0d rate, %0d held; first word %0d to %0d cycles after the last pixel; %0d errors",
             sent, overruns, longs, rates, holds, latency_min, latency_max, errors);
    if (errors == 0 && sent > 0 && overruns > 0 && longs > 0 && rates > 0 && holds > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
