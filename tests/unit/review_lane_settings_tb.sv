module review_lane_settings_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hsb_pkg::*;

  localparam int LINES = 2;
  localparam int PAIRS = 40;
  localparam int MAX_DELAY = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #3.2552 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  typedef struct packed {
    logic [1:0]   format;
    logic [143:0] matrix;
    logic [11:0]  offset_y;
    logic [11:0]  offset_c;
    logic [29:0]  offset_out;
    logic [15:0]  chroma;
  } setting_t;

  // lane 0 gets each change a set number of cycles after the frame's first
  // pair is taken, lane 1 only after that pair has left it
  setting_t    setting [2];
  logic        in_valid [2];
  logic [52:0] in_data [2];
  logic        in_ready [2];
  logic        out_valid [2];
  logic [23:0] out_pixel [2];
  logic [4:0]  out_flags [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    pixel_lane #(.PHASE(0)) u_lane (
      .clk_front(clk), .clk_back(clk), .rst_n(rst_n),
      .in_valid(in_valid[l]), .in_ready(in_ready[l]), .in_data(in_data[l]),
      .cfg_format(setting[l].format), .cfg_matrix(setting[l].matrix),
      .cfg_offset_y(setting[l].offset_y), .cfg_offset_c(setting[l].offset_c),
      .cfg_offset_out(setting[l].offset_out), .cfg_chroma(setting[l].chroma),
      .single_lane(1'b0),
      .out_valid(out_valid[l]), .out_pixel(out_pixel[l]), .out_flags(out_flags[l])
    );
  end

  // output sequences, tagged by frame
  logic [28:0] seen [2][$];
  int          seen_frame [2][$];
  int          frame_out [2] = '{0, 0};

  always @(negedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 2; l++) begin
        if (out_valid[l]) begin
          if (out_flags[l][FLAG_FIRST_LINE] && out_flags[l][FLAG_FIRST_PIXEL]) begin
            frame_out[l]++;
          end
          seen[l].push_back({out_flags[l], out_pixel[l]});
          seen_frame[l].push_back(frame_out[l]);
        end
      end
    end
  end

  logic [52:0] frame_words [$];
  int          frame_in [2] = '{0, 0};

  function automatic void make_frame();
    frame_words = {};
    for (int line = 0; line < LINES; line++) begin
      for (int j = 0; j < PAIRS; j++) begin
        logic [52:0] w;
        w[47:0] = {$urandom, 16'($urandom)};
        w[VID_FIRST_FRAME] = (line == 0);
        w[VID_FIRST_PAIR] = (j == 0);
        w[VID_LAST_PAIR] = (j == PAIRS - 1);
        w[VID_HALF] = 1'b0;
        w[VID_LOST] = 1'b0;
        frame_words.push_back(w);
      end
    end
  endfunction

  // ready is settled shortly after the falling edge, so it tells whether the
  // next rising edge takes the word
  task automatic send_frame(input int l);
    foreach (frame_words[k]) begin
      bit taken;
      in_valid[l] = 1'b1;
      in_data[l] = frame_words[k];
      do begin
        #0.5;
        taken = in_ready[l];
        if (taken && k == 0) begin
          frame_in[l]++;
        end
        @(negedge clk);
      end while (!taken);
    end
    in_valid[l] = 1'b0;
    in_data[l] = 'x;
  endtask

  localparam logic [143:0] MATRIX_OTHER = {
    16'sd2048, -16'sd1000, 16'sd3000,
    16'sd500, 16'sd4096, -16'sd700,
    16'sd1200, 16'sd900, 16'sd2500
  };

  // kinds: 0 format, 1 matrix, 2 input offsets, 3 output offsets
  function automatic setting_t changed(input setting_t s, input int kind);
    case (kind)
      0: s.format = s.format == FORMAT_RGB ? FORMAT_YCC444 : FORMAT_RGB;
      1: s.matrix = s.matrix == MATRIX_RESET ? MATRIX_OTHER : MATRIX_RESET;
      2: s.offset_y = s.offset_y == OFFSET_Y_RESET ? 12'd1000 : OFFSET_Y_RESET;
      default: s.offset_out = s.offset_out == '0 ? {10'd100, 10'd200, 10'd300} : '0;
    endcase
    return s;
  endfunction

  function automatic setting_t reset_setting();
    setting_t s;
    s.format = FORMAT_YCC444;
    s.matrix = MATRIX_RESET;
    s.offset_y = OFFSET_Y_RESET;
    s.offset_c = OFFSET_C_RESET;
    s.offset_out = '0;
    s.chroma = {CHROMA_C1_RESET, CHROMA_C0_RESET};
    return s;
  endfunction

  localparam string KIND_NAME [4] = '{"format", "matrix", "input offset", "output offset"};

  int errors = 0;
  int trials = 0;
  int mixed [$];
  int trial_delay [int];
  int trial_kind [int];

  initial begin
    in_valid = '{1'b0, 1'b0};
    in_data = '{'x, 'x};
    setting[0] = reset_setting();
    setting[1] = reset_setting();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // a first frame, so that both lanes hold a frame's settings
    make_frame();
    fork
      send_frame(0);
      send_frame(1);
    join
    repeat (40) @(negedge clk);

    // each trial changes one setting a given number of cycles after the
    // frame's first pair is taken
    for (int kind = 0; kind < 4; kind++) begin
      for (int delay = 0; delay <= MAX_DELAY; delay++) begin
        setting_t new_setting;
        int frame;

        new_setting = changed(setting[0], kind);
        // the format must stay YCbCr for the other settings to show
        new_setting.format = kind == 0 ? new_setting.format : FORMAT_YCC444;
        frame = frame_in[0] + 1;
        trial_delay[frame] = delay;
        trial_kind[frame] = kind;
        make_frame();
        fork
          send_frame(0);
          send_frame(1);
          begin
            wait (frame_in[0] == frame);
            @(negedge clk);
            repeat (delay) @(negedge clk);
            setting[0] = new_setting;
          end
          begin
            wait (frame_out[1] == frame);
            @(negedge clk);
            setting[1] = new_setting;
          end
        join
        repeat (40) @(negedge clk);
        if (setting[0] != setting[1]) begin
          $display("ERROR: settings apart after trial %0d", trials);
          errors++;
        end
        trials++;
      end
    end
    repeat (40) @(negedge clk);

    // both lanes must give the same pixels: every frame runs on the settings
    // present when its first pair entered
    if (seen[0].size() != seen[1].size()) begin
      $display("ERROR: %0d and %0d pixels out", seen[0].size(), seen[1].size());
      errors++;
    end
    for (int k = 0; k < seen[0].size() && k < seen[1].size(); k++) begin
      if (seen[0][k] !== seen[1][k]) begin
        int frame;
        frame = seen_frame[1][k];
        if (mixed.size() == 0 || mixed[$] != frame) begin
          mixed.push_back(frame);
          $display("ERROR: frame %0d (change %0d cycles after its first pair, %s) pixel %0d gave %h, expected %h",
                   frame, trial_delay[frame], KIND_NAME[trial_kind[frame]], k,
                   seen[0][k], seen[1][k]);
        end
        errors++;
      end
    end
    $display("%0d trials, %0d pixels compared, %0d frames took a later change", trials,
             seen[1].size(), mixed.size());
    if (errors != 0) begin
      $fatal(1, "review_lane_settings_tb: %0d errors", errors);
    end
    $display("review_lane_settings_tb: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "review_lane_settings_tb: timeout");
  end

endmodule
