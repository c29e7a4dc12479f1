`timescale 1ps / 1ps

module mbist_tb;

  import hsb_pkg::*;

  localparam int OPS = 3 * 256 * 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic start = 1'b0;
  logic rx_held = 1'b0;
  logic pkt_idle = 1'b0;
  logic lb_idle = 1'b0;

  logic         rx_hold;
  logic         pkt_hold;
  logic         mem_block;
  logic         slots_clear;
  logic         audio_flush;
  logic         bist_active;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [47:0]  bist_din;
  logic [719:0] lb_dout;
  logic [63:0]  audio_dout;
  logic [719:0] lb_dout_seen;
  logic [63:0]  audio_dout_seen;
  logic         busy;
  logic         done;
  logic         pass;
  logic [16:0]  fail_flags;
  logic [271:0] signatures;
  logic [135:0] fail_addr;

  always #3255 clk = !clk;

  mbist u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(start),
    .rx_hold(rx_hold),
    .pkt_hold(pkt_hold),
    .rx_held(rx_held),
    .pkt_idle(pkt_idle),
    .lb_idle(lb_idle),
    .mem_block(mem_block),
    .slots_clear(slots_clear),
    .audio_flush(audio_flush),
    .bist_active(bist_active),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .lb_dout(lb_dout_seen),
    .audio_dout(audio_dout_seen),
    .busy(busy),
    .done(done),
    .pass(pass),
    .fail_flags(fail_flags),
    .signatures(signatures),
    .fail_addr(fail_addr)
  );

  // the line buffer banks register the bist bus once before their macros
  logic         bank_bist_en;
  logic         bank_bist_men;
  logic         bank_bist_wen;
  logic         bank_bist_ren;
  logic [7:0]   bank_bist_addr;
  logic [47:0]  bank_bist_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_bist_en <= 1'b0;
      bank_bist_men <= 1'b0;
      bank_bist_wen <= 1'b0;
      bank_bist_ren <= 1'b0;
    end else begin
      bank_bist_en <= bist_en;
      bank_bist_men <= bist_men;
      bank_bist_wen <= bist_wen;
      bank_bist_ren <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    bank_bist_addr <= bist_addr;
    bank_bist_din <= bist_din;
  end

  for (genvar m = 0; m < LINE_MACROS; m++) begin : g_line
    hsb_sram_256x48 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .men(1'b0),
      .wen(1'b0),
      .ren(1'b0),
      .addr(8'd0),
      .din(48'd0),
      .dout(lb_dout[48*m +: 48]),
      .bist_en(bank_bist_en),
      .bist_men(bank_bist_men),
      .bist_wen(bank_bist_wen),
      .bist_ren(bank_bist_ren),
      .bist_addr(bank_bist_addr),
      .bist_din(bank_bist_din)
    );
  end

  for (genvar k = 0; k < AUDIO_MACROS; k++) begin : g_audio
    hsb_sram_256x32 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .men(1'b0),
      .wen(1'b0),
      .ren(1'b0),
      .addr(8'd0),
      .din(32'd0),
      .dout(audio_dout[32*k +: 32]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din[31:0])
    );
  end

  // fault injection: in each faulty macro one dout bit is held at a value for
  // the reads of an address range (every address for a stuck output, one for a
  // stuck cell)
  logic        fault_on [BIST_MACROS];
  int          fault_bit [BIST_MACROS];
  logic        fault_value [BIST_MACROS];
  int          fault_low [BIST_MACROS];
  int          fault_high [BIST_MACROS];
  logic [7:0]  read_address [1:3];

  always_ff @(posedge clk) begin
    read_address[1] <= bist_addr;
    read_address[2] <= read_address[1];
    read_address[3] <= read_address[2];
  end

  task automatic clear_faults();
    for (int m = 0; m < BIST_MACROS; m++) begin
      fault_on[m] = 1'b0;
      fault_bit[m] = 0;
      fault_value[m] = 1'b0;
      fault_low[m] = 0;
      fault_high[m] = 255;
    end
  endtask

  task automatic add_fault(int m, int bit_index, logic value, int low, int high);
    fault_on[m] = 1'b1;
    fault_bit[m] = bit_index;
    fault_value[m] = value;
    fault_low[m] = low;
    fault_high[m] = high;
  endtask

  // a line macro returns its word a cycle later than an audio macro
  always_comb begin
    lb_dout_seen = lb_dout;
    audio_dout_seen = audio_dout;
    for (int m = 0; m < BIST_MACROS; m++) begin
      if (m < LINE_MACROS) begin
        if (fault_on[m] && int'(read_address[3]) >= fault_low[m] && int'(read_address[3]) <= fault_high[m]) begin
          lb_dout_seen[48*m + fault_bit[m]] = fault_value[m];
        end
      end else if (fault_on[m] && int'(read_address[2]) >= fault_low[m] && int'(read_address[2]) <= fault_high[m]) begin
        audio_dout_seen[32*(m - LINE_MACROS) + fault_bit[m]] = fault_value[m];
      end
    end
  end

  // reference March C- sequence
  logic        op_read [OPS];
  logic [7:0]  op_address [OPS];
  logic [47:0] op_data [OPS];

  function automatic logic [47:0] background(int b, int a);
    logic [47:0] word;
    case (b)
      0: word = '0;
      1: word = {6{8'(a)}};
      default: word = 48'(48'(a) * 48'h0201_0201_0201);
    endcase
    return word;
  endfunction

  int op_count = 0;

  task automatic add_op(logic read, int a, logic [47:0] data);
    op_read[op_count] = read;
    op_address[op_count] = 8'(a);
    op_data[op_count] = data;
    op_count++;
  endtask

  // elements 1 and 3 read P and write ~P, 2 and 4 the reverse; 3 and 4 run down
  task automatic build_reference();
    for (int b = 0; b < 3; b++) begin
      for (int e = 0; e < 6; e++) begin
        for (int i = 0; i < 256; i++) begin
          int a = (e == 3 || e == 4) ? 255 - i : i;
          logic [47:0] p = background(b, a);
          case (e)
            0: add_op(0, a, p);
            1, 3: begin
              add_op(1, a, p);
              add_op(0, a, ~p);
            end
            2, 4: begin
              add_op(1, a, ~p);
              add_op(0, a, p);
            end
            default: add_op(1, a, p);
          endcase
        end
      end
    end
    if (op_count != OPS) $fatal(1, "reference has %0d operations", op_count);
  endtask

  function automatic logic [15:0] signature_shift(logic [15:0] s, logic [47:0] word, int width);
    for (int i = width - 1; i >= 0; i--) begin
      logic feedback = word[i] ^ s[6] ^ s[8] ^ s[11] ^ s[15];
      s = {s[14:0], feedback};
    end
    return s;
  endfunction

  // expected results of macro m under the current fault
  task automatic expect_macro(int m, output logic [15:0] signature, output logic failed, output logic [7:0] first);
    int width = (m < LINE_MACROS) ? 48 : 32;
    signature = '0;
    failed = 0;
    first = '0;
    for (int k = 0; k < OPS; k++) begin
      if (op_read[k]) begin
        logic [47:0] expected = op_data[k] & ((48'd1 << width) - 1);
        logic [47:0] seen = expected;
        if (fault_on[m] && int'(op_address[k]) >= fault_low[m] && int'(op_address[k]) <= fault_high[m]) begin
          seen[fault_bit[m]] = fault_value[m];
        end
        signature = signature_shift(signature, seen, width);
        if (!failed && seen != expected) begin
          failed = 1;
          first = op_address[k];
        end
      end
    end
  endtask

  // port sequence monitor
  int   op_index;
  int   errors = 0;
  int   cycles;
  logic bist_en_last;
  logic bist_men_last;
  logic mem_block_seen;

  always @(posedge clk) begin
    bist_en_last <= bist_en;
    bist_men_last <= bist_men;
    if (bist_men) begin
      if (!bist_en || !mem_block) begin
        $error("macro access with bist_en %b mem_block %b", bist_en, mem_block);
        errors++;
      end else if (op_index >= OPS) begin
        $error("operation beyond the March sequence");
        errors++;
      end else begin
        if (bist_ren != op_read[op_index] || bist_wen != !op_read[op_index] || bist_addr != op_address[op_index]
            || (!op_read[op_index] && bist_din != op_data[op_index])) begin
          $error("operation %0d: ren %b wen %b address %h din %h, expected read %b address %h data %h", op_index,
                 bist_ren, bist_wen, bist_addr, bist_din, op_read[op_index], op_address[op_index], op_data[op_index]);
          errors++;
        end
        op_index++;
      end
    end
    if (bist_en != bist_en_last && (bist_men || bist_men_last)) begin
      $error("bist_men high beside a bist_en change");
      errors++;
    end
    if (bist_en && !mem_block) begin
      $error("bist_en without mem_block");
      errors++;
    end
    if ((mem_block || bist_men) && !(rx_hold && pkt_hold && bist_active)) begin
      $error("memories taken without the holds");
      errors++;
    end
  end

  task automatic run_bist(string name);
    logic [15:0] signature;
    logic        failed;
    logic [7:0]  first;
    logic        all_pass = 1;
    int          flush_pulses = 0;
    int          clear_pulses = 0;
    op_index = 0;
    rx_held = 0;
    pkt_idle = 0;
    lb_idle = 0;
    @(negedge clk);
    start = 1;
    @(negedge clk);
    start = 0;
    cycles = 1;
    fork
      begin
        repeat (5) @(posedge clk);
        rx_held <= 1;
        repeat (3) @(posedge clk);
        lb_idle <= 1;
        repeat (7) @(posedge clk);
        if (mem_block) begin
          $error("memories taken before the packetizer was idle");
          errors++;
        end
        pkt_idle <= 1;
      end
      begin
        repeat (100) @(negedge clk);
        start = 1;
        @(negedge clk);
        start = 0;
      end
      while (!done) begin
        if (audio_flush) begin
          flush_pulses++;
          if (!bist_active || cycles != 1) begin
            $error("audio flush %0d cycles after start", cycles);
            errors++;
          end
        end
        if (slots_clear) begin
          clear_pulses++;
          if (!mem_block || bist_en) begin
            $error("slots_clear outside the exit");
            errors++;
          end
        end
        if (cycles > 20000) $fatal(1, "run does not end");
        @(negedge clk);
        cycles++;
      end
    join
    if (flush_pulses != 1 || clear_pulses != 1) begin
      $error("%0d audio flush and %0d slot clear pulses", flush_pulses, clear_pulses);
      errors++;
    end
    if (busy || rx_hold || pkt_hold || mem_block || bist_active || bist_en) begin
      $error("holds still raised after the run");
      errors++;
    end
    if (op_index != OPS) begin
      $error("%0d operations issued", op_index);
      errors++;
    end
    $display("%s: run took %0d cycles", name, cycles);
    for (int m = 0; m < BIST_MACROS; m++) begin
      expect_macro(m, signature, failed, first);
      all_pass &= !failed;
      $display("%s: macro %2d signature %h fail %b first %h (expected %h %b %h)", name, m,
               signatures[16*m +: 16], fail_flags[m], fail_addr[8*m +: 8], signature, failed, first);
      if (signatures[16*m +: 16] != signature || fail_flags[m] != failed || (failed && fail_addr[8*m +: 8] != first)) begin
        $error("%s: macro %0d differs from the reference", name, m);
        errors++;
      end
    end
    if (pass != all_pass) begin
      $error("%s: pass %b", name, pass);
      errors++;
    end
  endtask

  initial begin
    clear_faults();
    build_reference();
    repeat (4) @(posedge clk);
    rst_n <= 1;
    repeat (4) @(posedge clk);

    test_mode <= 1;
    @(negedge clk);
    start = 1;
    @(negedge clk);
    start = 0;
    repeat (20) @(posedge clk);
    if (busy || rx_hold || mem_block) begin
      $error("run started in test mode");
      errors++;
    end
    test_mode <= 0;
    repeat (4) @(posedge clk);

    run_bist("fault-free");
    if (!pass || !done) begin
      $error("fault-free run did not pass");
      errors++;
    end

    add_fault(16, 5, 1'b1, 0, 255);
    run_bist("stuck dout");

    clear_faults();
    add_fault(9, 37, 1'b0, 8'ha7, 8'ha7);
    run_bist("stuck cell");

    // every checker sees miscompares at many addresses, so only the first
    // may set its failing address
    clear_faults();
    for (int m = 0; m < BIST_MACROS; m++) begin
      add_fault(m, (7 * m + 3) % (m < LINE_MACROS ? 48 : 32), 1'(m % 2), 4 + 9 * m, 64 + 9 * m);
    end
    run_bist("every macro");

    clear_faults();
    run_bist("repeat");

    if (errors != 0) $fatal(1, "mbist_tb: %0d errors", errors);
    $display("mbist_tb: passed");
    $finish;
  end

endmodule
