module clock_reset_tb;
  import hsb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 3.2552;
  localparam real CHAR_HALF = 4.1408;
  localparam real SPI_HALF = 20.0;
  localparam real TEST_HALF = 10.0;

  logic clk_core_in = 1'b0;
  logic clk_char_in = 1'b0;
  logic clk_spi_in = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n_in = 1'b1;
  logic rx_locked = 1'b0;
  logic cfg_rx_reset = 1'b0;
  logic bist_rx_hold = 1'b0;
  logic spi_cs_n = 1'b1;
  logic video_wr_blocked;
  logic audio_wr_blocked;

  logic [SUBTREES-1:0] clk_tree;
  logic core_rst_n;
  logic char_rst_n;
  logic rx_request;
  logic decoder_rst_n;
  logic spi_frame_rst_n;
  logic spi_hold_rst_n;

  logic functional_clocks = 1'b1;
  logic spi_running = 1'b0;

  always #(CORE_HALF) clk_core_in = functional_clocks && !clk_core_in;

  initial begin
    #1.3;
    forever #(CHAR_HALF) clk_char_in = functional_clocks && !clk_char_in;
  end

  always #(SPI_HALF) clk_spi_in = spi_running && !clk_spi_in;

  clock_reset u_dut (
    .clk_core_in(clk_core_in),
    .clk_char_in(clk_char_in),
    .clk_spi_in(clk_spi_in),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n_in(rst_n_in),
    .rx_locked(rx_locked),
    .cfg_rx_reset(cfg_rx_reset),
    .bist_rx_hold(bist_rx_hold),
    .spi_cs_n(spi_cs_n),
    .video_wr_blocked(video_wr_blocked),
    .audio_wr_blocked(audio_wr_blocked),
    .clk_tree(clk_tree),
    .core_rst_n(core_rst_n),
    .char_rst_n(char_rst_n),
    .rx_request(rx_request),
    .decoder_rst_n(decoder_rst_n),
    .spi_frame_rst_n(spi_frame_rst_n),
    .spi_hold_rst_n(spi_hold_rst_n)
  );

  int errors = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // FIFO handshake model
  // the char side raises its request on rx_request and drops it once the core
  // has acknowledged and rx_request has fallen, as the receive FIFOs do
  logic fifo_request = 1'b0;
  logic acknowledge_char;
  logic request_core;
  logic acknowledge = 1'b0;
  logic core_delay = 1'b0;

  always @(posedge clk_tree[TREE_DECODER] or negedge char_rst_n) begin
    if (!char_rst_n) begin
      fifo_request <= 1'b0;
    end else if (!fifo_request && !acknowledge_char && rx_request) begin
      fifo_request <= 1'b1;
    end else if (fifo_request && acknowledge_char && !rx_request) begin
      fifo_request <= 1'b0;
    end
  end

  hsb_sync u_request_sync (.clk(clk_tree[TREE_LINE_BUFFER]), .rst_n(core_rst_n), .d(fifo_request), .q(request_core));
  hsb_sync u_acknowledge_sync (.clk(clk_tree[TREE_DECODER]), .rst_n(char_rst_n), .d(acknowledge), .q(acknowledge_char));

  always @(posedge clk_tree[TREE_LINE_BUFFER] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_delay <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_delay <= request_core;
      acknowledge <= core_delay;
    end
  end

  assign video_wr_blocked = rx_request || fifo_request || acknowledge_char;
  assign audio_wr_blocked = video_wr_blocked;

  // decoder reset rules, checked on every change
  logic char_edge_seen = 1'b0;

  always @(posedge clk_char_in) begin
    char_edge_seen = 1'b1;
    #1.0;
    char_edge_seen = 1'b0;
  end

  always @(rx_request or video_wr_blocked or decoder_rst_n) begin
    #0.2;
    if (!test_mode && (rx_request || video_wr_blocked) && decoder_rst_n) begin
      $error("decoder_rst_n high with rx_request %b, wr_blocked %b", rx_request, video_wr_blocked);
      errors++;
    end
  end

  always @(posedge decoder_rst_n) begin
    if (!test_mode && !char_edge_seen) begin
      $error("decoder_rst_n released away from a clk_char edge");
      errors++;
    end
  end

  // shift-group pulses seen since the last test_clk edge
  logic [SUBTREES-1:0] tree_pulsed = '0;

  for (genvar t = 0; t < SUBTREES; t++) begin : watch
    always @(posedge clk_tree[t]) begin
      tree_pulsed[t] = 1'b1;
    end
  end

  function automatic logic [SUBTREES-1:0] group_trees(input int group);
    logic [SUBTREES-1:0] trees;
    for (int t = 0; t < SUBTREES; t++) begin
      trees[t] = TREE_GROUP[t] == 2'(group);
    end
    return trees;
  endfunction

  // one test_clk cycle; expected is the set of subtrees that must pulse
  task automatic test_cycle(input logic [SUBTREES-1:0] expected, input string what);
    tree_pulsed = '0;
    test_clk = 1'b1;
    #(TEST_HALF);
    test_clk = 1'b0;
    #(TEST_HALF);
    if (tree_pulsed !== expected) begin
      $error("%s: subtrees %b pulsed, expected %b", what, tree_pulsed, expected);
      errors++;
    end
  endtask

  task automatic shift_load(input int cycles);
    scan_en = 1'b1;
    #(TEST_HALF);
    for (int i = 0; i < cycles; i++) begin
      test_cycle(group_trees(i % 4), $sformatf("shift cycle %0d", i));
    end
    scan_en = 1'b0;
    #(TEST_HALF);
  endtask

  task automatic capture;
    test_cycle('1, "capture");
  endtask

  int functional_edges [SUBTREES];
  int core_edges;
  int char_edges;
  int spi_edges;

  always @(posedge clk_core_in) core_edges++;
  always @(posedge clk_char_in) char_edges++;
  always @(posedge clk_spi_in) spi_edges++;

  for (genvar t = 0; t < SUBTREES; t++) begin : count
    always @(posedge clk_tree[t]) begin
      functional_edges[t]++;
    end
  end

  time start;

  initial begin
    // chip reset
    #0.1;
    rst_n_in = 1'b0;
    #5;
    check(!core_rst_n && !char_rst_n && rx_request && !decoder_rst_n && !spi_frame_rst_n && !spi_hold_rst_n,
          "resets during rst_n");
    #200;
    @(posedge clk_core_in);
    #1.0;
    rst_n_in = 1'b1;
    #0.5;
    check(spi_hold_rst_n && !spi_frame_rst_n, "spi resets after rst_n with spi_cs_n high");
    @(posedge clk_core_in);
    #0.1;
    check(!core_rst_n, "core_rst_n one edge after rst_n");
    @(posedge clk_core_in);
    #0.1;
    check(core_rst_n, "core_rst_n two edges after rst_n");
    repeat (3) @(posedge clk_char_in);
    check(char_rst_n, "char_rst_n released");
    check(rx_request && !decoder_rst_n, "receive path held without lock");

    // spi frame reset follows spi_cs_n
    spi_cs_n = 1'b0;
    #0.5;
    check(spi_frame_rst_n, "spi_frame_rst_n in a frame");
    spi_cs_n = 1'b1;
    #0.5;
    check(!spi_frame_rst_n, "spi_frame_rst_n after the frame");

    // lock releases the receive path through the handshake
    rx_locked = 1'b1;
    repeat (2) @(posedge clk_char_in);
    #0.1;
    check(!rx_request, "rx_request two char edges after lock");
    wait (decoder_rst_n);
    check(!video_wr_blocked, "decoder released with the FIFOs blocked");

    // functional clocks reach every subtree
    #1;
    for (int t = 0; t < SUBTREES; t++) functional_edges[t] = 0;
    core_edges = 0;
    char_edges = 0;
    spi_edges = 0;
    spi_running = 1'b1;
    #2000;
    spi_running = 1'b0;
    #50;
    for (int t = 0; t < SUBTREES; t++) begin
      int expected;
      if (t == TREE_DECODER || t == TREE_AUDIO_CHAR || t == TREE_VIDEO_CHAR) expected = char_edges;
      else if (t == TREE_SPI) expected = spi_edges;
      else expected = core_edges;
      check(functional_edges[t] == expected, $sformatf("subtree %0d: %0d edges, expected %0d", t, functional_edges[t],
            expected));
    end

    // loss of lock resets the receive path at once
    @(posedge clk_char_in);
    #2.0;
    rx_locked = 1'b0;
    #0.3;
    check(rx_request && !decoder_rst_n, "loss of lock not asynchronous");
    #100;
    rx_locked = 1'b1;
    wait (decoder_rst_n);
    #100;

    // the software and bist requests hold the decoder until the core lets go
    for (int source = 0; source < 2; source++) begin
      @(posedge clk_core_in);
      if (source == 0) cfg_rx_reset <= 1'b1;
      else bist_rx_hold <= 1'b1;
      repeat (6) @(posedge clk_char_in);
      #0.1;
      check(rx_request && !decoder_rst_n, "request not taken within four char cycles");
      repeat (20) @(posedge clk_core_in);
      check(!decoder_rst_n && acknowledge, "decoder left during the request");
      @(posedge clk_core_in);
      cfg_rx_reset <= 1'b0;
      bist_rx_hold <= 1'b0;
      start = $time;
      wait (!rx_request);
      check(!decoder_rst_n, "decoder released with rx_request");
      wait (decoder_rst_n);
      check(!acknowledge_char && !fifo_request, "decoder released before the FIFOs");
      #100;
    end

    // test mode: every reset is rst_n, nothing else resets
    functional_clocks = 1'b0;
    #20;
    test_mode = 1'b1;
    rx_locked = 1'b0;
    cfg_rx_reset = 1'b1;
    bist_rx_hold = 1'b1;
    spi_cs_n = 1'b1;
    #5;
    check(core_rst_n && char_rst_n && decoder_rst_n && spi_frame_rst_n && spi_hold_rst_n && !rx_request,
          "test mode with rst_n high");
    rst_n_in = 1'b0;
    #0.5;
    check(!core_rst_n && !char_rst_n && !decoder_rst_n && !spi_frame_rst_n && !spi_hold_rst_n && !rx_request,
          "test mode with rst_n low");
    rst_n_in = 1'b1;
    #0.5;
    check(core_rst_n && char_rst_n && decoder_rst_n && spi_frame_rst_n && spi_hold_rst_n && !rx_request,
          "test mode after rst_n");

    // no functional clock reaches a subtree in test mode
    for (int t = 0; t < SUBTREES; t++) functional_edges[t] = 0;
    functional_clocks = 1'b1;
    spi_running = 1'b1;
    #500;
    functional_clocks = 1'b0;
    spi_running = 1'b0;
    #20;
    for (int t = 0; t < SUBTREES; t++) begin
      check(functional_edges[t] == 0, $sformatf("subtree %0d clocked by its functional clock in test mode", t));
    end

    // capture, then loads with scan_en toggling between them
    capture();
    shift_load(12);
    capture();
    shift_load(8);
    capture();
    capture();
    shift_load(6);
    capture();
    shift_load(4);

    // a reset in shift restarts at group 0
    scan_en = 1'b1;
    #(TEST_HALF);
    test_cycle(group_trees(0), "shift before reset");
    test_cycle(group_trees(1), "shift before reset");
    rst_n_in = 1'b0;
    #1;
    rst_n_in = 1'b1;
    #(TEST_HALF);
    test_cycle(group_trees(0), "shift after reset");
    scan_en = 1'b0;
    #(TEST_HALF);

    // functional mode again: the shift gates stay closed
    test_mode = 1'b0;
    #(TEST_HALF);
    test_cycle('0, "test_clk in functional mode");

    if (errors == 0) begin
      $display("clock_reset_tb PASS");
    end else begin
      $display("clock_reset_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
