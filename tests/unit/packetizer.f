tests/unit/link_reference_pkg.sv
rtl/packetizer.sv
rtl/packetizer_crc.sv
rtl/packetizer_output.sv
tests/unit/packetizer_tb.sv
