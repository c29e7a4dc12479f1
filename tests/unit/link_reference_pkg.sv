package link_reference_pkg;

  typedef logic [63:0] link_word_t;
  typedef logic [47:0] pixel_word_t;

  // CRC-32 of the link packets, one bit at a time
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 63; i >= 0; i--) begin
      feedback = value[31] ^ word[i];
      value = value << 1;
      if (feedback) begin
        value = value ^ 32'h04C1_1DB7;
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_packet(input link_word_t words [$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[i]) begin
      crc = crc_word(crc, words[i]);
    end
    return crc;
  endfunction

  // header, payload and trailer of a line packet
  function automatic void line_packet(
    input  pixel_word_t pixels [$],
    input  int          pixel_count,
    input  int          line_number,
    input  bit          first_line,
    input  int          sequence_number,
    output link_word_t  packet [$]
  );
    logic [127:0] joined;
    int           bits;
    int           payload;
    link_word_t   body [$];

    packet.delete();
    joined = '0;
    bits = 0;
    foreach (pixels[i]) begin
      joined = joined | ({80'h0, pixels[i]} << (80 - bits));
      bits += 48;
      if (bits >= 64) begin
        body.push_back(joined[127:64]);
        joined = joined << 64;
        bits -= 64;
      end
    end
    if (bits > 0) begin
      body.push_back(joined[127:64]);
    end
    payload = body.size();
    packet.push_back({4'h1, 12'(line_number), 12'(pixel_count), first_line, 3'd0,
                      16'(sequence_number), 16'(payload)});
    foreach (body[i]) begin
      packet.push_back(body[i]);
    end
    packet.push_back({32'h0, ~crc_packet(packet)});
  endfunction

  // header, payload and trailer of an audio packet
  function automatic void audio_packet(
    input  logic [31:0] samples [$],
    input  int          channels,
    input  int          sequence_number,
    output link_word_t  packet [$]
  );
    int count;
    count = samples.size();
    packet.delete();
    packet.push_back({4'h2, 12'd0, 12'(count), 1'b0, 3'(channels - 1),
                      16'(sequence_number), 16'((count + 1) / 2)});
    for (int i = 0; i < count; i += 2) begin
      packet.push_back({samples[i], (i + 1 < count) ? samples[i+1] : 32'h0});
    end
    packet.push_back({32'h0, ~crc_packet(packet)});
  endfunction

endpackage
