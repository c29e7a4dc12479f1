`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chain_pkg::*;

  localparam int MARGIN = 96;

  `include "scan_pins.svh"

  logic stream [CHAINS][];
  logic returned [CHAINS][];
  int shift_cycles;

  initial begin
    static string map_path = "";
    static int seed = 1;
    static int failed = 0;
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("chain_map=%s", map_path))
      $fatal(1, "no +chain_map given");
    void'($value$plusargs("seed=%d", seed));
    read_chain_map(map_path);
    shift_cycles = longest_chain() + MARGIN;

    // marker, then a seeded random stream per chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[shift_cycles];
      returned[chain] = new[shift_cycles];
      for (int cycle = 0; cycle < shift_cycles; cycle++)
        stream[chain][cycle] = cycle < MARKER_BITS ? MARKER[MARKER_BITS - 1 - cycle] : $urandom_range(1);
    end

    enter_test_mode();
    scan_en = 1'b1;

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = stream[chain][cycle];
      shift_cycle(bits);
      for (int chain = 0; chain < CHAINS; chain++)
        returned[chain][cycle] = shifted_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int latency = find_marker(returned[chain]);
      automatic int wrong = 0;
      if (latency >= 0)
        for (int cycle = latency; cycle < shift_cycles; cycle++)
          if (returned[chain][cycle] !== stream[chain][cycle - latency])
            wrong++;
      if (latency == chain_length[chain] && wrong == 0) begin
        $display("chain %0d: returned after %0d shift cycles, map %0d: pass", chain, latency, chain_length[chain]);
      end else if (latency < 0) begin
        $display("chain %0d: marker never returned in %0d shift cycles, map %0d: FAIL", chain, shift_cycles,
                 chain_length[chain]);
        failed++;
      end else begin
        $display("chain %0d: returned after %0d shift cycles, map %0d, %0d bits differ: FAIL", chain, latency,
                 chain_length[chain], wrong);
        failed++;
      end
    end

    failed += check_groups();
    failed += check_conditions();

    if (failed == 0)
      $display("result: pass");
    else
      $error("result: FAIL");
    $finish;
  end

endmodule
