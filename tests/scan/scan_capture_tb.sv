`timescale 1ns / 1ps

module scan_capture_tb;

  import scan_chain_pkg::*;

  localparam int MARGIN = 64;

  `include "scan_pins.svh"

  logic captured [CHAINS][];
  logic loaded [CHAINS][];
  logic load_stream [CHAINS][];
  logic follow [CHAINS][];
  logic returned [CHAINS][];

  `include "chain_probes.svh"

  initial begin
    static string map_path = "";
    static int seed = 1;
    static int failed = 0;
    int load_cycles;
    int unload_cycles;
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("chain_map=%s", map_path))
      $fatal(1, "no +chain_map given");
    void'($value$plusargs("seed=%d", seed));
    read_chain_map(map_path);
    load_cycles = longest_chain();
    unload_cycles = longest_chain() + MARGIN;

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      captured[chain] = new[chain_length[chain]];
      loaded[chain] = new[chain_length[chain]];
      load_stream[chain] = new[load_cycles];
      follow[chain] = new[MARGIN];
      returned[chain] = new[unload_cycles];
      for (int cycle = 0; cycle < load_cycles; cycle++)
        load_stream[chain][cycle] = $urandom_range(1);
      for (int cycle = 0; cycle < MARGIN; cycle++)
        follow[chain][cycle] = $urandom_range(1);
    end

    enter_test_mode();

    // load, ending after group 3's pulse
    scan_en = 1'b1;
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = load_stream[chain][cycle];
      shift_cycle(bits);
    end
    sample_chains();
    for (int chain = 0; chain < CHAINS; chain++)
      loaded[chain] = captured[chain];

    // one capture pulse, every group at once
    scan_en = 1'b0;
    tick();
    sample_chains();

    // unload, then the next load's first bits behind the last flip-flop
    scan_en = 1'b1;
    for (int cycle = 0; cycle < unload_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = cycle < MARGIN ? follow[chain][cycle] : 1'b0;
      shift_cycle(bits);
      for (int chain = 0; chain < CHAINS; chain++)
        returned[chain][cycle] = shifted_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = chain_length[chain];
      automatic int misplaced = 0;
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      automatic int changed = 0;
      automatic int unknown = 0;
      logic expected;

      // the flip-flop at position p holds the bit shifted in p - 1 cycles before the end of the load
      for (int position = 1; position <= length; position++)
        if (loaded[chain][position - 1] !== load_stream[chain][load_cycles - position])
          misplaced++;

      for (int cycle = 0; cycle < length + MARGIN; cycle++) begin
        expected = cycle < length ? captured[chain][length - 1 - cycle] : follow[chain][cycle - length];
        if (returned[chain][cycle] !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      end
      for (int position = 0; position < length; position++) begin
        changed += captured[chain][position] !== loaded[chain][position];
        unknown += captured[chain][position] === 1'bx;
      end

      if (misplaced > 0) begin
        $display("chain %0d: %0d of %0d flip-flops hold another bit than the chain map places there after the load: FAIL",
                 chain, misplaced, length);
        failed++;
      end else if (wrong == 0 && changed > 0) begin
        $display("chain %0d: %0d captured bits unloaded in order (%0d changed in capture, %0d unknown): pass",
                 chain, length, changed, unknown);
      end else if (wrong == 0) begin
        $display("chain %0d: unloaded in order, but no flip-flop changed in capture: FAIL", chain);
        failed++;
      end else begin
        $display("chain %0d: %0d of %0d unloaded bits differ, the first at shift cycle %0d (%s): FAIL", chain,
                 wrong, length + MARGIN, first_wrong, first_wrong < length ?
                 $sformatf("position %0d, group %0d", length - first_wrong, chain_group[chain][length - 1 - first_wrong]) :
                 "behind the chain");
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
