module hdmi_source_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hsb_hdmi_pkg::*;

  // codes as the standard prints them, q_out[0:9]
  localparam logic [0:9] CONTROL_WIRE [4] = '{
    10'b0010101011, 10'b1101010100, 10'b0010101010, 10'b1101010101
  };
  localparam logic [0:9] TERC4_WIRE [16] = '{
    10'b0011100101, 10'b1100011001, 10'b0010011101, 10'b0100011101,
    10'b1000111010, 10'b0111100010, 10'b0111000110, 10'b0011110010,
    10'b0011001101, 10'b1001110010, 10'b0011100110, 10'b0110001101,
    10'b0111000101, 10'b1000111001, 10'b1100011010, 10'b1100001101
  };
  localparam logic [0:9] VIDEO_GUARD_WIRE [3] = '{
    10'b0011001101, 10'b1100110010, 10'b0011001101
  };
  localparam logic [0:9] ISLAND_GUARD_WIRE = 10'b1100110010;

  int errors = 0;
  string breakage = "";

  // stream under check, lanes aligned, and the queue index of its first character
  logic [9:0] stream [3][$];
  longint stream_base [3];

  // what the checker found
  int found_lines;
  int found_packets;
  int found_corrected;
  int found_lost;
  int found_samples;
  int found_acr;
  int found_avi;
  int found_aif;
  int max_disparity;
  int worst_audio_lag;
  // avi y field in force at the first line of each frame
  int frame_avi_y [$];
  int last_avi_y;
  int last_aif_channels;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("hdmi_source_tb: ERROR %s", message);
  endfunction

  function automatic logic [9:0] wire_order(logic [0:9] code);
    logic [9:0] q;
    for (int i = 0; i < 10; i++)
      q[i] = code[i];
    return q;
  endfunction

  function automatic int control_value(logic [9:0] q);
    for (int i = 0; i < 4; i++)
      if (q == wire_order(CONTROL_WIRE[i]))
        return i;
    return -1;
  endfunction

  function automatic int terc4_value(logic [9:0] q);
    for (int i = 0; i < 16; i++)
      if (q == wire_order(TERC4_WIRE[i]))
        return i;
    return -1;
  endfunction

  function automatic logic [7:0] tmds_decode(logic [9:0] q);
    logic [7:0] data = q[9] ? ~q[7:0] : q[7:0];
    logic [7:0] d;
    d[0] = data[0];
    for (int i = 1; i < 8; i++)
      d[i] = q[8] ? data[i] ^ data[i-1] : ~(data[i] ^ data[i-1]);
    return d;
  endfunction

  // remainder of the codeword, first bit sent as the highest power, by g(x) = x^8 + x^7 + x^6 + 1
  function automatic logic [7:0] bch_remainder(logic [63:0] word, int bits);
    logic [8:0] r = 9'h0;
    for (int i = 0; i < bits; i++) begin
      r = {r[7:0], word[i]};
      if (r[8])
        r ^= 9'h1c1;
    end
    return r[7:0];
  endfunction

  // 0 clean, 1 corrected in place, 2 uncorrectable
  function automatic int bch_correct(ref logic [63:0] word, input int bits);
    if (bch_remainder(word, bits) == 8'h00)
      return 0;
    for (int i = 0; i < bits; i++) begin
      logic [63:0] trial = word;
      trial[i] = ~trial[i];
      if (bch_remainder(trial, bits) == 8'h00) begin
        word = trial;
        return 1;
      end
    end
    return 2;
  endfunction

  // the code corrects one error and detects two at both lengths
  task automatic check_bch_code();
    int bits [2] = '{32, 64};
    foreach (bits[b]) begin
      logic [7:0] single [64];
      for (int i = 0; i < bits[b]; i++) begin
        single[i] = bch_remainder(64'h1 << i, bits[b]);
        if (single[i] == 8'h00)
          fail($sformatf("bch %0d: single error at %0d undetected", bits[b], i));
        for (int j = 0; j < i; j++)
          if (single[i] == single[j])
            fail($sformatf("bch %0d: errors at %0d and %0d alike", bits[b], i, j));
      end
      for (int i = 0; i < bits[b]; i++)
        for (int j = 0; j < i; j++) begin
          logic [7:0] r = single[i] ^ single[j];
          if (r == 8'h00)
            fail($sformatf("bch %0d: double error %0d %0d undetected", bits[b], i, j));
          for (int k = 0; k < bits[b]; k++)
            if (r == single[k])
              fail($sformatf("bch %0d: double error %0d %0d looks single", bits[b], i, j));
        end
    end
    for (int value = 0; value < 16; value++) begin
      logic [9:0] q = wire_order(TERC4_WIRE[value]);
      if ($countones(q) != 5 || control_value(q) >= 0)
        fail($sformatf("terc4 %0d: %b unbalanced or a control code", value, q));
      if (hsb_hdmi_pkg::TERC4_CODE[value] != q)
        fail($sformatf("terc4 %0d: source sends %b, standard %b", value, hsb_hdmi_pkg::TERC4_CODE[value], q));
    end
  endtask

  // moves what the source queued into the stream under check
  task automatic take_queues();
    for (int lane = 0; lane < 3; lane++)
      stream_base[lane] = hsb_phy_feed_pkg::chars_queued[lane] - hsb_phy_feed_pkg::lane_queue[lane].size();
    stream[0] = hsb_phy_feed_pkg::lane_queue[0];
    stream[1] = hsb_phy_feed_pkg::lane_queue[1];
    stream[2] = hsb_phy_feed_pkg::lane_queue[2];
    hsb_phy_feed_pkg::clear_rx();
  endtask

  // +break=video, island, preamble, skew or txrule plants a fault, so that
  // each group of checks can be seen to fail
  function automatic void breakage_apply();
    int n = stream[0].size() / 2;
    case (breakage)
      "video": begin
        for (; n < stream[0].size(); n++)
          if (control_value(stream[1][n]) < 0 && terc4_value(stream[1][n]) < 0
              && stream[1][n] != wire_order(VIDEO_GUARD_WIRE[1]))
            break;
        stream[1][n + 5] ^= 10'h004;
      end
      "island": begin
        for (; n < stream[0].size(); n++)
          if (terc4_value(stream[2][n]) >= 0)
            break;
        stream[2][n + 40] = TERC4_CODE[terc4_value(stream[2][n + 40]) ^ 4'h2];
      end
      "preamble": begin
        for (; n < stream[0].size(); n++)
          if (stream[1][n] == wire_order(CONTROL_WIRE[1]))
            break;
        stream[1][n] = wire_order(CONTROL_WIRE[0]);
      end
      default: ;
    endcase
  endfunction

  int hsync_run;
  int hsync_expected;
  logic hsync_active_level;

  function automatic void note_hsync(int n, logic level);
    if (level == hsync_active_level)
      hsync_run++;
    else begin
      if (hsync_run != 0 && hsync_run != hsync_expected)
        fail($sformatf("char %0d: hsync pulse of %0d", n, hsync_run));
      hsync_run = 0;
    end
  endfunction

  // decodes the stream and holds it against the source's records
  task automatic check_stream(hdmi_source source, bit audio_even);
    typedef enum {CONTROL, VIDEO, ISLAND} period_t;
    period_t period = CONTROL;
    int n = 0;
    int control_length = 0;
    int preamble_length = 0;
    int preamble_code = 0;
    bit first_period = 1'b1;
    int vsync = -1;
    bit vsync_changed = 1'b0;
    bit avi_since_video = 1'b0;
    int line_in_frame = 0;
    int record_index = 0;
    int disparity [3];
    int video_start = 0;
    logic [23:0] pixels [$];
    int island_char = 0;
    logic [31:0] header;
    logic [63:0] body [4];
    int sample_index = 0;
    int frames_seen = 0;
    int lines_since_acr = 0;
    int length = stream[0].size();
    logic hsync_active = source.hsync_positive;
    hsync_run = 0;
    hsync_expected = source.h_sync;
    hsync_active_level = source.hsync_positive;

    found_lines = 0;
    found_packets = 0;
    found_corrected = 0;
    found_lost = 0;
    found_samples = 0;
    found_acr = 0;
    found_avi = 0;
    found_aif = 0;
    frame_avi_y.delete();
    last_avi_y = -1;
    last_aif_channels = -1;
    max_disparity = 0;
    worst_audio_lag = 0;
    for (int lane = 1; lane < 3; lane++)
      if (stream_base[lane] != stream_base[0] || stream[lane].size() != length)
        fail("lanes not aligned");

    while (n < length) begin
      logic [9:0] q [3];
      for (int lane = 0; lane < 3; lane++)
        q[lane] = stream[lane][n];

      case (period)
        CONTROL: begin
          int k0 = control_value(q[0]);
          int k1 = control_value(q[1]);
          int k2 = control_value(q[2]);
          if (k0 >= 0 && k1 >= 0 && k2 >= 0) begin
            int code = k2 * 4 + k1;
            control_length++;

            // sync
            if (vsync >= 0 && vsync != k0[1])
              vsync_changed = 1'b1;
            vsync = k0[1];
            note_hsync(n, k0[0]);

            // preamble
            if (code == 0) begin
              if (preamble_length != 0)
                fail($sformatf("char %0d: preamble cut after %0d", n, preamble_length));
              preamble_length = 0;
            end else if (preamble_length == 0 || code == preamble_code) begin
              preamble_code = code;
              preamble_length++;
            end else
              fail($sformatf("char %0d: mixed preamble", n));
            n++;
            continue;
          end

          // the period ends in a preamble of 8 with a guard band behind it
          if (preamble_length != 8)
            fail($sformatf("char %0d: preamble of %0d", n, preamble_length));
          if (!first_period && (control_length < 12 || control_length - preamble_length < 4))
            fail($sformatf("char %0d: control period of %0d", n, control_length));
          first_period = 1'b0;
          if (n + 2 > length) begin
            fail("stream ends in a guard band");
            break;
          end
          if (preamble_code == 1) begin
            for (int g = 0; g < 2; g++)
              for (int lane = 0; lane < 3; lane++)
                if (stream[lane][n + g] != wire_order(VIDEO_GUARD_WIRE[lane]))
                  fail($sformatf("char %0d lane %0d: video guard band %b", n + g, lane, stream[lane][n + g]));
            note_hsync(n, ~hsync_active);
            n += 2;
            period = VIDEO;
            video_start = n;
            pixels.delete();
            disparity = '{0, 0, 0};
          end else if (preamble_code == 5) begin
            for (int g = 0; g < 2; g++) begin
              int t0 = terc4_value(stream[0][n + g]);
              if (t0 < 0 || t0 >> 1 != {2'b11, 1'(vsync)})
                fail($sformatf("char %0d: island guard band on lane 0", n + g));
              note_hsync(n + g, t0[0]);
              for (int lane = 1; lane < 3; lane++)
                if (stream[lane][n + g] != wire_order(ISLAND_GUARD_WIRE))
                  fail($sformatf("char %0d lane %0d: island guard band", n + g, lane));
            end
            n += 2;
            period = ISLAND;
            island_char = 0;
          end else begin
            fail($sformatf("char %0d: preamble code %0d", n, preamble_code));
            n++;
          end
          control_length = 0;
          preamble_length = 0;
        end

        VIDEO: begin
          if (control_value(q[0]) >= 0 && control_value(q[1]) >= 0 && control_value(q[2]) >= 0) begin
            line_record_t record;
            period = CONTROL;
            if (record_index >= source.lines.size()) begin
              fail("more lines than records");
              continue;
            end
            record = source.lines[record_index++];
            found_lines++;
            if (vsync_changed)
              line_in_frame = 0;
            if (record.first_line != vsync_changed || record.line_in_frame != line_in_frame)
              fail($sformatf("line %0d: recorded as line %0d first %0d", record_index - 1,
                             record.line_in_frame, record.first_line));
            if (vsync_changed && source.send_avi && !avi_since_video)
              fail($sformatf("line %0d: frame without an avi infoframe", record_index - 1));
            if (vsync_changed)
              frame_avi_y.push_back(last_avi_y);
            vsync_changed = 1'b0;
            avi_since_video = 1'b0;
            line_in_frame++;
            if (audio_even && source.audio_channels > 0) begin
              real seconds = (stream_base[0] + n) * hsb_phy_feed_pkg::char_period_ns * 0.5e-9;
              int lag = int'($floor(seconds * source.audio_rate_hz)) - frames_seen;
              if (lag < 0 || lag > 4)
                fail($sformatf("line %0d: %0d audio frames behind", record_index - 1, lag));
              if (lag > worst_audio_lag)
                worst_audio_lag = lag;
            end
            if (++lines_since_acr > source.acr_interval_lines)
              fail($sformatf("line %0d: %0d lines without acr", record_index - 1, lines_since_acr));
            if (record.pixels != pixels.size() || record.pixel.size() != pixels.size())
              fail($sformatf("line %0d: %0d pixels, recorded %0d", record_index - 1, pixels.size(), record.pixels));
            for (int lane = 0; lane < 3; lane++)
              if (record.first_char[lane] != stream_base[lane] + video_start
                  || record.last_char[lane] != stream_base[lane] + n - 1)
                fail($sformatf("line %0d lane %0d: characters %0d to %0d, recorded %0d to %0d",
                               record_index - 1, lane, stream_base[lane] + video_start, stream_base[lane] + n - 1,
                               record.first_char[lane], record.last_char[lane]));
            foreach (pixels[x])
              if (x < record.pixel.size() && pixels[x] !== record.pixel[x]) begin
                fail($sformatf("line %0d pixel %0d: %h, recorded %h", record_index - 1, x, pixels[x], record.pixel[x]));
                break;
              end
            continue;
          end
          for (int lane = 0; lane < 3; lane++) begin
            disparity[lane] += 2 * $countones(q[lane]) - 10;
            if (disparity[lane] > max_disparity)
              max_disparity = disparity[lane];
            if (-disparity[lane] > max_disparity)
              max_disparity = -disparity[lane];
          end
          pixels.push_back({tmds_decode(q[2]), tmds_decode(q[1]), tmds_decode(q[0])});
          n++;
        end

        ISLAND: begin
          int d [3];
          if (island_char % 32 == 0 && q[1] == wire_order(ISLAND_GUARD_WIRE)) begin
            for (int g = 0; g < 2; g++) begin
              int t0 = n + g < length ? terc4_value(stream[0][n + g]) : -1;
              if (t0 < 0 || t0 >> 1 != {2'b11, 1'(vsync)})
                fail($sformatf("char %0d: trailing guard band on lane 0", n + g));
              note_hsync(n + g, t0[0]);
            end
            for (int lane = 1; lane < 3; lane++)
              if (n + 1 >= length || stream[lane][n + 1] != wire_order(ISLAND_GUARD_WIRE))
                fail($sformatf("char %0d: trailing guard band", n));
            if (island_char == 0)
              fail($sformatf("char %0d: island without packets", n));
            n += 2;
            period = CONTROL;
            continue;
          end
          for (int lane = 0; lane < 3; lane++) begin
            d[lane] = terc4_value(q[lane]);
            if (d[lane] < 0) begin
              fail($sformatf("char %0d lane %0d: %b is no terc4 code", n, lane, q[lane]));
              d[lane] = 0;
            end
          end
          if (d[0][3] != (island_char % 32 != 0))
            fail($sformatf("char %0d: lane 0 bit 3 wrong at packet character %0d", n, island_char % 32));
          if (d[0][1] != vsync)
            fail($sformatf("char %0d: vsync changes in an island", n));
          note_hsync(n, d[0][0]);
          header[island_char % 32] = d[0][2];
          for (int k = 0; k < 4; k++) begin
            body[k][2 * (island_char % 32)] = d[1][k];
            body[k][2 * (island_char % 32) + 1] = d[2][k];
          end
          island_char++;
          n++;
          if (island_char % 32 == 0) begin
            logic [63:0] coded;
            int status;
            bit lost = 1'b0;
            found_packets++;
            coded = 64'(header);
            status = bch_correct(coded, 32);
            header = coded[31:0];
            if (status == 1)
              found_corrected++;
            lost = status == 2;
            for (int k = 0; k < 4; k++) begin
              status = bch_correct(body[k], 64);
              if (status == 1)
                found_corrected++;
              lost |= status == 2;
            end
            if (lost) begin
              found_lost++;
              continue;
            end

            case (header[7:0])
              8'h01: begin
                int cts = {body[0][11:8], body[0][23:16], body[0][31:24]};
                int acr_n = {body[0][35:32], body[0][47:40], body[0][55:48]};
                for (int k = 1; k < 4; k++)
                  if (body[k][55:0] != body[0][55:0])
                    fail("acr subpackets differ");
                if (found_acr >= source.acr_sent.size())
                  fail("more acr packets than records");
                else if (source.acr_sent[found_acr].n != acr_n || source.acr_sent[found_acr].cts != cts)
                  fail($sformatf("acr %0d: n %0d cts %0d, recorded %0d %0d", found_acr, acr_n, cts,
                                 source.acr_sent[found_acr].n, source.acr_sent[found_acr].cts));
                found_acr++;
                lines_since_acr = 0;
              end
              8'h02: begin
                bit layout = header[12];
                if (layout != (last_aif_channels > 2))
                  fail($sformatf("audio packet of layout %0d after an audio infoframe of %0d channels",
                                 layout, last_aif_channels));
                for (int k = 0; k < 4; k++) begin
                  if (!header[8 + k])
                    continue;
                  for (int side = 0; side < 2; side++) begin
                    logic [31:0] word;
                    int channel = layout ? 2 * k + side : side;
                    word = {4'(channel), body[k][48 + 4 * side +: 4], body[k][24 * side +: 24]};
                    if (^word[27:0] !== 1'b0)
                      fail($sformatf("sample %0d: odd parity", sample_index));
                    if (sample_index >= source.samples_kept.size())
                      fail("more samples than records");
                    else if (word !== source.samples_kept[sample_index])
                      fail($sformatf("sample %0d: %h, recorded %h", sample_index, word, source.samples_kept[sample_index]));
                    sample_index++;
                  end
                  if (!layout || k == 0)
                    frames_seen++;
                end
              end
              8'h82, 8'h84: begin
                logic [7:0] sum = header[7:0] + header[15:8] + header[23:16];
                for (int k = 0; k < 4; k++)
                  for (int j = 0; j < 7; j++)
                    sum += body[k][8 * j +: 8];
                if (sum != 8'h00)
                  fail($sformatf("infoframe %h: checksum off by %h", header[7:0], sum));
                if (header[7:0] == 8'h82) begin
                  if (header[15:8] != 8'h02 || header[23:16] != 8'd13)
                    fail("avi: version or length");
                  last_avi_y = int'(body[0][14:13]);
                  found_avi++;
                  avi_since_video = 1'b1;
                end else begin
                  last_aif_channels = int'(body[0][10:8]) + 1;
                  if ((last_aif_channels != 2 && last_aif_channels != 8) || header[23:16] != 8'd10)
                    fail($sformatf("audio infoframe: channel count %0d", last_aif_channels));
                  found_aif++;
                end
              end
              default: fail($sformatf("packet type %h", header[7:0]));
            endcase
          end
        end
      endcase
    end

    if (period != CONTROL)
      fail("stream ends inside a period");
    found_samples = sample_index;
    if (max_disparity > 8)
      fail($sformatf("video running disparity reaches %0d", max_disparity));
    if (found_lines != source.lines.size())
      fail($sformatf("%0d lines found, %0d recorded", found_lines, source.lines.size()));
    if (found_packets != source.packets_sent)
      fail($sformatf("%0d packets found, %0d sent", found_packets, source.packets_sent));
    if (found_corrected != source.bch_errors_correctable)
      fail($sformatf("%0d corrections, %0d injected", found_corrected, source.bch_errors_correctable));
    if (found_lost != source.packets_corrupted_uncorrectable)
      fail($sformatf("%0d packets lost, %0d made uncorrectable", found_lost, source.packets_corrupted_uncorrectable));
    if (found_samples != source.samples_kept.size())
      fail($sformatf("%0d samples found, %0d kept", found_samples, source.samples_kept.size()));
    if (found_avi != source.avi_sent || found_aif != source.aif_sent)
      fail($sformatf("%0d avi and %0d audio infoframes found, %0d and %0d sent", found_avi, found_aif,
                     source.avi_sent, source.aif_sent));
    if (found_acr != source.acr_sent.size())
      fail($sformatf("%0d acr packets found, %0d sent", found_acr, source.acr_sent.size()));
    if (audio_even && source.audio_channels > 0) begin
      real seconds = (stream_base[0] + length) * hsb_phy_feed_pkg::char_period_ns * 0.5e-9;
      int due = int'($floor(seconds * source.audio_rate_hz));
      if (due - frames_seen < 0 || due - frames_seen > 4)
        fail($sformatf("%0d audio frames sent, %0d due", frames_seen, due));
    end
  endtask

  // one stream through the source and back
  task automatic run_direct(string name, hdmi_source source, int frames, bit audio_even);
    for (int f = 0; f < frames; f++) begin
      source.push_frame_start();
      source.push_lines(source.v_active);
    end
    source.push_frame_start();
    take_queues();
    breakage_apply();
    check_stream(source, audio_even);
    $display("hdmi_source_tb: %s: %0d lines, %0d packets (%0d corrected, %0d lost), %0d samples, %0d acr, %0d avi, %0d aif, audio lag %0d, disparity %0d, errors %0d",
             name, found_lines, found_packets, found_corrected, found_lost, found_samples, found_acr,
             found_avi, found_aif, worst_audio_lag, max_disparity, errors);
  endtask

  // rx PHY model
  logic char_clk;
  logic [59:0] rx_char;
  logic rx_locked;
  logic rx_enable = 1'b1;
  bit capture = 1'b0;
  logic [9:0] presented [3][$];
  realtime presented_time [$];

  hsb_rx_phy rx_phy (
    .hdmi_clk_p(1'b0), .hdmi_clk_n(1'b1), .hdmi_d_p(3'b000), .hdmi_d_n(3'b111),
    .char_clk(char_clk), .rx_clk(char_clk), .rx_char(rx_char), .rx_locked(rx_locked),
    .rx_enable(rx_enable)
  );

  // pairs as presented, and the word must hold for 0.5 ns after the edge
  always @(posedge char_clk) begin
    logic [59:0] held;
    realtime edge_time;
    bit taken;
    held = rx_char;
    edge_time = $realtime;
    taken = capture && hsb_phy_feed_pkg::locked && rx_enable;
    #0.5ns;
    if (taken && rx_char !== held)
      fail($sformatf("rx_char changed 0.5 ns after the edge at %0.3f", edge_time));
    #1ns;
    if (taken) begin
      presented[0].push_back(rx_char[9:0]);
      presented[0].push_back(rx_char[19:10]);
      presented[1].push_back(rx_char[29:20]);
      presented[1].push_back(rx_char[39:30]);
      presented[2].push_back(rx_char[49:40]);
      presented[2].push_back(rx_char[59:50]);
      presented_time.push_back(edge_time);
    end
  end

  task automatic check_clock(real period_ns);
    realtime start;
    hsb_phy_feed_pkg::char_period_ns = period_ns;
    repeat (2) @(posedge char_clk);
    start = $realtime;
    repeat (1000) @(posedge char_clk);
    if (($realtime - start) / 1000.0 - period_ns > 0.0005 || period_ns - ($realtime - start) / 1000.0 > 0.0005)
      fail($sformatf("char_clk period %0.5f ns, set %0.5f", ($realtime - start) / 1000.0, period_ns));
  endtask

  task automatic run_rx_phy(hdmi_source source, int skew [3], int phase);
    logic [9:0] reference [3][$];
    int reference_length;
    int slot;

    hsb_phy_feed_pkg::clear_rx();
    presented[0].delete();
    presented[1].delete();
    presented[2].delete();
    presented_time.delete();
    source.push_frame_start();
    source.push_lines(source.v_active);
    source.push_frame_start();
    reference[0] = hsb_phy_feed_pkg::lane_queue[0];
    reference[1] = hsb_phy_feed_pkg::lane_queue[1];
    reference[2] = hsb_phy_feed_pkg::lane_queue[2];
    hsb_phy_feed_pkg::lane_skew = skew;
    hsb_phy_feed_pkg::lock_phase = phase;

    // lock, drain, then one more line pushed into an empty queue
    @(negedge char_clk);
    capture = 1'b1;
    hsb_phy_feed_pkg::locked = 1'b1;
    #1ns;
    if (rx_locked !== 1'b1)
      fail("rx_locked low while locked");
    wait (hsb_phy_feed_pkg::lane_queue[0].size() == 0 && hsb_phy_feed_pkg::lane_queue[2].size() == 0);
    repeat (20) @(negedge char_clk);
    source.push_lines(1);
    reference_length = reference[0].size();
    for (int i = reference_length; i < hsb_phy_feed_pkg::chars_queued[0]; i++) begin
      reference[0].push_back(hsb_phy_feed_pkg::lane_queue[0][i - reference_length]);
      reference[1].push_back(hsb_phy_feed_pkg::lane_queue[1][i - reference_length]);
      reference[2].push_back(hsb_phy_feed_pkg::lane_queue[2][i - reference_length]);
    end
    wait (hsb_phy_feed_pkg::lane_queue[0].size() == 0 && hsb_phy_feed_pkg::lane_queue[2].size() == 0);
    repeat (20) @(negedge char_clk);
    rx_enable = 1'b0;
    #1ns;
    if (rx_locked !== 1'b0 || hsb_phy_feed_pkg::rx_enable_seen)
      fail("rx_locked or rx_enable_seen high while rx_enable is low");
    rx_enable = 1'b1;
    hsb_phy_feed_pkg::locked = 1'b0;
    #1ns;
    if (rx_locked !== 1'b0 || !hsb_phy_feed_pkg::rx_enable_seen)
      fail("rx_locked high while not locked");
    capture = 1'b0;
    @(negedge char_clk);

    // every queued character where the fill record says it was presented
    for (int lane = 0; lane < 3; lane++) begin
      if (hsb_phy_feed_pkg::chars_presented[lane] != presented[lane].size()
          || hsb_phy_feed_pkg::pair_time[lane].size() != presented_time.size())
        fail($sformatf("lane %0d: %0d characters presented, %0d seen", lane,
                       hsb_phy_feed_pkg::chars_presented[lane], presented[lane].size()));
      if (hsb_phy_feed_pkg::char_slot(lane, 0) != skew[lane] + phase)
        fail($sformatf("lane %0d: first character in slot %0d", lane, hsb_phy_feed_pkg::char_slot(lane, 0)));
      for (int i = 0; i < reference[lane].size(); i++) begin
        slot = int'(hsb_phy_feed_pkg::char_slot(lane, i));
        if (slot >= presented[lane].size() || presented[lane][slot] != reference[lane][i]) begin
          fail($sformatf("lane %0d: character %0d not in slot %0d", lane, i, slot));
          break;
        end
        if (hsb_phy_feed_pkg::char_time(lane, i) != presented_time[slot / 2]) begin
          fail($sformatf("lane %0d: character %0d at %0.3f, seen at %0.3f", lane, i,
                         hsb_phy_feed_pkg::char_time(lane, i), presented_time[slot / 2]));
          break;
        end
      end
      for (int k = 0; k < presented[lane].size(); k++)
        if (control_value(presented[lane][k]) < 0 && k < skew[lane] + phase)
          fail($sformatf("lane %0d: filler %0d is no control code", lane, k));
    end

    // the deskewed stream passes the stream check
    stream[0].delete();
    stream[1].delete();
    stream[2].delete();
    for (int i = 0; i < reference[0].size() + 4; i++) begin
      longint last = reference[0].size() - 1;
      longint slot0 = i <= last ? hsb_phy_feed_pkg::char_slot(0, i) : hsb_phy_feed_pkg::char_slot(0, last) + i - last;
      longint slot1 = i <= last ? hsb_phy_feed_pkg::char_slot(1, i) : hsb_phy_feed_pkg::char_slot(1, last) + i - last;
      longint slot2 = i <= last ? hsb_phy_feed_pkg::char_slot(2, i) : hsb_phy_feed_pkg::char_slot(2, last) + i - last;
      stream[0].push_back(presented[0][slot0]);
      stream[1].push_back(presented[1][slot1]);
      stream[2].push_back(presented[2][slot2]);
    end
    stream_base = '{0, 0, 0};
    hsb_phy_feed_pkg::lane_skew = '{0, 0, 0};
    hsb_phy_feed_pkg::lock_phase = 0;
    if (breakage == "skew")
      stream[2].delete(0);
    check_stream(source, 1'b0);
    $display("hdmi_source_tb: rx PHY skew %0d %0d %0d phase %0d: %0d pairs, %0d lines, %0d fill runs on lane 2, errors %0d",
             skew[0], skew[1], skew[2], phase, presented_time.size(), found_lines,
             hsb_phy_feed_pkg::fill_before[2].size(), errors);
  endtask

  // serializer PHY model
  logic tx_clk = 1'b0;
  logic [63:0] tx_data = 64'h0;
  logic tx_valid = 1'b0;
  logic tx_ready;
  logic link_up;
  logic tx_enable = 1'b1;
  logic link_p, link_n;

  hsb_ser_phy ser_phy (
    .tx_clk(tx_clk), .tx_data(tx_data), .tx_valid(tx_valid), .tx_ready(tx_ready),
    .link_up(link_up), .tx_enable(tx_enable), .link_p(link_p), .link_n(link_n)
  );

  // a producer that keeps the port rule unless told to break it
  task automatic run_link(int mode, int cycles, bit break_rule);
    logic [63:0] sent [$];
    int ready_cycles = 0;
    int unsigned state = 32'h1234_5678 + 32'(mode);
    hsb_phy_feed_pkg::tx_ready_mode = mode;
    hsb_phy_feed_pkg::link_word.delete();
    hsb_phy_feed_pkg::link_time.delete();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bit accepted;
      #3.2552ns tx_clk = 1'b1;
      accepted = tx_valid && tx_ready;
      if (accepted)
        sent.push_back(tx_data);
      #2ns;
      if (tx_ready)
        ready_cycles++;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (!tx_valid || accepted) begin
        tx_valid = state[0] | state[1];
        tx_data = {state, ~state};
      end else if (break_rule && cycle > 10)
        tx_valid = 1'b0;
      #1.2552ns tx_clk = 1'b0;
    end

    // a word still held is withdrawn with the check off, as across a reset
    hsb_phy_feed_pkg::tx_rule_check = 1'b0;
    tx_valid = 1'b0;
    #3.2552ns tx_clk = 1'b1;
    #3.2552ns tx_clk = 1'b0;
    hsb_phy_feed_pkg::tx_rule_check = 1'b1;
    if (sent.size() != hsb_phy_feed_pkg::link_word.size())
      fail($sformatf("mode %0d: %0d words sent, %0d taken", mode, sent.size(), hsb_phy_feed_pkg::link_word.size()));
    else
      foreach (sent[i])
        if (sent[i] !== hsb_phy_feed_pkg::link_word[i] || (i > 0
            && hsb_phy_feed_pkg::link_time[i] <= hsb_phy_feed_pkg::link_time[i - 1])) begin
          fail($sformatf("mode %0d: word %0d", mode, i));
          break;
        end
    case (mode)
      0: if (ready_cycles != cycles) fail("tx_ready low in mode 0");
      1: if (ready_cycles != 0 || sent.size() != 0) fail("tx_ready high in mode 1");
      default: if (ready_cycles < cycles * 65 / 100 || ready_cycles > cycles * 85 / 100)
        fail($sformatf("tx_ready high in %0d of %0d cycles in mode 2", ready_cycles, cycles));
    endcase
    $display("hdmi_source_tb: serializer mode %0d: %0d words, ready in %0d of %0d cycles, errors %0d",
             mode, sent.size(), ready_cycles, cycles, errors);
  endtask

  task automatic expect_avi(int y [$]);
    if (frame_avi_y != y)
      fail($sformatf("avi y per frame %p, expected %p", frame_avi_y, y));
  endtask

  // sends lines until the requested packets are corrupted
  task automatic inject(hdmi_source source, int header_bits, int subpacket_bits, int kind, int packets);
    int lines = 0;
    source.header_error_bits = header_bits;
    source.subpacket_error_bits = subpacket_bits;
    source.error_packet_type = kind;
    source.error_packets = packets;
    while (source.error_packets > 0 && lines < 100) begin
      source.push_lines(1);
      lines++;
    end
    if (source.error_packets != 0)
      fail($sformatf("%0d error packets left", source.error_packets));
    source.header_error_bits = 0;
    source.subpacket_error_bits = 0;
  endtask

  initial begin
    hdmi_source source;
    int widths [2];
    void'($value$plusargs("break=%s", breakage));

    check_bch_code();

    // 1440p rgb, 8 channels at 192 kHz, three frames
    source = new(1);
    source.set_1440p();
    source.audio_channels = 8;
    source.audio_rate_hz = 192000;
    source.acr_n = 24576;
    run_direct("1440p rgb 8ch", source, 3, 1'b1);
    expect_avi('{0, 0, 0});
    // 241.499 MHz from the rounded period
    if (source.cts_value() != 241499)
      fail($sformatf("cts %0d at 192 kHz", source.cts_value()));

    // 1440p 4:2:2 ramps, 2 channels at 48 kHz, errors and odd widths
    source = new(2);
    source.set_1440p();
    source.format = 3;
    source.pattern = 1;
    source.audio_channels = 2;
    source.push_frame_start();
    source.push_lines(3);
    inject(source, 1, 0, -1, 3);
    inject(source, 0, 1, -1, 3);
    inject(source, 2, 0, 2, 2);
    inject(source, 1, 2, 2, 1);
    inject(source, 0, 2, 2, 1);
    widths[0] = source.lines.size();
    source.next_line_active = 3000;
    source.push_lines(2);
    widths[1] = source.lines.size();
    source.next_line_active = 7;
    source.push_lines(1);
    run_direct("1440p 4:2:2 2ch errors", source, 1, 1'b0);
    if (source.packets_corrupted_correctable != 6 || source.packets_corrupted_uncorrectable != 4
        || source.bch_errors_correctable != 7)
      fail($sformatf("%0d correctable and %0d uncorrectable packets injected",
                     source.packets_corrupted_correctable, source.packets_corrupted_uncorrectable));
    if (source.lines[widths[0]].pixels != 3000 || source.lines[widths[0] + 1].pixels != 2560
        || source.lines[widths[1]].pixels != 7)
      fail("width override");

    // 1080p 4:4:4 constant, 2 channels at 44.1 kHz, cts given
    source = new(3);
    source.set_1080p();
    source.format = 2;
    source.pattern = 2;
    source.constant_pixel = 24'h3c_a0_51;
    source.audio_channels = 2;
    source.audio_rate_hz = 44100;
    source.acr_n = 6272;
    source.acr_cts = 82500;
    run_direct("1080p 4:4:4 2ch", source, 2, 1'b1);
    expect_avi('{2, 2});

    // format and audio changed after the vertical blanking: announced ahead of line 0
    source = new(7);
    source.set_1080p();
    source.v_active = 2;
    source.audio_channels = 2;
    source.push_frame_start();
    source.push_lines(2);
    source.push_frame_start();
    source.format = 3;
    source.audio_channels = 8;
    source.audio_rate_hz = 192000;
    source.acr_n = 24576;
    source.push_lines(2);
    source.push_frame_start();
    source.format = 2;
    run_direct("1080p format changes", source, 1, 1'b0);
    expect_avi('{0, 1, 2});

    // 1080p rgb ramps, 8 channels at 192 kHz, more than three packets due in some lines
    source = new(4);
    source.set_1080p();
    source.pattern = 1;
    source.audio_channels = 8;
    source.audio_rate_hz = 192000;
    source.acr_n = 24576;
    run_direct("1080p rgb 8ch", source, 3, 1'b1);

    // rx PHY model: skew of odd and even counts, both lock phases
    check_clock(13.468);
    source = new(5);
    source.set_1080p();
    source.v_active = 3;
    source.pattern = 1;
    source.audio_channels = 2;
    run_rx_phy(source, '{0, 3, 8}, 1);
    check_clock(8.2816);
    source = new(6);
    source.set_1440p();
    source.v_active = 2;
    source.format = 3;
    source.audio_channels = 8;
    source.audio_rate_hz = 192000;
    run_rx_phy(source, '{5, 0, 2}, 0);

    // serializer PHY model
    run_link(0, 500, 1'b0);
    run_link(1, 200, breakage == "txrule");
    run_link(2, 4000, 1'b0);
    hsb_phy_feed_pkg::link_up = 1'b0;
    tx_enable = 1'b0;
    #1ns;
    if (link_up !== 1'b0 || hsb_phy_feed_pkg::tx_enable_seen)
      fail("link_up or tx_enable_seen high");
    hsb_phy_feed_pkg::link_up = 1'b1;
    tx_enable = 1'b1;
    #1ns;
    if (link_up !== 1'b1 || !hsb_phy_feed_pkg::tx_enable_seen)
      fail("link_up or tx_enable_seen low");

    if (errors == 0)
      $display("hdmi_source_tb PASS");
    else
      $fatal(1, "hdmi_source_tb FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "hdmi_source_tb FAIL: watchdog");
  end

endmodule
