module decoder_tb;

  localparam logic [9:0] GUARD_A = 10'b0100110011;
  localparam logic [9:0] GUARD_B = 10'b1011001100;

  typedef struct {
    logic [7:0]  hb [3];
    logic [7:0]  sb [4][7];
    logic [31:0] header_error;
    logic [63:0] body_error [4];
  } packet_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [59:0] rx_char = '0;
  logic        vid_valid;
  logic [51:0] vid_data;
  logic        aud_valid;
  logic [31:0] aud_data;
  logic        acr_valid;
  logic [19:0] acr_n;
  logic [19:0] acr_cts;
  logic        aif_valid;
  logic [2:0]  aif_channels;
  logic [2:0]  aif_rate;
  logic        avi_valid;
  logic [1:0]  avi_format;
  logic        bch_corrected;
  logic        bch_uncorrectable;

  decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_char(rx_char),
    .vid_valid(vid_valid),
    .vid_data(vid_data),
    .aud_valid(aud_valid),
    .aud_data(aud_data),
    .acr_valid(acr_valid),
    .acr_n(acr_n),
    .acr_cts(acr_cts),
    .aif_valid(aif_valid),
    .aif_channels(aif_channels),
    .aif_rate(aif_rate),
    .avi_valid(avi_valid),
    .avi_format(avi_format),
    .bch_corrected(bch_corrected),
    .bch_uncorrectable(bch_uncorrectable)
  );

  always #4 clk = !clk;

  // source state
  logic [9:0] lane [3][4096];
  int         length [3];
  int         disparity [3];
  bit         hsync;
  bit         vsync;
  bit         vsync_flag;
  bit         expecting;
  int         errors;

  // expected and observed events
  logic [51:0] video_expected [$];
  logic [51:0] video_seen [$];
  logic [31:0] audio_expected [$];
  logic [31:0] audio_seen [$];
  logic [39:0] acr_expected [$];
  logic [39:0] acr_seen [$];
  logic [5:0]  aif_expected [$];
  logic [5:0]  aif_seen [$];
  logic [1:0]  avi_expected [$];
  logic [1:0]  avi_seen [$];
  int          fixed_expected;
  int          fixed_seen;
  int          bad_expected;
  int          bad_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (vid_valid) video_seen.push_back(vid_data);
      if (aud_valid) audio_seen.push_back(aud_data);
      if (acr_valid) acr_seen.push_back({acr_n, acr_cts});
      if (aif_valid) aif_seen.push_back({aif_channels, aif_rate});
      if (avi_valid) avi_seen.push_back(avi_format);
      if (bch_corrected) fixed_seen++;
      if (bch_uncorrectable) bad_seen++;
    end
  end

  // encoders
  function automatic logic [9:0] control_code(logic [1:0] c);
    case (c)
      2'b00: return 10'b1101010100;
      2'b01: return 10'b0010101011;
      2'b10: return 10'b0101010100;
      default: return 10'b1010101011;
    endcase
  endfunction

  function automatic logic [9:0] terc4(logic [3:0] d);
    logic [9:0] table_q [16] = '{
      10'b1010011100, 10'b1001100011, 10'b1011100100, 10'b1011100010,
      10'b0101110001, 10'b0100011110, 10'b0110001110, 10'b0100111100,
      10'b1011001100, 10'b0100111001, 10'b0110011100, 10'b1011000110,
      10'b1010001110, 10'b1001110001, 10'b0101100011, 10'b1011000011
    };
    return table_q[d];
  endfunction

  function automatic logic [9:0] tmds(int l, logic [7:0] d);
    logic [8:0] m;
    logic [9:0] q;
    int ones_d;
    int ones_m;
    int zeros_m;
    ones_d = $countones(d);
    m[0] = d[0];
    if (ones_d > 4 || (ones_d == 4 && !d[0])) begin
      for (int i = 1; i < 8; i++) m[i] = !(m[i-1] ^ d[i]);
      m[8] = 1'b0;
    end else begin
      for (int i = 1; i < 8; i++) m[i] = m[i-1] ^ d[i];
      m[8] = 1'b1;
    end
    ones_m = $countones(m[7:0]);
    zeros_m = 8 - ones_m;
    if (disparity[l] == 0 || ones_m == zeros_m) begin
      q = {!m[8], m[8], m[8] ? m[7:0] : ~m[7:0]};
      disparity[l] += m[8] ? ones_m - zeros_m : zeros_m - ones_m;
    end else if ((disparity[l] > 0 && ones_m > zeros_m) || (disparity[l] < 0 && zeros_m > ones_m)) begin
      q = {1'b1, m[8], ~m[7:0]};
      disparity[l] += 2 * int'(m[8]) + zeros_m - ones_m;
    end else begin
      q = {1'b0, m[8], m[7:0]};
      disparity[l] += -2 * int'(!m[8]) + ones_m - zeros_m;
    end
    return q;
  endfunction

  function automatic logic [7:0] parity(logic [63:0] bits, int count);
    logic [7:0] ecc = '0;
    for (int i = 0; i < count; i++) begin
      ecc = (ecc >> 1) ^ ((ecc[0] ^ bits[i]) ? 8'h83 : 8'h00);
    end
    return ecc;
  endfunction

  // stream pieces
  task automatic put(logic [9:0] c0, logic [9:0] c1, logic [9:0] c2);
    lane[0][length[0]++] = c0;
    lane[1][length[1]++] = c1;
    lane[2][length[2]++] = c2;
  endtask

  // one more character of delay on a lane from here on
  task automatic slip(int l);
    lane[l][length[l]++] = l == 0 ? control_code({vsync, hsync}) : control_code(2'b00);
  endtask

  task automatic blank(int count, logic [1:0] ctl1 = 2'b00, logic [1:0] ctl2 = 2'b00);
    for (int i = 0; i < count; i++) begin
      put(control_code({vsync, hsync}), control_code(ctl1), control_code(ctl2));
    end
    disparity = '{0, 0, 0};
  endtask

  task automatic video_line(int pixels);
    logic [23:0] pixel [$];
    blank(8, 2'b01, 2'b00);
    put(GUARD_B, GUARD_A, GUARD_B);
    put(GUARD_B, GUARD_A, GUARD_B);
    for (int i = 0; i < pixels; i++) begin
      pixel.push_back($urandom);
      put(tmds(0, pixel[i][7:0]), tmds(1, pixel[i][15:8]), tmds(2, pixel[i][23:16]));
    end
    disparity = '{0, 0, 0};
    for (int j = 0; 2 * j < pixels; j++) begin
      bit half = 2 * j + 1 >= pixels;
      video_expected.push_back({half, 2 * j + 2 >= pixels, j == 0, vsync_flag, pixel[2*j], half ? 24'd0 : pixel[2*j+1]});
    end
    vsync_flag = 1'b0;
    expecting = 1'b1;
  endtask

  task automatic vsync_pulse();
    blank(5);
    vsync = !vsync;
    blank(11);
    vsync = !vsync;
    blank(3);
    vsync_flag = 1'b1;
  endtask

  function automatic logic [63:0] block(logic [7:0] bytes [7]);
    logic [63:0] b = '0;
    for (int i = 0; i < 7; i++) b[8*i +: 8] = bytes[i];
    b[63:56] = parity(b, 56);
    return b;
  endfunction

  task automatic island(packet_t packets [$]);
    logic [3:0] guard = {2'b11, vsync, hsync};
    blank(8, 2'b01, 2'b01);
    repeat (2) put(terc4(guard), GUARD_A, GUARD_A);
    foreach (packets[p]) begin
      logic [31:0] head;
      logic [63:0] body [4];
      head = {8'd0, packets[p].hb[2], packets[p].hb[1], packets[p].hb[0]};
      head[31:24] = parity({32'd0, head}, 24);
      head ^= packets[p].header_error;
      for (int s = 0; s < 4; s++) body[s] = block(packets[p].sb[s]) ^ packets[p].body_error[s];
      for (int i = 0; i < 32; i++) begin
        logic [3:0] d1;
        logic [3:0] d2;
        for (int s = 0; s < 4; s++) begin
          d1[s] = body[s][2*i];
          d2[s] = body[s][2*i+1];
        end
        put(terc4({i != 0, head[i], vsync, hsync}), terc4(d1), terc4(d2));
      end
      if (expecting) expect_packet(packets[p]);
    end
    repeat (2) put(terc4(guard), GUARD_A, GUARD_A);
    disparity = '{0, 0, 0};
  endtask

  // reference results of one packet
  task automatic expect_packet(packet_t p);
    int weight [5];
    bit dropped = 1'b0;
    logic [7:0] sum;
    weight[0] = $countones(p.header_error);
    for (int s = 0; s < 4; s++) weight[s+1] = $countones(p.body_error[s]);
    foreach (weight[i]) begin
      if (weight[i] == 1) fixed_expected++;
      if (weight[i] > 1) dropped = 1'b1;
    end
    if (dropped) begin
      bad_expected++;
      return;
    end
    sum = p.hb[0] + p.hb[1] + p.hb[2];
    for (int m = 0; m < 28; m++) if (m <= p.hb[2]) sum += p.sb[m / 7][m % 7];
    case (p.hb[0])
      8'h01: acr_expected.push_back({p.sb[0][4][3:0], p.sb[0][5], p.sb[0][6], p.sb[0][1][3:0], p.sb[0][2], p.sb[0][3]});
      8'h02: begin
        for (int s = 0; s < 4; s++) begin
          if (p.hb[1][s]) begin
            logic [3:0] channel = p.hb[1][4] ? 4'(2 * s) : 4'd0;
            audio_expected.push_back({channel, p.sb[s][6][3:0], p.sb[s][2], p.sb[s][1], p.sb[s][0]});
            audio_expected.push_back({channel + 4'd1, p.sb[s][6][7:4], p.sb[s][5], p.sb[s][4], p.sb[s][3]});
          end
        end
      end
      8'h82: begin
        logic [1:0] y = p.sb[0][1][6:5];
        if (sum == 0 && y != 2'b11) avi_expected.push_back(y == 2'b00 ? 2'd1 : y == 2'b01 ? 2'd3 : 2'd2);
      end
      8'h84: if (sum == 0) aif_expected.push_back({p.sb[0][1][2:0], p.sb[0][2][4:2]});
      default: ;
    endcase
  endtask

  // packet builders
  function automatic packet_t empty_packet(logic [7:0] kind, logic [7:0] hb1, logic [7:0] hb2);
    packet_t p;
    p.hb = '{kind, hb1, hb2};
    for (int s = 0; s < 4; s++) begin
      p.sb[s] = '{default: 8'd0};
      p.body_error[s] = '0;
    end
    p.header_error = '0;
    return p;
  endfunction

  function automatic packet_t acr(logic [19:0] n, logic [19:0] cts);
    packet_t p = empty_packet(8'h01, 8'h00, 8'h00);
    for (int s = 0; s < 4; s++) p.sb[s] = '{8'd0, {4'd0, cts[19:16]}, cts[15:8], cts[7:0], {4'd0, n[19:16]}, n[15:8], n[7:0]};
    return p;
  endfunction

  function automatic packet_t audio(bit layout, logic [3:0] present);
    packet_t p = empty_packet(8'h02, {3'd0, layout, present}, 8'h00);
    for (int s = 0; s < 4; s++) if (present[s]) for (int b = 0; b < 7; b++) p.sb[s][b] = $urandom;
    return p;
  endfunction

  function automatic packet_t infoframe(logic [7:0] kind, logic [7:0] version, logic [7:0] length, logic [7:0] pb1, logic [7:0] pb2, bit spoil);
    packet_t p = empty_packet(kind, version, length);
    logic [7:0] sum;
    p.sb[0][1] = pb1;
    p.sb[0][2] = pb2;
    p.sb[0][4] = 8'h5a;
    sum = kind + version + length + pb1 + pb2 + 8'h5a;
    p.sb[0][0] = -sum + 8'(spoil);
    return p;
  endfunction

  // one stream with lanes skewed by whole characters and a pair phase
  task automatic run(int skew0, int skew1, int skew2, int phase);
    packet_t packets [$];
    int skew [3] = '{skew0, skew1, skew2};
    int cycles;
    int slipped = skew0 <= skew1 && skew0 <= skew2 ? 0 : skew1 <= skew2 ? 1 : 2;
    length = '{0, 0, 0};
    video_expected.delete();
    video_seen.delete();
    audio_expected.delete();
    audio_seen.delete();
    acr_expected.delete();
    acr_seen.delete();
    aif_expected.delete();
    aif_seen.delete();
    avi_expected.delete();
    avi_seen.delete();
    fixed_expected = 0;
    fixed_seen = 0;
    bad_expected = 0;
    bad_seen = 0;
    hsync = 1'b0;
    vsync = 1'b0;
    vsync_flag = 1'b0;
    expecting = 1'b0;
    disparity = '{0, 0, 0};

    // tail of a line, then an island before any guard band
    for (int i = 0; i < 7; i++) put(tmds(0, $urandom), tmds(1, $urandom), tmds(2, $urandom));
    blank(10);
    packets = '{acr(20'd6144, 20'd74250)};
    island(packets);
    blank(7);
    vsync_pulse();
    blank(4);
    video_line(16);

    hsync = 1'b1;
    blank(11);
    packets = '{acr(20'd6272, 20'd140625), infoframe(8'h82, 8'h02, 8'h0d, 8'h40, 8'h28, 0), audio(1, 4'b1111)};
    island(packets);
    hsync = 1'b0;
    blank(14);
    video_line(15);

    blank(9);
    packets = '{acr(20'd4096, 20'd27000), audio(0, 4'b1011), infoframe(8'h84, 8'h01, 8'h0a, 8'h07, 8'h0c, 0)};
    packets[0].header_error[13] = 1'b1;
    packets[1].header_error[30] = 1'b1;
    packets[1].body_error[0][5] = 1'b1;
    packets[1].body_error[2][60] = 1'b1;
    island(packets);
    blank(13);
    video_line(16);

    blank(7);
    packets = '{infoframe(8'h82, 8'h02, 8'h0d, 8'h40, 8'h00, 1), audio(1, 4'b0110), empty_packet(8'h03, 8'h00, 8'h00),
                infoframe(8'h82, 8'h02, 8'h0d, 8'h20, 8'h00, 0), infoframe(8'h82, 8'h02, 8'h0d, 8'h60, 8'h00, 0)};
    packets[1].body_error[1][17] = 1'b1;
    packets[1].body_error[1][40] = 1'b1;
    packets[2].body_error[3][0] = 1'b1;
    island(packets);
    blank(12);
    slip(slipped);
    vsync_pulse();
    blank(2);
    video_line(3);
    blank(21);
    video_line(16);
    blank(30);

    // skew and phase, then two characters a lane per cycle
    cycles = (length[0] + 9 + phase) / 2 + 1;

    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      for (int l = 0; l < 3; l++) begin
        for (int k = 0; k < 2; k++) begin
          int t = 2 * c + k - skew[l] - phase;
          rx_char[20*l+10*k +: 10] = t >= 0 && t < length[l] ? lane[l][t] : control_code(2'b00);
        end
      end
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    compare($sformatf("skew %0d %0d %0d phase %0d", skew0, skew1, skew2, phase));
  endtask

  task automatic compare(string name);
    int failures = errors;
    if (video_seen != video_expected) begin
      $display("%s: video %0d words, expected %0d", name, video_seen.size(), video_expected.size());
      for (int i = 0; i < video_expected.size() && i < video_seen.size(); i++) begin
        if (video_seen[i] != video_expected[i]) begin
          $display("  word %0d: %h, expected %h", i, video_seen[i], video_expected[i]);
          break;
        end
      end
      errors++;
    end
    if (audio_seen != audio_expected) begin
      $display("%s: audio %0d samples, expected %0d", name, audio_seen.size(), audio_expected.size());
      errors++;
    end
    if (acr_seen != acr_expected) begin
      $display("%s: acr %p, expected %p", name, acr_seen, acr_expected);
      errors++;
    end
    if (aif_seen != aif_expected) begin
      $display("%s: aif %p, expected %p", name, aif_seen, aif_expected);
      errors++;
    end
    if (avi_seen != avi_expected) begin
      $display("%s: avi %p, expected %p", name, avi_seen, avi_expected);
      errors++;
    end
    if (fixed_seen != fixed_expected || bad_seen != bad_expected) begin
      $display("%s: corrected %0d uncorrectable %0d, expected %0d and %0d", name, fixed_seen, bad_seen, fixed_expected, bad_expected);
      errors++;
    end
    $display("%s: %0d words, %0d samples, %0d acr, %0d aif, %0d avi, %0d corrected, %0d uncorrectable: %s",
             name, video_seen.size(), audio_seen.size(), acr_seen.size(), aif_seen.size(), avi_seen.size(),
             fixed_seen, bad_seen, errors == failures ? "pass" : "FAIL");
  endtask

  initial begin
    errors = 0;
    run(0, 0, 0, 0);
    run(0, 0, 0, 1);
    run(3, 0, 8, 0);
    run(8, 5, 0, 1);
    run(1, 7, 4, 0);
    run(0, 8, 1, 1);
    for (int i = 0; i < 6; i++) run($urandom_range(0, 8), $urandom_range(0, 8), $urandom_range(0, 8), $urandom_range(0, 1));
    if (errors != 0) $fatal(1, "decoder_tb: %0d checks failed", errors);
    $display("decoder_tb: all checks passed");
    $finish;
  end

endmodule
