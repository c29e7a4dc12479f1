module pixel_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hsb_pkg::*;

  localparam int FRAMES = 6000;
  // from the transfer of a last pair to its pixel at the two-lane outputs
  localparam int LAST_PAIR_LATENCY = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #3.2552 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // configuration shared by every lane
  logic [1:0]   cfg_format;
  logic [143:0] cfg_matrix;
  logic [11:0]  cfg_offset_y;
  logic [11:0]  cfg_offset_c;
  logic [29:0]  cfg_offset_out;
  logic [15:0]  cfg_chroma;

  // stream 0 feeds the lanes in lockstep, stream 1 the single lane and its idle partner
  logic        stream_valid [2];
  logic [52:0] stream_data [2];
  logic        stream_ready [2];

  logic        odd_ready;
  logic        idle_ready;
  logic        out_valid [4];
  logic [23:0] out_pixel [4];
  logic [4:0]  out_flags [4];

  pixel_lane #(.PHASE(0)) u_even (
    .clk_front(clk), .clk_back(clk), .rst_n(rst_n),
    .in_valid(stream_valid[0]), .in_ready(stream_ready[0]), .in_data(stream_data[0]),
    .cfg_format(cfg_format), .cfg_matrix(cfg_matrix), .cfg_offset_y(cfg_offset_y),
    .cfg_offset_c(cfg_offset_c), .cfg_offset_out(cfg_offset_out), .cfg_chroma(cfg_chroma),
    .single_lane(1'b0),
    .out_valid(out_valid[0]), .out_pixel(out_pixel[0]), .out_flags(out_flags[0])
  );

  pixel_lane #(.PHASE(1)) u_odd (
    .clk_front(clk), .clk_back(clk), .rst_n(rst_n),
    .in_valid(stream_valid[0]), .in_ready(odd_ready), .in_data(stream_data[0]),
    .cfg_format(cfg_format), .cfg_matrix(cfg_matrix), .cfg_offset_y(cfg_offset_y),
    .cfg_offset_c(cfg_offset_c), .cfg_offset_out(cfg_offset_out), .cfg_chroma(cfg_chroma),
    .single_lane(1'b0),
    .out_valid(out_valid[1]), .out_pixel(out_pixel[1]), .out_flags(out_flags[1])
  );

  pixel_lane #(.PHASE(0)) u_single (
    .clk_front(clk), .clk_back(clk), .rst_n(rst_n),
    .in_valid(stream_valid[1]), .in_ready(stream_ready[1]), .in_data(stream_data[1]),
    .cfg_format(cfg_format), .cfg_matrix(cfg_matrix), .cfg_offset_y(cfg_offset_y),
    .cfg_offset_c(cfg_offset_c), .cfg_offset_out(cfg_offset_out), .cfg_chroma(cfg_chroma),
    .single_lane(1'b1),
    .out_valid(out_valid[2]), .out_pixel(out_pixel[2]), .out_flags(out_flags[2])
  );

  pixel_lane #(.PHASE(1)) u_idle (
    .clk_front(clk), .clk_back(clk), .rst_n(rst_n),
    .in_valid(stream_valid[1]), .in_ready(idle_ready), .in_data(stream_data[1]),
    .cfg_format(cfg_format), .cfg_matrix(cfg_matrix), .cfg_offset_y(cfg_offset_y),
    .cfg_offset_c(cfg_offset_c), .cfg_offset_out(cfg_offset_out), .cfg_chroma(cfg_chroma),
    .single_lane(1'b1),
    .out_valid(out_valid[3]), .out_pixel(out_pixel[3]), .out_flags(out_flags[3])
  );

  // reference model

  typedef struct {
    int format;
    longint m [3][3];
    longint offset_y;
    longint offset_c;
    longint offset_out [3];
    longint c0;
    longint c1;
  } setting_t;

  typedef struct {
    logic [23:0] pixel;
    logic [4:0]  flags;
    bit          last_pair;
  } expect_t;

  // separate queues, because one simulator pushed to the wrong entry of an array of queues indexed by a variable
  expect_t expected_even [$];
  expect_t expected_odd [$];
  expect_t expected_single [$];
  int checked [3];
  int errors = 0;
  int format_lines [4];
  int half_lines = 0;
  int cut_lines = 0;

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [23:0] convert(input setting_t s, input longint y, input longint cb, input longint cr);
    logic [23:0] rgb;
    for (int r = 0; r < 3; r++) begin
      longint sum;
      longint level;
      sum = s.m[r][0] * (y - s.offset_y) + s.m[r][1] * (cb - s.offset_c) + s.m[r][2] * (cr - s.offset_c);
      level = ((sum + 32768) >>> 16) + s.offset_out[r];
      rgb[8*(2-r) +: 8] = 8'(clamp(level, 0, 255));
    end
    return rgb;
  endfunction

  function automatic longint chroma_at(input longint samples [$], input longint j);
    longint last;
    int index;
    last = longint'(samples.size()) - 1;
    index = int'(clamp(j, 0, last));
    return samples[index];
  endfunction

  function automatic longint interpolate(input setting_t s, input longint samples [$], input longint k);
    longint acc;
    acc = s.c0 * (chroma_at(samples, k - 1) + chroma_at(samples, k + 2))
        + s.c1 * (chroma_at(samples, k) + chroma_at(samples, k + 1)) + 64;
    return clamp(acc >>> 7, 0, 4095);
  endfunction

  function automatic void expect_line(input setting_t s, input logic [52:0] words [$]);
    int n;
    int pixels;
    longint cb_samples [$];
    longint cr_samples [$];
    n = words.size();
    pixels = words[n-1][VID_HALF] ? 2 * n - 1 : 2 * n;
    format_lines[s.format]++;
    if (words[n-1][VID_HALF]) half_lines++;
    if (!words[n-1][VID_LAST_PAIR]) cut_lines++;
    for (int j = 0; j < n; j++) begin
      cb_samples.push_back(longint'({words[j][47:40], words[j][31:28]}));
      cr_samples.push_back(longint'({words[j][23:16], words[j][7:4]}));
    end
    for (int i = 0; i < pixels; i++) begin
      int k;
      longint y;
      longint cb;
      longint cr;
      logic [23:0] pixel;
      logic [23:0] rgb;
      expect_t e;
      k = i / 2;
      pixel = (i % 2 == 0) ? words[k][47:24] : words[k][23:0];
      case (s.format)
        2: begin
          y = longint'(pixel[15:8]) << 4;
          cb = longint'(pixel[7:0]) << 4;
          cr = longint'(pixel[23:16]) << 4;
          rgb = convert(s, y, cb, cr);
        end
        3: begin
          y = longint'({pixel[15:8], pixel[3:0]});
          cb = (i % 2 == 0) ? cb_samples[k] : interpolate(s, cb_samples, longint'(k));
          cr = (i % 2 == 0) ? cr_samples[k] : interpolate(s, cr_samples, longint'(k));
          rgb = convert(s, y, cb, cr);
        end
        default: rgb = pixel;
      endcase
      e.pixel = rgb;
      e.flags = '0;
      e.flags[FLAG_FIRST_PIXEL] = (i == 0);
      e.flags[FLAG_LAST_PIXEL] = (i == pixels - 1) && words[n-1][VID_LAST_PAIR];
      e.flags[FLAG_FIRST_LINE] = words[k][VID_FIRST_FRAME];
      e.flags[FLAG_LOST] = words[k][VID_LOST];
      e.flags[FLAG_PHASE] = 1'(i % 2);
      e.last_pair = (k == n - 1) && words[n-1][VID_LAST_PAIR];
      if (i % 2 == 0) begin
        expected_even.push_back(e);
      end else begin
        expected_odd.push_back(e);
      end
      e.flags[FLAG_LOST] = words[k][VID_LOST] && (i % 2 == 0);
      expected_single.push_back(e);
    end
    // the odd lane still gives a blank pixel for a half pair
    if (pixels % 2 == 1) begin
      expect_t e;
      e.pixel = '0;
      e.flags = '0;
      e.flags[FLAG_FIRST_LINE] = words[n-1][VID_FIRST_FRAME];
      e.flags[FLAG_LOST] = words[n-1][VID_LOST];
      e.flags[FLAG_PHASE] = 1'b1;
      e.last_pair = 1'b1;
      expected_odd.push_back(e);
    end
  endfunction

  function automatic int owed(input int lane);
    case (lane)
      0: return expected_even.size();
      1: return expected_odd.size();
      default: return expected_single.size();
    endcase
  endfunction

  function automatic expect_t next_expected(input int lane);
    case (lane)
      0: return expected_even.pop_front();
      1: return expected_odd.pop_front();
      default: return expected_single.pop_front();
    endcase
  endfunction

  // stimulus

  function automatic setting_t random_setting();
    setting_t s;
    s.format = $urandom_range(3, 1);
    if ($urandom_range(1, 0) == 1) begin
      s.m = '{'{4768, 0, 7344}, '{4768, -873, -2183}, '{4768, 8652, 0}};
      s.offset_y = 256;
      s.offset_c = 2048;
    end else begin
      for (int r = 0; r < 3; r++) begin
        for (int j = 0; j < 3; j++) begin
          s.m[r][j] = ($urandom_range(3, 0) == 0) ? longint'($signed(16'($urandom))) : longint'($urandom_range(16383, 0)) - 8192;
        end
      end
      s.offset_y = longint'($urandom_range(4095, 0));
      s.offset_c = longint'($urandom_range(4095, 0));
    end
    for (int r = 0; r < 3; r++) begin
      s.offset_out[r] = ($urandom_range(1, 0) == 1) ? 0 : longint'($urandom_range(1023, 0)) - 512;
    end
    if ($urandom_range(1, 0) == 1) begin
      s.c0 = -8;
      s.c1 = 72;
    end else begin
      s.c0 = longint'($urandom_range(255, 0)) - 128;
      s.c1 = longint'($urandom_range(255, 0)) - 128;
    end
    return s;
  endfunction

  task automatic apply(input setting_t s);
    cfg_format = 2'(s.format);
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < 3; j++) begin
        cfg_matrix[16*(3*r+j) +: 16] = 16'(s.m[r][j]);
      end
      cfg_offset_out[10*r +: 10] = 10'(s.offset_out[r]);
    end
    cfg_offset_y = 12'(s.offset_y);
    cfg_offset_c = 12'(s.offset_c);
    cfg_chroma = {8'(s.c1), 8'(s.c0)};
  endtask

  task automatic scramble();
    cfg_format = 2'($urandom);
    cfg_matrix = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    cfg_offset_y = 12'($urandom);
    cfg_offset_c = 12'($urandom);
    cfg_offset_out = 30'($urandom);
    cfg_chroma = 16'($urandom);
  endtask

  // 4:2:2 samples packed into a pixel: c2 = C[11:4], c1 = Y[11:4], c0 = {C[3:0], Y[3:0]}
  function automatic logic [23:0] pack(input int y, input int c);
    logic [11:0] luma;
    logic [11:0] chroma;
    luma = 12'(y);
    chroma = 12'(c);
    return {chroma[11:4], luma[11:4], chroma[3:0], luma[3:0]};
  endfunction

  function automatic void make_line(input bit first_line, output logic [52:0] words [$]);
    int pixels;
    int n;
    int pattern;
    int spike;
    case ($urandom_range(9, 0))
      0, 1, 2, 3: pixels = $urandom_range(9, 2);
      4, 5, 6, 7, 8: pixels = $urandom_range(64, 10);
      default: pixels = $urandom_range(300, 65);
    endcase
    n = (pixels + 1) / 2;
    pattern = $urandom_range(2, 0);
    spike = $urandom_range(n - 1, 0);
    words = {};
    for (int j = 0; j < n; j++) begin
      logic [52:0] w;
      case (pattern)
        // ramps with different slopes and a bend, so a tap taken from the wrong pair shows
        0: begin
          w[47:24] = pack(100 + 61 * j, 200 + 37 * j + (j * j) % 97);
          w[23:0] = pack(130 + 61 * j, 3900 - 53 * j - (j * j) % 89);
        end
        // a single chroma spike
        1: begin
          w[47:24] = pack(2000, (j == spike) ? 4095 : 300);
          w[23:0] = pack(2100, (j == spike + 1) ? 0 : 3800);
        end
        default: w[47:0] = {$urandom, 16'($urandom)};
      endcase
      w[VID_FIRST_FRAME] = first_line;
      w[VID_FIRST_PAIR] = (j == 0);
      w[VID_LAST_PAIR] = (j == n - 1);
      w[VID_HALF] = (j == n - 1) && (pixels % 2 == 1);
      w[VID_LOST] = ($urandom_range(19, 0) == 0);
      words.push_back(w);
    end
  endfunction

  int gap_percent [2];
  longint last_pair_taken [$];

  task automatic send(input int s, input logic [52:0] word);
    bit taken;
    while ($urandom_range(99, 0) < gap_percent[s]) begin
      stream_valid[s] = 1'b0;
      @(negedge clk);
    end
    stream_valid[s] = 1'b1;
    stream_data[s] = word;
    // ready is settled at the falling edge, so it tells whether the next rising edge takes the word
    do begin
      taken = stream_ready[s];
      if (taken && s == 0 && word[VID_LAST_PAIR]) begin
        last_pair_taken.push_back(cycle);
      end
      @(negedge clk);
    end while (!taken);
    stream_valid[s] = 1'b0;
    stream_data[s] = 'x;
  endtask

  task automatic send_frame(input int s, input logic [52:0] lines [$][$]);
    foreach (lines[l]) begin
      if ($urandom_range(2, 0) == 0) begin
        repeat ($urandom_range(20, 1)) @(negedge clk);
      end
      foreach (lines[l][j]) begin
        send(s, lines[l][j]);
      end
    end
  endtask

  // checks

  int frame_starts [3];

  always @(negedge clk) begin
    if (rst_n) begin
      if (odd_ready !== stream_ready[0] || out_valid[1] !== out_valid[0]) begin
        $display("ERROR %0d: lanes 0 and 1 out of lockstep", cycle);
        errors++;
      end
      if (idle_ready !== stream_ready[1] || out_valid[3] !== 1'b0) begin
        $display("ERROR %0d: idle single-lane partner is not idle", cycle);
        errors++;
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (out_valid[lane]) begin
          expect_t e;
          if (owed(lane) == 0) begin
            $display("ERROR %0d: lane %0d gave an unexpected pixel %h flags %b", cycle, lane, out_pixel[lane], out_flags[lane]);
            errors++;
          end else begin
            e = next_expected(lane);
            if (out_pixel[lane] !== e.pixel || out_flags[lane] !== e.flags) begin
              if (errors < 20) begin
                $display("ERROR %0d: lane %0d pixel %0d gave %h flags %b, expected %h flags %b", cycle, lane,
                         checked[lane], out_pixel[lane], out_flags[lane], e.pixel, e.flags);
              end
              errors++;
            end
            if (out_flags[lane][FLAG_FIRST_LINE] && out_flags[lane][FLAG_FIRST_PIXEL]) begin
              frame_starts[lane]++;
            end
            // one lane of the pair keeps the timing of line ends
            if (lane == 1 && e.last_pair) begin
              longint taken;
              taken = last_pair_taken.pop_front();
              if (cycle - taken != longint'(LAST_PAIR_LATENCY)) begin
                $display("ERROR %0d: last pair taken at %0d came out after %0d cycles", cycle, taken, cycle - taken);
                errors++;
              end
            end
            checked[lane]++;
          end
        end
      end
    end
  end

  initial begin
    setting_t s;
    logic [52:0] lines [$][$];
    logic [52:0] words [$];
    int line_count;
    int even_starts;
    bit dropped;
    int single_starts;

    stream_valid[0] = 1'b0;
    stream_valid[1] = 1'b0;
    stream_data[0] = 'x;
    stream_data[1] = 'x;
    s = random_setting();
    s.format = 3;
    apply(s);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int f = 0; f < FRAMES; f++) begin
      // frame 0 has no first-line flag, so the lanes run on the configuration present until it drains
      if (f == 1) begin
        repeat (20) @(negedge clk);
      end
      if (f > 0) begin
        s = random_setting();
        apply(s);
      end
      lines = {};
      line_count = $urandom_range(4, 1);
      for (int l = 0; l < line_count; l++) begin
        make_line(f > 0 && l == 0, words);
        // a line that lost its last pair in the crossing, which the next line of the frame has to push out
        if (dropped) begin
          words[0][VID_LOST] = 1'b1;
        end
        dropped = (words.size() > 1) && (l < line_count - 1) && ($urandom_range(9, 0) == 0);
        if (dropped) begin
          void'(words.pop_back());
        end
        lines.push_back(words);
        expect_line(s, words);
      end
      case ($urandom_range(3, 0))
        0: gap_percent = '{0, 0};
        1: gap_percent = '{10, 30};
        2: gap_percent = '{60, 5};
        default: begin
          gap_percent[0] = $urandom_range(90, 0);
          gap_percent[1] = $urandom_range(90, 0);
        end
      endcase
      even_starts = frame_starts[0];
      single_starts = frame_starts[2];
      fork
        send_frame(0, lines);
        send_frame(1, lines);
        // once the frame's first pixels are out, later changes must wait for the next frame
        if (f > 0) begin
          wait (frame_starts[0] > even_starts && frame_starts[2] > single_starts);
          @(negedge clk);
          scramble();
        end
      join
      if ($urandom_range(3, 0) == 0) begin
        repeat ($urandom_range(30, 1)) @(negedge clk);
      end
    end

    repeat (40) @(negedge clk);
    for (int lane = 0; lane < 3; lane++) begin
      if (owed(lane) != 0) begin
        $display("ERROR: lane %0d still owes %0d pixels", lane, owed(lane));
        errors++;
      end
    end
    $display("pixels checked: even %0d, odd %0d, single %0d", checked[0], checked[1], checked[2]);
    $display("lines: rgb %0d, ycbcr 4:4:4 %0d, ycbcr 4:2:2 %0d, ending in a half pair %0d, without a last pair %0d",
             format_lines[1], format_lines[2], format_lines[3], half_lines, cut_lines);
    if (errors != 0) begin
      $fatal(1, "pixel_lane_tb: %0d errors", errors);
    end
    $display("pixel_lane_tb: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "pixel_lane_tb: timeout");
  end

endmodule
