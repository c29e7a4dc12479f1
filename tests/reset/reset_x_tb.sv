`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 6.5104;
  localparam realtime RESET_TIME = 1000.0;
  localparam int KNOWN_AFTER = 4;
  localparam int RUN_CYCLES = 1000;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  wire spi_miso;
  wire [7:0] scan_out;
  wire link_p;
  wire link_n;

  hsb_chip dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .hdmi_clk_p(1'b0),
    .hdmi_clk_n(1'b1),
    .hdmi_d_p(3'b000),
    .hdmi_d_n(3'b111),
    .link_p(link_p),
    .link_n(link_n)
  );

  // control outputs, the serializer's as its model sees them
  wire tx_valid = dut.u_ser_phy.tx_valid;
  wire tx_enable = dut.u_ser_phy.tx_enable;
  wire rx_enable = dut.u_rx_phy.rx_enable;
  wire [63:0] tx_data = dut.u_ser_phy.tx_data;

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  realtime release_time;
  realtime deadline;
  bit checking = 1'b0;
  int unknown_seen = 0;
  realtime last_unknown [string];

  function automatic void note(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      last_unknown[name] = $realtime;
      if (checking && unknown_seen++ < 20)
        $display("%0.3f ns: %s is %b, %0.1f clk_core cycles after reset release", $realtime, name, value,
                 ($realtime - release_time) / CORE_PERIOD);
    end
  endfunction

  function automatic void sample();
    note("spi_miso", spi_miso);
    for (int index = 0; index < 8; index++)
      note($sformatf("scan_out[%0d]", index), scan_out[index]);
    note("tx_valid", tx_valid);
    note("tx_enable", tx_enable);
    note("rx_enable", rx_enable);
    if (tx_valid !== 1'b0)
      for (int index = 0; index < 64; index++)
        note("tx_data", tx_data[index]);
  endfunction

  always @(spi_miso or scan_out or tx_valid or tx_enable or rx_enable or tx_data)
    sample();
  always @(clk_core)
    sample();

  // the PHY clocks show that the core and character domains ran
  int tx_clk_edges = 0;
  int rx_clk_edges = 0;
  always @(posedge dut.u_ser_phy.tx_clk)
    if (checking)
      tx_clk_edges++;
  always @(posedge dut.u_rx_phy.rx_clk)
    if (checking)
      rx_clk_edges++;

  initial begin
    static int failed = 0;
    static string names [$] = '{"spi_miso", "tx_valid", "tx_enable", "rx_enable", "tx_data"};

    for (int index = 0; index < 8; index++)
      names.push_back($sformatf("scan_out[%0d]", index));

    #(RESET_TIME);
    rst_n = 1'b1;
    release_time = $realtime;
    deadline = release_time + KNOWN_AFTER * CORE_PERIOD;
    #(deadline - $realtime);
    checking = 1'b1;
    sample();
    repeat (RUN_CYCLES) @(posedge clk_core);

    foreach (names[index]) begin
      automatic string name = names[index];
      if (!last_unknown.exists(name)) begin
        $display("%s: never unknown: pass", name);
      end else if (last_unknown[name] < deadline) begin
        $display("%s: last unknown %0.1f clk_core cycles after release: pass", name,
                 (last_unknown[name] - release_time) / CORE_PERIOD);
      end else begin
        $display("%s: unknown %0.1f clk_core cycles after release, limit %0d: FAIL", name,
                 (last_unknown[name] - release_time) / CORE_PERIOD, KNOWN_AFTER);
        failed++;
      end
    end

    if (tx_clk_edges > 0 && rx_clk_edges > 0) begin
      $display("clocks: %0d tx_clk and %0d rx_clk edges after release: pass", tx_clk_edges, rx_clk_edges);
    end else begin
      $display("clocks: %0d tx_clk and %0d rx_clk edges after release: FAIL", tx_clk_edges, rx_clk_edges);
      failed++;
    end

    if (failed == 0)
      $display("result: pass");
    else
      $error("result: FAIL");
    $finish;
  end

endmodule
