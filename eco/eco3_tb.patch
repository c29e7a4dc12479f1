--- a/tb/hsb_hdmi_pkg.sv
+++ b/tb/hsb_hdmi_pkg.sv
@@ -121,7 +121,8 @@
     int pattern = 0;
     logic [23:0] constant_pixel = 24'h808080;
 
-    // audio: channels 0 (none), 2 (layout 0) or 8 (layout 1)
+    // audio: channels 0 (none), 2 (layout 0) or 3 to 8 (layout 1, where an
+    // odd count leaves the right slot of the last subpacket zero)
     // frames fall due evenly at audio_rate_hz and wait for the next island
     // with room, and acr_cts 0 sends round(f_tmds * n / (128 * fs)) with
     // f_tmds = 2 / char_period_ns
@@ -685,13 +686,15 @@
   endfunction
 
   // audio infoframe v1: channel count, sample frequency, speaker allocation
+  // each allocation places the channels in slots 0 to count - 1
   function void hdmi_source::add_aif();
     logic [7:0] pb [28];
+    logic [7:0] allocation [9] = '{8'h00, 8'h00, 8'h00, 8'h01, 8'h03, 8'h07, 8'h0b, 8'h0f, 8'h13};
     foreach (pb[i])
       pb[i] = 8'h00;
     pb[1] = {5'b00000, 3'(audio_channels - 1)};
     pb[2] = {3'b000, 3'(rate_code()), 2'b00};
-    pb[4] = audio_channels > 2 ? 8'h13 : 8'h00;
+    pb[4] = allocation[audio_channels];
     add_infoframe(8'h84, 8'h01, pb);
     aif_channels = audio_channels;
     aif_rate_hz = audio_rate_hz;
@@ -767,6 +770,7 @@
   endfunction
 
   // layout 0 takes up to four frames of two channels, layout 1 one frame
+  // with channel c in slot c; an unused slot carries no sample
   function void hdmi_source::add_audio();
     logic [55:0] subs [4];
     logic [31:0] sent [$];
@@ -782,14 +786,17 @@
       int frame = audio_frame_number.pop_front();
       if (frame == 0)
         block_start[f] = 1'b1;
-      for (int pair = 0; pair < (layout ? audio_queue_channels / 2 : 1); pair++) begin
+      for (int pair = 0; pair < (layout ? (audio_queue_channels + 1) / 2 : 1); pair++) begin
         logic [31:0] left = audio_queue.pop_front();
-        logic [31:0] right = audio_queue.pop_front();
+        logic [31:0] right = 32'h0;
         int k = layout ? pair : f;
+        sent.push_back(left);
+        if (2 * pair + 1 < audio_queue_channels) begin
+          right = audio_queue.pop_front();
+          sent.push_back(right);
+        end
         subs[k] = {right[27:24], left[27:24], right[23:0], left[23:0]};
         present[k] = 1'b1;
-        sent.push_back(left);
-        sent.push_back(right);
       end
     end
     if (!add_packet({block_start, 4'h0, 3'b000, layout, present, 8'h02},
--- a/tb/hsb_tb.sv
+++ b/tb/hsb_tb.sv
@@ -348,6 +348,8 @@
   // line packet times for the figures
   int sent_line [$];
   realtime sent_time [$];
+  // lines whose packet matched the model in header and payload
+  int lines_whole [$];
   real worst_latency_ns = 0.0;
   int worst_latency_line = -1;
   realtime line_period_ns = 0.0;
@@ -436,6 +438,7 @@
     if (int'(words[0][15:0]) != line_payload_words(pixels))
       fail($sformatf("line packet of %0d pixels has %0d payload words", pixels, words[0][15:0]));
     found = find_line(words, expected);
+    if (found >= 0) lines_whole.push_back(found);
     if (found < 0) begin : mismatch
       int candidate = -1;
       for (int i = line_cursor; i < source.lines.size() && candidate < 0; i++)
@@ -914,6 +917,7 @@
       wait_link_idle();
     end
 
+    lane_mode_in_line_3();
     link_summary("1080p link");
     group_start();
     check_lines_sent("1080p");
@@ -1242,13 +1246,42 @@
     else $display("%t audio unmuted", $realtime);
   endtask
 
+  // a packet of the old channel count can still be on its way until a new
+  // count has muted the audio, so the count is checked from then on
+  task automatic wait_muted(int channels);
+    logic [31:0] status;
+    realtime give_up = $realtime + 50000.0;
+    audio_channels = 0;
+    do read_register(REG_STATUS, status); while (!status[ST_AUDIO_MUTED] && $realtime < give_up);
+    if (!status[ST_AUDIO_MUTED]) fail($sformatf("audio not muted after a change to %0d channels", channels));
+    audio_channels = channels;
+  endtask
+
+  // 192 kHz audio of this channel count, from its mute to its second packet
+  task automatic layout_1_channels(int channels, int n, int cts);
+    int audio_before;
+    realtime give_up;
+    group_start();
+    set_audio(channels, 192000, n);
+    source.acr_cts = cts;
+    wait_muted(channels);
+    wait_unmuted(600.0);
+    expect_register(REG_STATUS, 32'h0000_FC00, {16'h0, 3'd7, 3'(channels - 1), 10'h0}, "STATUS audio fields");
+    audio_before = audio_packets;
+    give_up = $realtime + 100000.0;
+    while (audio_packets < audio_before + 2 && $realtime < give_up) @(posedge clk_core);
+    if (audio_packets < audio_before + 2)
+      fail($sformatf("%0d audio packets of %0d channels in 100 us", audio_packets - audio_before, channels));
+    group_end($sformatf("%0d channels on layout 1, N %0d", channels, n));
+  endtask
+
   task automatic test_audio();
     logic [31:0] flushes;
     logic [31:0] status;
     int rates [3] = '{44100, 48000, 192000};
     logic [31:0] flushes_before = 0;
     int audio_before;
-    watchdog_us = 7000.0;
+    watchdog_us = 9000.0;
     set_short_lines(640, 4);
     set_audio(8, 44100, 128);
     bring_up();
@@ -1378,6 +1411,31 @@
       end
     join
     wait_link_idle();
+
+    // layout 1 with three, seven, six and four channels, then with five at the
+    // 1440p character clock, where 192 kHz and N 2048 give CTS 20125
+    for (int part = 0; part < 2; part++) begin
+      if (part == 1) begin
+        source.set_1440p();
+        source.h_active = 1120;
+      end
+      fork
+        feed_frames();
+        begin
+          if (part == 0) begin
+            layout_1_channels(3, 128, 0);
+            layout_1_channels(7, 128, 0);
+            layout_1_channels(6, 128, 0);
+            layout_1_channels(4, 128, 0);
+          end else begin
+            layout_1_channels(5, 2048, 20125);
+          end
+          feeding = 1'b0;
+        end
+      join
+      wait_link_idle();
+    end
+
     link_summary("audio link");
     group_start();
     read_register(REG_AUDIO_FLUSHES, flushes);
@@ -1738,7 +1796,7 @@
     logic [15:0] fault_signature;
     int fault_address;
     int last_address;
-    watchdog_us = 900.0;
+    watchdog_us = 1100.0;
     set_short_lines(640, 8);
     set_audio(8, 192000, 128);
     bring_up();
@@ -1821,6 +1879,30 @@
     for (int m = 0; m < 17; m++)
       expect_register(REG_BIST_MACRO0 + m, 32'hFFFF_FFFF, 0, $sformatf("BIST_MACRO%0d after rst_n", m));
     group_end("BIST results after rst_n");
+
+    // rst_n in a run ends it with the enable order kept, and the next run passes
+    group_start();
+    started = $realtime;
+    spi_write(REG_BIST_CONTROL, 32'h1);
+    wait_us(12.0 - ($realtime - started) / 1000.0);
+    expect_register(REG_STATUS, (1 << ST_BIST_BUSY) | (1 << ST_BIST_DONE), 1 << ST_BIST_BUSY,
+                    "STATUS before rst_n in a run");
+    chip_reset(1.0);
+    wait_us(1.0);
+    expect_register(REG_STATUS, 32'h0001_00F8, 1 << ST_AUDIO_MUTED, "STATUS after rst_n in a run");
+    expect_register(REG_BIST_RESULT, 32'hFFFF_FFFF, 0, "BIST_RESULT after rst_n in a run");
+    for (int m = 0; m < 17; m++)
+      expect_register(REG_BIST_MACRO0 + m, 32'hFFFF_FFFF, 0, $sformatf("BIST_MACRO%0d after rst_n in a run", m));
+    started = $realtime;
+    spi_write(REG_BIST_CONTROL, 32'h1);
+    do read_register(REG_STATUS, value); while (value[ST_BIST_BUSY] && $realtime - started < 200000.0);
+    $display("%t BIST after rst_n in a run done after %.1f us, STATUS 0x%08h", $realtime, ($realtime - started) / 1000.0, value);
+    if (!value[ST_BIST_DONE] || !value[ST_BIST_PASS]) fail("BIST after rst_n in a run not done and passed");
+    expect_register(REG_BIST_RESULT, 32'h1FFFF, 0, "BIST_RESULT of the run after rst_n");
+    for (int m = 0; m < 17; m++)
+      expect_register(REG_BIST_MACRO0 + m, 32'h01FF_FFFF, bist_macro_signature(m),
+                      $sformatf("BIST_MACRO%0d of the run after rst_n", m));
+    group_end("rst_n in a BIST run");
   endtask
 
   // resets in traffic
@@ -1907,6 +1989,12 @@
     return count;
   endfunction
 
+  function automatic int lines_whole_between(int from, int to);
+    int count = 0;
+    foreach (lines_whole[i]) if (lines_whole[i] >= from && lines_whole[i] < to) count++;
+    return count;
+  endfunction
+
   // first line of the next frame queued after the last line used here, once
   // its first character has been presented
   task automatic wait_first_line(output int index, output realtime first);
@@ -2019,6 +2107,88 @@
     group_end(name);
   endtask
 
+  // frames of seven lines of uneven widths, each line's width set as it is queued
+  int uneven_widths [7] = '{231, 670, 881, 1379, 1304, 182, 900};
+
+  task automatic feed_uneven_frames();
+    feeding = 1'b1;
+    while (feeding) begin
+      send_frame_start();
+      foreach (uneven_widths[i]) begin
+        source.next_line_active = uneven_widths[i];
+        send_lines(1);
+      end
+    end
+  endtask
+
+  // two lanes to one, the write's last SCLK edge 160 ns after the first pixel
+  // of line 3 of a frame of uneven lines. The frame keeps two lanes, so lines 3
+  // to 6 come whole with their own numbers and LAST_LINE counts seven lines,
+  // and the next frame runs on one lane.
+  task automatic lane_mode_in_line_3();
+    string name = "two lanes to one in line 3";
+    int missing = lines_missing;
+    int frame;
+    int next;
+    int last;
+    realtime sclk_edge;
+    realtime line_3;
+    realtime first;
+    group_start();
+    source.format = FORMAT_RGB;
+    source.pattern = 0;
+    source.h_active = 280;
+    source.v_active = 7;
+    spi_write(REG_CONTROL, control_lanes(1'b0));
+    fork
+      feed_uneven_frames();
+      begin
+        int offset = uneven_widths[2] + source.h_front + source.h_sync + source.h_back;
+        int lead = int'((SPI_WRITE_EDGE_NS + 500.0) * 2.0 / hsb_phy_feed_pkg::char_period_ns);
+        longint pair;
+        longint presented;
+        realtime start;
+
+        // timed by the pair that will carry line 3's first pixel
+        wait_in_line(offset - lead, 2);
+        frame = first_line_of(event_line);
+        pair = hsb_phy_feed_pkg::char_slot(0, source.lines[event_line].first_char[0] + offset) / 2;
+        presented = hsb_phy_feed_pkg::pair_time[0].size() - 1;
+        start = pair_at(0, presented) + (pair - presented) * hsb_phy_feed_pkg::char_period_ns + 160.0 - SPI_WRITE_EDGE_NS;
+        if (start < $realtime) fail($sformatf("%s: write starts %.1f ns late", name, $realtime - start));
+        else #(start - $realtime);
+        spi_write(REG_CONTROL, control_lanes(1'b1));
+        sclk_edge = spi_last_edge;
+        line_3 = char_time(0, source.lines[frame + 3].first_char[0]);
+        $display("%t %s: last SCLK edge %.1f ns after line 3's first pixel", $realtime, name, sclk_edge - line_3);
+        if (source.lines[frame + 3].line_in_frame != 3 || line_3 < 0.0 || sclk_edge - line_3 < 159.0
+            || sclk_edge - line_3 > 161.0)
+          fail($sformatf("%s: write at %.1f ns is not where the run meant it", name, sclk_edge));
+        expect_lane_mode_in_frame(frame + 3, 1'b0, {name, ", the frame in progress"});
+        wait_first_line(next, first);
+        feeding = 1'b0;
+        if (lane_mode_frame(sclk_edge, char_time(0, source.lines[frame].first_char[0])) != 1
+            || lane_mode_frame(sclk_edge, first) != 0)
+          fail($sformatf("%s: write at %.1f ns is within 1 us of a frame's first character", name, sclk_edge));
+        if ($realtime < first + 1500.0) #(first + 1500.0 - $realtime);
+        expect_lane_mode(lane_mode(1'b1), {name, ", the next frame"});
+      end
+    join
+    wait_link_idle();
+
+    last = next + source.v_active - 1;
+    if (lines_whole_between(frame, last + 1) != last + 1 - frame || lines_missing != missing)
+      fail($sformatf("%s: %0d of the %0d lines of the two frames sent whole, %0d not sent", name,
+                     lines_whole_between(frame, last + 1), last + 1 - frame, lines_missing - missing));
+    foreach (uneven_widths[i]) begin
+      int whole = lines_whole_between(frame + i, frame + i + 1);
+      if (whole != 1) fail($sformatf("%s: line %0d sent whole with its number %0d times", name, i, whole));
+    end
+    expect_register(REG_LAST_LINE, 32'h0FFF_0FFF, {4'h0, 12'd7, 4'h0, 12'(uneven_widths[6])}, {name, " LAST_LINE"});
+    check_lines_sent(name);
+    group_end(name);
+  endtask
+
   // one write of CONTROL.single_lane delay_ns from the first character of the
   // next one-line frame, after the line of the last frame used here when
   // same_line is set; early tells that the frame took the new value
@@ -2496,7 +2666,6 @@
     group_end("register map writable fields");
 
     // a start bit reads 0 and starts a BIST run, which must end and pass
-    // before the next reset, because a reset in a run breaks the SRAMs' enable rule
     group_start();
     busy = find_field("STATUS", "bist_busy");
     done = find_field("STATUS", "bist_done");
