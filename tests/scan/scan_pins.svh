  // chip pins, held as on a tester: no functional clock, rx_locked low
  // (the RX PHY model is never locked) and spi_cs_n high
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire link_p;
  wire link_n;

  hsb_chip dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdmi_clk_p(1'b0),
    .hdmi_clk_n(1'b1),
    .hdmi_d_p(3'b000),
    .hdmi_d_n(3'b111),
    .link_p(link_p),
    .link_n(link_n)
  );

  logic [7:0] shifted_out;

  // subtree clocks at their root muxes
  wire [hsb_pkg::SUBTREES-1:0] subtree_clock = {
    dut.\u_core.u_clock_reset.subtree[17].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[16].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[15].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[14].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[13].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[12].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[11].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[10].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[9].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[8].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[7].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[6].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[5].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[4].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[3].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[2].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[1].u_mux.u_mux .X,
    dut.\u_core.u_clock_reset.subtree[0].u_mux.u_mux .X
  };

  // test_clk rising edge within the current shift sequence, and the edges of all of them
  int shift_edge = -1;
  int shift_edges = 0;

  // rx_locked at the RX PHY model and spi_cs_n behind its pad, at every
  // test_clk period and at every change between
  int condition_samples = 0;
  int rx_locked_faults = 0;
  int spi_cs_n_faults = 0;

  task automatic sample_conditions();
    condition_samples++;
    rx_locked_faults += dut.u_rx_phy.rx_locked !== 1'b0;
    spi_cs_n_faults += dut.u_pad_spi_cs_n.p2c !== 1'b1;
  endtask

  always @(dut.u_rx_phy.rx_locked or dut.u_pad_spi_cs_n.p2c)
    if ($time > 0)
      sample_conditions();

  function automatic int check_conditions();
    int failed = 0;
    if (condition_samples == 0) begin
      $display("test conditions: never sampled: FAIL");
      return 1;
    end
    if (rx_locked_faults == 0) begin
      $display("rx_locked: low in all %0d samples: pass", condition_samples);
    end else begin
      $display("rx_locked: not low in %0d of %0d samples: FAIL", rx_locked_faults, condition_samples);
      failed++;
    end
    if (spi_cs_n_faults == 0) begin
      $display("spi_cs_n: high at the pad's core side in all %0d samples: pass", condition_samples);
    end else begin
      $display("spi_cs_n: not high at the pad's core side in %0d of %0d samples: FAIL", spi_cs_n_faults,
               condition_samples);
      failed++;
    end
    return failed;
  endfunction

  // one test_clk period of 20 ns; pins change in the low phase, 5 ns before the rising edge
  task automatic tick();
    #5;
    sample_conditions();
    if (scan_en) begin
      shift_edge++;
      shift_edges++;
    end else begin
      shift_edge = -1;
    end
    test_clk = 1'b1;
    #10 test_clk = 1'b0;
    #5;
  endtask

  // shift-group pulses
  int subtree_pulses [hsb_pkg::SUBTREES];
  int misplaced_pulses [hsb_pkg::SUBTREES];
  int misplaced_phase [hsb_pkg::SUBTREES];

  for (genvar tree = 0; tree < hsb_pkg::SUBTREES; tree++) begin : pulse_check
    always @(posedge subtree_clock[tree])
      if (scan_en === 1'b1) begin
        subtree_pulses[tree]++;
        if (shift_edge % 4 != hsb_pkg::TREE_GROUP[tree] && misplaced_pulses[tree]++ == 0)
          misplaced_phase[tree] = shift_edge % 4;
      end
  end

  // every subtree of group g pulses once a shift cycle, on edges 4n + g of its shift sequence
  function automatic int check_groups();
    int failed = 0;
    for (int group = 0; group < 4; group++) begin
      string trees = "";
      string fault = "";
      for (int tree = 0; tree < hsb_pkg::SUBTREES; tree++)
        if (hsb_pkg::TREE_GROUP[tree] == group) begin
          trees = {trees, trees == "" ? "" : " ", $sformatf("%0d", tree)};
          if (fault == "" && misplaced_pulses[tree] != 0)
            fault = $sformatf("subtree %0d pulsed on edge 4n + %0d", tree, misplaced_phase[tree]);
          else if (fault == "" && subtree_pulses[tree] != shift_edges / 4)
            fault = $sformatf("subtree %0d pulsed %0d times in %0d shift cycles", tree, subtree_pulses[tree],
                              shift_edges / 4);
        end
      if (fault == "") begin
        $display("group %0d: subtrees %s pulsed %0d times, on test_clk edges 4n + %0d only: pass", group, trees,
                 shift_edges / 4, group);
      end else begin
        $display("group %0d: %s: FAIL", group, fault);
        failed++;
      end
    end
    return failed;
  endfunction

  // scan_out is taken before group 0's pulse, so it shows the chain's last
  // flip-flop as the previous shift cycle left it
  task automatic shift_cycle(logic [7:0] bits);
    shifted_out = scan_out;
    scan_in = bits;
    repeat (4) tick();
  endtask

  task automatic enter_test_mode();
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
  endtask
