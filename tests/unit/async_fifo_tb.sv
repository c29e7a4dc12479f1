`timescale 1ps / 1ps

module async_fifo_tb;

  localparam int DEPTH_LOG2 = 4;
  localparam int W = 32;
  localparam int TRANSFER = 48;
  localparam int PASSES = 12;

  typedef struct packed {
    logic [15:0] generation;
    logic [15:0] sequence_number;
  } entry_t;

  logic   wr_clk = 1'b0;
  logic   rd_clk = 1'b0;
  logic   wr_rst_n = 1'b1;
  logic   rd_rst_n = 1'b1;
  logic   wr_request = 1'b0;
  logic   wr_blocked;
  logic   wr_valid = 1'b0;
  entry_t wr_data = '0;
  logic   wr_dropped;
  logic   rd_valid;
  logic   rd_ready = 1'b0;
  entry_t rd_data;
  logic   rd_held;

  int wr_half = 4000;
  int rd_half = 3255;

  hsb_async_fifo #(
    .W(W),
    .DEPTH_LOG2(DEPTH_LOG2)
  ) dut (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_request(wr_request),
    .wr_blocked(wr_blocked),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_dropped(wr_dropped),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_held(rd_held)
  );

  always #(wr_half) wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  // video_cdc: the word after a drop carries lost
  logic        video_valid = 1'b0;
  logic [51:0] video_word = '0;
  logic        video_blocked;
  logic        video_out_valid;
  logic        video_ready = 1'b0;
  logic [52:0] video_out;
  logic        video_held;

  video_cdc u_video_cdc (
    .clk_char(wr_clk),
    .char_rst_n(wr_rst_n),
    .rx_request(1'b0),
    .wr_blocked(video_blocked),
    .vid_valid(video_valid),
    .vid_data(video_word),
    .clk_core(rd_clk),
    .core_rst_n(rd_rst_n),
    .rd_valid(video_out_valid),
    .rd_ready(video_ready),
    .rd_data(video_out),
    .rd_held(video_held)
  );

  // reference: entries in write order
  entry_t expected [$];
  logic [15:0] write_generation = '0;
  logic [15:0] read_generation = '0;
  logic [15:0] next_sequence = '0;
  logic        blocked_seen = 1'b0;
  logic        held_seen = 1'b0;
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int drops = 0;
  int discards = 0;
  int resets = 0;
  int holds = 0;
  int write_percent = 80;
  int read_percent = 80;
  logic active = 1'b0;
  int write_cycle = 0;
  int request_cycle = -1;
  int request_length = 0;

  // write side
  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_valid && !wr_blocked && !wr_dropped) begin
        expected.push_back(wr_data);
        next_sequence <= next_sequence + 16'd1;
        writes++;
      end
      if (wr_dropped) begin
        drops++;
        if (!wr_valid || wr_blocked) begin
          $error("drop pulse without a write");
          errors++;
        end
      end
      if (wr_blocked && !blocked_seen) begin
        write_generation <= write_generation + 16'd1;
        resets++;
      end
      blocked_seen <= wr_blocked;

      if (request_cycle >= 0 && write_cycle >= request_cycle && write_cycle < request_cycle + request_length) begin
        wr_request <= 1'b1;
      end else begin
        wr_request <= 1'b0;
      end
      write_cycle <= write_cycle + 1;

      wr_valid <= active && write_cycle < TRANSFER && $urandom_range(99) < write_percent;
      wr_data <= '{
        generation: write_generation,
        sequence_number: (wr_valid && !wr_blocked && !wr_dropped) ? next_sequence + 16'd1 : next_sequence
      };
    end
  end

  // read side: once a hold begins, only entries written after the block may appear
  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      // the write side is still blocked when a hold begins
      if (rd_held && !held_seen) begin
        read_generation <= write_generation;
        holds++;
      end
      held_seen <= rd_held;
      if (rd_held && rd_valid) begin
        $error("rd_valid during a hold");
        errors++;
      end
      if (rd_valid && rd_ready) begin
        reads++;
        if (rd_data.generation < read_generation) begin
          $error("stale entry %0d of generation %0d read in generation %0d",
                 rd_data.sequence_number, rd_data.generation, read_generation);
          errors++;
        end
        while (expected.size() > 0 && expected[0].generation != rd_data.generation
               && expected[0].generation < read_generation) begin
          void'(expected.pop_front());
          discards++;
        end
        if (expected.size() == 0) begin
          $error("read from an empty FIFO: %h", rd_data);
          errors++;
        end else if (expected[0] != rd_data) begin
          $error("read %h, expected %h", rd_data, expected[0]);
          errors++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
      end
      rd_ready <= $urandom_range(99) < read_percent;
    end
  end

  task automatic chip_reset();
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    expected.delete();
    write_generation = '0;
    read_generation = '0;
    blocked_seen = 1'b0;
    held_seen = 1'b0;
    repeat (3) @(posedge wr_clk);
    repeat (3) @(posedge rd_clk);
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
  endtask

  function automatic int pending();
    int count;
    count = 0;
    foreach (expected[i]) begin
      if (expected[i].generation >= read_generation) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_settled();
    int timeout;
    int quiet;
    timeout = 0;
    quiet = 0;
    while (quiet < 20 && timeout < 5000) begin
      @(negedge rd_clk);
      timeout++;
      if (!wr_blocked && !rd_held && !wr_request && !rd_valid && pending() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (timeout >= 5000) begin
      $error("not settled: blocked %b, held %b, %0d entries pending", wr_blocked, rd_held, pending());
      errors++;
    end
  endtask

  task automatic check_video_cdc();
    int taken;
    int lost_words;
    // 40 words into the 16-entry FIFO with the core side stopped
    for (int i = 0; i < 40; i++) begin
      @(negedge wr_clk);
      video_valid = 1'b1;
      video_word = 52'(i);
    end
    @(negedge wr_clk);
    video_valid = 1'b0;
    repeat (40) @(negedge rd_clk);
    video_ready = 1'b1;
    taken = 0;
    lost_words = 0;
    repeat (60) begin
      @(posedge rd_clk);
      if (video_out_valid) begin
        if (video_out[52] || int'(video_out[51:0]) != taken) begin
          $error("video_cdc word %0d: %h", taken, video_out);
          errors++;
        end
        taken++;
      end
    end
    video_ready = 1'b0;
    if (taken != 16) begin
      $error("video_cdc gave %0d words, expected 16", taken);
      errors++;
    end
    // the next word accepted after the drops
    @(negedge wr_clk);
    video_valid = 1'b1;
    video_word = 52'hA;
    @(negedge wr_clk);
    video_valid = 1'b0;
    repeat (20) @(negedge rd_clk);
    video_ready = 1'b1;
    repeat (20) begin
      @(posedge rd_clk);
      if (video_out_valid) begin
        lost_words += int'(video_out[52]);
        if (video_out[51:0] != 52'hA || !video_out[52]) begin
          $error("video_cdc word after the drops: %h", video_out);
          errors++;
        end
      end
    end
    video_ready = 1'b0;
    if (lost_words != 1) begin
      $error("video_cdc: %0d words marked lost, expected 1", lost_words);
      errors++;
    end
  endtask

  initial begin
    #1 chip_reset();
    check_video_cdc();
    for (int pass = 0; pass < PASSES; pass++) begin
      wr_half = 1500 + $urandom_range(6000);
      rd_half = 1500 + $urandom_range(6000);
      write_percent = 30 + $urandom_range(70);
      read_percent = 20 + $urandom_range(80);
      if (pass % 4 == 3) begin
        chip_reset();
      end

      // a receive-path reset in every cycle of a transfer
      for (int k = 0; k < TRANSFER + 24; k++) begin
        @(negedge wr_clk);
        request_cycle = k;
        request_length = 1 + $urandom_range(6);
        write_cycle = 0;
        active = 1'b1;
        repeat (TRANSFER + 32) @(negedge wr_clk);
        // sometimes a second request on the tail of the first
        if ($urandom_range(3) == 0) begin
          request_cycle = write_cycle + $urandom_range(8);
          request_length = 1 + $urandom_range(3);
          repeat (12) @(negedge wr_clk);
        end
        active = 1'b0;
        request_cycle = -1;
        wait_settled();
        if (expected.size() > 0) begin
          while (expected.size() > 0 && expected[0].generation < read_generation) begin
            void'(expected.pop_front());
            discards++;
          end
          if (expected.size() > 0) begin
            $error("%0d entries never read, first %h", expected.size(), expected[0]);
            errors++;
            expected.delete();
          end
        end
      end
    end

    if (holds < resets) begin
      $error("%0d blocks against %0d holds", resets, holds);
      errors++;
    end
    $display("async_fifo_tb: %0d writes, %0d reads, %0d discarded, %0d dropped, %0d receive-path resets, %0d errors",
             writes, reads, discards, drops, resets, errors);
    if (errors == 0 && resets > 0 && reads > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
