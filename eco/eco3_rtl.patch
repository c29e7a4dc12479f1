diff -ru a/rtl/decoder.sv b/rtl/decoder.sv
--- a/rtl/decoder.sv
+++ b/rtl/decoder.sv
@@ -1,6 +1,7 @@
 module decoder (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        char_rst_n,
   input  logic [59:0] rx_char,
   output logic        vid_valid,
   output logic [51:0] vid_data,
@@ -126,6 +127,7 @@
   decoder_packet u_packet (
     .clk(clk),
     .rst_n(rst_n),
+    .char_rst_n(char_rst_n),
     .packet_valid(packet_valid),
     .header(header),
     .subpacket(subpacket),
diff -ru a/rtl/decoder_packet.sv b/rtl/decoder_packet.sv
--- a/rtl/decoder_packet.sv
+++ b/rtl/decoder_packet.sv
@@ -1,6 +1,7 @@
 module decoder_packet (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             char_rst_n,
   input  logic             packet_valid,
   input  logic [23:0]      header,
   input  logic [3:0][55:0] subpacket,
@@ -133,12 +134,24 @@
       avi_format <= {colour[1] || colour[0], !colour[1]};
     end
     if (summed && kind == TYPE_AIF) begin
-      aif_channels <= held_body[0][10:8];
       aif_rate <= held_body[0][20:18];
     end
   end
 
+  // channel count of the last valid audio InfoFrame
+  // Only the chip reset clears it, because the audio tracker keeps its count
+  // through a receive-path reset.
+  always_ff @(posedge clk or negedge char_rst_n) begin
+    if (!char_rst_n) begin
+      aif_channels <= 3'd1;
+    end else if (summed && kind == TYPE_AIF && checksum == 8'd0) begin
+      aif_channels <= held_body[0][10:8];
+    end
+  end
+
   // audio samples, left then right of each present subpacket
+  // In layout 1 the slot is the channel number, and a slot past the channel
+  // count is not sent.
   assign aud_data[31] = 1'b0;
 
   assign part = slot[2:1];
@@ -152,7 +165,7 @@
       slot <= '0;
       aud_valid <= 1'b0;
     end else begin
-      aud_valid <= sampling && present[part];
+      aud_valid <= sampling && present[part] && (!held_header[12] || slot <= aif_channels);
       if (summed && kind == TYPE_AUDIO) begin
         sampling <= 1'b1;
         slot <= '0;
diff -ru a/rtl/hsb_core.sv b/rtl/hsb_core.sv
--- a/rtl/hsb_core.sv
+++ b/rtl/hsb_core.sv
@@ -314,6 +314,7 @@
   decoder u_decoder (
     .clk(clk_tree[TREE_DECODER]),
     .rst_n(decoder_rst_n),
+    .char_rst_n(char_rst_n),
     .rx_char(rx_char),
     .vid_valid(vid_valid),
     .vid_data(vid_data),
diff -ru a/rtl/line_buffer_bank.sv b/rtl/line_buffer_bank.sv
--- a/rtl/line_buffer_bank.sv
+++ b/rtl/line_buffer_bank.sv
@@ -143,22 +143,23 @@
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     always_ff @(posedge clk_bank[b] or negedge rst_n) begin
       if (!rst_n) begin
-        bank_bist_en[b] <= 1'b0;
         bank_bist_men[b] <= 1'b0;
         bank_bist_wen[b] <= 1'b0;
         bank_bist_ren[b] <= 1'b0;
       end else begin
-        bank_bist_en[b] <= bist_en;
         bank_bist_men[b] <= bist_men;
         bank_bist_wen[b] <= bist_wen;
         bank_bist_ren[b] <= bist_ren;
       end
     end
 
+    // bank_bist_en has no reset, so that a chip reset takes it low after the
+    // access enables
     always_ff @(posedge clk_bank[b]) begin
       if (staged_write_bank[b]) begin
         din[b] <= staged_write_data;
       end
+      bank_bist_en[b] <= bist_en;
       bank_bist_addr[b] <= bist_addr;
       bank_bist_din[b] <= bist_din;
     end
diff -ru a/rtl/mbist.sv b/rtl/mbist.sv
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -54,6 +54,7 @@
   logic   accept;
   logic   march_start;
   logic   march_running;
+  logic   busy_before;
 
   assign accept = start && !busy && !test_mode;
   assign march_start = (phase == BLOCK);
@@ -69,7 +70,6 @@
       bist_active <= 1'b0;
       audio_flush <= 1'b0;
       mem_block <= 1'b0;
-      bist_en <= 1'b0;
       slots_clear <= 1'b0;
     end else begin
       audio_flush <= 1'b0;
@@ -94,7 +94,6 @@
         end
         BLOCK: begin
           phase <= ENTER;
-          bist_en <= 1'b1;
         end
         ENTER: begin
           phase <= RUN;
@@ -106,7 +105,6 @@
         end
         LEAVE: begin
           phase <= DRAIN;
-          bist_en <= 1'b0;
         end
         DRAIN: begin
           // one cycle for the compare stage of the checkers, so that done rises
@@ -130,6 +128,22 @@
     end
   end
 
+  // macro bist enable
+  // A chip reset clears bist_en at the second core edge, once busy has been
+  // seen low, because the march's enables fall with the reset and the macros
+  // need a cycle without access before A_BIST_EN falls.
+  always_ff @(posedge clk) begin
+    busy_before <= busy;
+  end
+
+  always_ff @(posedge clk) begin
+    if (phase == BLOCK) begin
+      bist_en <= 1'b1;
+    end else if (phase == LEAVE || !busy_before) begin
+      bist_en <= 1'b0;
+    end
+  end
+
   mbist_march u_march (
     .clk(clk),
     .rst_n(rst_n),
