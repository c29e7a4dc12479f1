rtl/decoder_char.sv
rtl/decoder_deskew.sv
rtl/decoder_bch.sv
rtl/decoder_island.sv
rtl/decoder_packet.sv
rtl/decoder_video.sv
rtl/decoder.sv
tests/unit/decoder_tb.sv
