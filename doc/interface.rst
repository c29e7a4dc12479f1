Stanstead-HSB interface
=======================

Stanstead-HSB takes an HDMI stream on its RX PHY, converts the video to RGB,
holds finished lines in SRAM and sends each line and the audio samples as
CRC-protected packets over a 64-bit valid/ready port to the serializer PHY. This
document specifies what is seen at the chip's ports, at the PHY boundaries and in
the registers. A testbench needs nothing else.

Ports
-----

Every digital signal port has its own pad cell. The HDMI and link pins belong to
the PHYs and their own pads.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - pad
     - function and timing
   * - clk_core
     - in
     - north
     - sg13g2_IOPadIn
     - core clock, 153.6 MHz (6.5104 ns)
   * - rst_n
     - in
     - north
     - sg13g2_IOPadIn
     - chip reset, active low, asynchronous assertion
   * - spi_sclk
     - in
     - north
     - sg13g2_IOPadIn
     - SPI clock, 25 MHz at most, runs only while spi_cs_n is low
   * - spi_cs_n
     - in
     - north
     - sg13g2_IOPadIn
     - SPI select, active low; 16 ns before the rising SCLK edge
   * - spi_mosi
     - in
     - north
     - sg13g2_IOPadIn
     - SPI data in; 16 ns before the rising SCLK edge
   * - spi_miso
     - out
     - north
     - sg13g2_IOPadOut16mA
     - SPI data out, launched on the rising SCLK edge one bit ahead; 16 ns
       after the edge at the board, 10 pF
   * - test_clk
     - in
     - south
     - sg13g2_IOPadIn
     - test clock, 50 MHz (20 ns)
   * - test_mode
     - in
     - south
     - sg13g2_IOPadIn
     - test mode, static within a mode
   * - scan_en
     - in
     - south
     - sg13g2_IOPadIn
     - scan shift enable, static within a mode
   * - scan_in[7:0]
     - in
     - south
     - sg13g2_IOPadIn
     - chain inputs; 8 ns before the rising test_clk edge
   * - scan_out[7:0]
     - out
     - south
     - sg13g2_IOPadOut16mA
     - chain outputs, low while test_mode is low; 8 ns, 10 pF
   * - hdmi_clk_p, hdmi_clk_n
     - in
     - west
     - RX PHY
     - TMDS clock pair (analog)
   * - hdmi_d_p[2:0], hdmi_d_n[2:0]
     - in
     - west
     - RX PHY
     - TMDS data pairs (analog)
   * - link_p, link_n
     - out
     - east
     - serializer PHY
     - serial link pair (analog)

Supply pads: VDD and VSS (sg13g2_IOPadVdd, sg13g2_IOPadVss), two of each on the
north side and one of each on the south, west and east sides; IOVDD and IOVSS
(sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss), one of each on the north and south sides.

PHY boundaries
--------------

The RX PHY ``hsb_rx_phy`` and the serializer PHY ``hsb_ser_phy`` are black boxes
with their own pads. Their views (LEF, Liberty at the slow, typical and fast
corners, and a simulation model) are part of this project.

.. list-table:: hsb_rx_phy
   :header-rows: 1

   * - pin
     - dir
     - function
   * - hdmi_clk_p, hdmi_clk_n, hdmi_d_p[2:0], hdmi_d_n[2:0]
     - in
     - analog, straight to the chip's ports
   * - char_clk
     - out
     - character clock, 120.75 MHz at most, half the TMDS clock; the source of
       clk_char
   * - rx_clk
     - in
     - clk_char returned from the end of its clock tree
   * - rx_char[59:0]
     - out
     - two characters for each lane on every rising rx_clk edge, valid at most
       3.313 ns (40% of the character period) after the edge; changes no
       earlier than 3.196, 2.109, 1.438 ns after the rising rx_clk edge
   * - rx_locked
     - out
     - high while the PHY is locked; changes no earlier than 3.196, 2.109,
       1.438 ns after a rising rx_clk edge, and the core treats it as
       asynchronous
   * - rx_enable
     - in
     - enables the PHY; static (register CONTROL)

Lane l, character k of rx_char is at bits 20l + 10k + 9 down to 20l + 10k. Lane
0 is TMDS channel 0 (blue, HSYNC and VSYNC), lane 1 channel 1 and lane 2 channel
2. Character 0 is the earlier of the two, and bit 0 of a character is its first
bit on the wire. The PHY pairs characters by its own divide-by-two phase, so a
pair on the pins need not be a pair of pixels, and the three lanes may be skewed
by up to 8 characters against each other. char_clk keeps running while
rx_locked is low; rx_char is then undefined.

.. list-table:: hsb_ser_phy
   :header-rows: 1

   * - pin
     - dir
     - function
   * - tx_clk
     - in
     - clk_core from the end of its clock tree
   * - tx_data[63:0], tx_valid
     - in
     - link word and its valid; 2.604 ns (40% of the core period) of setup
       before the rising tx_clk edge
   * - tx_ready
     - out
     - the PHY takes the word in this cycle; valid at most 2.604 ns after the
       rising tx_clk edge; changes no earlier than 2.487, 1.641, 1.119 ns after
       the rising tx_clk edge
   * - link_up
     - out
     - high while the serial link is up; changes no earlier than 2.487, 1.641,
       1.119 ns after a rising tx_clk edge, and the core treats it as
       asynchronous
   * - tx_enable
     - in
     - enables the PHY; static (register CONTROL)
   * - link_p, link_n
     - out
     - analog, straight to the chip's ports

A word is transferred on a rising tx_clk edge at which tx_valid and tx_ready are
both high. Once tx_valid is high it stays high, with tx_data unchanged, until the
word is transferred.

Received stream
---------------

The decoder follows the HDMI 1.4b specification for TMDS and TERC4 coding, the
video and data island periods with their preambles and guard bands, the data
island packet structure with BCH(32,24) header and BCH(64,56) subpacket codes, and
the packets named below. The following subset is supported.

* 8-bit colour depth, with no pixel repetition. General control packets are
  read only for AVMUTE, which is ignored.
* Colour formats RGB 4:4:4, YCbCr 4:4:4 (8 bits a component) and YCbCr 4:2:2
  (12 bits a component), taken from the AVI InfoFrame or forced by register
  VIDEO_FORMAT.
* Packets: audio clock regeneration (type 0x01), audio sample (0x02, layout 0
  with two channels and layout 1 with three to eight channels), AVI InfoFrame
  (0x82) and audio InfoFrame (0x84). Other packets are decoded, corrected and
  dropped. InfoFrames with a wrong checksum and AVI InfoFrames with Y = 3 are
  ignored; the flat and B bits of audio sample packets are not read.
* In layout 1 the sample slot is the channel number, and a slot above the
  channel count less one of the last audio InfoFrame is not taken. Until the
  first audio InfoFrame after a chip reset that count is 1, as
  STATUS.audio_channels reads, so a layout 1 packet gives channels 0 and 1. A
  receive-path reset keeps the count.
* A header or subpacket with one wrong bit is corrected and counted in
  BCH_CORRECTED. One with more errors that the code detects is dropped with its
  whole packet and counted in BCH_UNCORRECTABLE.
* Up to 8 characters of skew between lanes, measured at each video guard band.
  The decoder realigns at the video guard band, so that pixel 0 of every line is
  the first pixel of a pair. After a receive-path reset, data islands are
  decoded from the first video guard band on.
* Active lines of 2 to 2,560 pixels. A longer line is dropped whole.
* A line of an odd number of pixels ends in a half pair.

Pixel formats and conversion
----------------------------

The three components of a pixel on channels 2, 1 and 0 are called c2, c1 and c0.

.. list-table::
   :header-rows: 1

   * - format
     - component values (12 bits)
   * - RGB 4:4:4
     - R = c2, G = c1, B = c0, each an 8-bit byte
   * - YCbCr 4:4:4
     - Y = c1 << 4, Cb = c0 << 4, Cr = c2 << 4
   * - YCbCr 4:2:2
     - Y = {c1, c0[3:0]}; C = {c2, c0[7:4]}, which is Cb on an even pixel and
       Cr on an odd pixel

RGB input is sent unchanged. YCbCr input is converted to 8-bit RGB.

For 4:2:2, the even pixel 2k takes Cb and Cr from pixels 2k and 2k + 1. The odd
pixel 2k + 1 takes each chroma component from a four-tap filter over the
co-sited samples of pairs k - 1, k, k + 1 and k + 2::

   C(2k+1) = clamp12((c0 * (C[k-1] + C[k+2]) + c1 * (C[k] + C[k+1]) + 64) >> 7)

C[j] is the Cb (or Cr) sample of pair j, with C[-1] = C[0] and C[j] = C[n - 1]
for j >= n, where n is the number of pairs in the line. A half pair's missing
odd pixel counts as zero and n counts the half pair, so an odd 4:2:2 line's last
pair has Cr = 0. c0 and c1 are the signed
8-bit fields of CHROMA_FILTER, reset to -8 and 72 (the taps -1/16, 9/16, 9/16,
-1/16). clamp12 limits to 0 to 4095.

Each output component r in (R, G, B) is then::

   s(r) = m[r][0] * (Y - offset_y) + m[r][1] * (Cb - offset_c) + m[r][2] * (Cr - offset_c)
   out(r) = clamp8(((s(r) + 32768) >>> 16) + offset_out[r])

m[r][j] are signed 16-bit coefficients with 12 fractional bits, offset_y and
offset_c 12-bit inputs, offset_out[r] signed 10-bit, ``>>>`` an arithmetic shift,
and clamp8 limits to 0 to 255. The reset values convert BT.709 limited range to
full-range RGB.

.. list-table::
   :header-rows: 1

   * - coefficient
     - reset value
   * - m[R] (Y, Cb, Cr)
     - 4768, 0, 7344
   * - m[G]
     - 4768, -873, -2183
   * - m[B]
     - 4768, 8652, 0
   * - offset_y, offset_c
     - 256, 2048
   * - offset_out (R, G, B)
     - 0, 0, 0

A format, coefficient or filter change takes effect at the first pixel of the
next frame.

An output pixel is 24 bits, {R, G, B}. Two pixels form a 48-bit word, the even
pixel in bits 47 to 24.

Link packets
------------

Every packet is a header word, its payload words and a trailer word. The first
word is sent first. Packets follow each other without gaps while tx_ready is
high, whatever link_up reads, and tx_valid can be low between any two words of
a packet.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - line packet
     - audio packet
   * - 63:60
     - 4'h1
     - 4'h2
   * - 59:48
     - line number in the frame, 0 for the first active line after a change
       of VSYNC
     - 0
   * - 47:36
     - pixels in the line
     - samples in the packet
   * - 35
     - first line of a frame: 1 in the packet of line number 0, else 0
     - 0
   * - 34:32
     - 0
     - channel count less one
   * - 31:16
     - packet sequence number, one more than that of the previous packet of
       either kind, 0 after reset
     - the same
   * - 15:0
     - payload words
     - payload words

Line payload: the line's 48-bit words are joined, first word in the most
significant bits, into 64-bit words, and the last word is filled with zeros. A
line of P pixels has ceil(P / 2) 48-bit words and ceil(48 ceil(P / 2) / 64)
payload words: 960 for 2,560 pixels. An odd line's last 48-bit word has zeros
in its odd pixel.

Audio payload: two 32-bit samples a word, the first in bits 63 to 32, and a zero
sample to fill an odd count. A sample is {channel[3:0], P, C, U, V,
sample[23:0]}, as the audio sample packet gave it, with the channel numbered from
0. Samples of one frame (one per channel) are never split between packets.

Trailer word: {32'h0, CRC}. The CRC-32 has the polynomial 0x04C11DB7, starts at
all ones and runs over the header and payload words, each from bit 63 down to
bit 0, without reflection, and is sent complemented.

A line packet is sent for each line that arrived whole, in arrival order. A
dropped line leaves a gap in the line numbers. Audio is sent in packets of
whole frames. An audio packet carries as many whole frames of the due samples
as fit in 32 samples. An audio packet starts only when 16 or more
samples are due and no finished line waits, or when 64 or more samples are due.
A packet already started is always finished.

Audio pacing
------------

Audio samples are buffered (512 samples) and released at the source's sample
rate, which is measured from the ACR packets. The TMDS clock is twice the
character clock. Each time CTS TMDS clocks have passed, N/128 sample periods have
passed. The core counts core cycles T between such events and sets the NCO
increment to floor(2^25 N / T), so that its 32-bit accumulator, advanced every
core cycle, wraps once for every frame of samples. At each wrap one frame (one
sample of each channel) becomes due. Fill correction: while more than 384
samples are buffered the increment is raised by increment >> 10, and while fewer
than 128 are buffered it is lowered by the same amount.

The audio is muted after reset, after each change of N, CTS by more than 1/64,
channel count or the audio InfoFrame's sample frequency field, and while memory
BIST runs. After reset the first ACR packet is no change, and an audio
InfoFrame is compared with the reset values of STATUS.audio_channels and
audio_frequency. Muting flushes the buffer and stops audio packets. Audio is
unmuted once the buffer holds 256 samples. A buffer that overflows flushes and
mutes too. Each flush is counted in AUDIO_FLUSHES. An ACR packet with the last N
and a CTS within 1/64 of the last packet's mutes nothing, however often it is
repeated; ACR_CTS shows its CTS. A buffer that runs dry stays unmuted; a wrap
with less than a whole frame buffered makes nothing due.

SPI protocol
------------

SPI mode 0, most significant bit first, 25 MHz at most. A frame starts with
spi_cs_n falling and ends with it rising. The first byte is the command, the
second the register address.

.. list-table::
   :header-rows: 1

   * - command
     - frame
   * - 0x02 write
     - command, address, four data bytes (bit 31 first)
   * - 0x03 read
     - command, address, one dummy byte, four data bytes on spi_miso
   * - other
     - ignored to the end of the frame

A write takes effect after its last bit, even if spi_cs_n rises right after it.
SCLK edges after a write's last data bit are ignored.
A frame cut short is ignored. spi_miso is low outside the data bytes of a read.
A read returns the register's value at a point between the address byte's last
edge and the dummy byte's last edge. A read of a counter and an event that
changes it in the same core cycle return either value, and the order is free.
A write and a hardware update of the same register in one core cycle: the write
wins. Writes to read-only and unused addresses are ignored, and reads of unused
addresses return 0.

Registers
---------

32-bit registers at word addresses. RW registers keep what was written; RO
registers are status. W1C bits are cleared by writing a one. Counters saturate at
their maximum and are cleared by a write of any value. A line dropped for more
than one cause is counted once, under the cause met first.

In the table, WC marks a counter and WO the BIST start bit, which reads 0. The
domain is the clock of the register that holds or produces the field, and for a
field from another clock the crossing that brings it into clk_core. A reset value
marked live is the one its register takes at reset, and the field follows the
PHYs a few cycles later. The table and the machine-readable map that the
testbench reads (doc/registers.csv) are written by scripts/regmap from
doc/registers.toml.

.. include:: registers_table.rst

Lane mode
~~~~~~~~~

CONTROL.single_lane may be written at any time. Every
frame is formed in one lane mode, the value that CONTROL.single_lane holds at the
frame start. The frame start is the core cycle in which the pixel lanes take the
frame's first pixel pair from the video FIFO. The lanes decide the mode there, and
the line buffer's pair packing follows them pixel by pixel: lane 1 runs in step
with lane 0 in two-lane mode and forms no pixel in single-lane mode, so a lane-0
pixel without a lane-1 pixel beside it is packed as single-lane. No other unit
reads the field, and no timing exception rests on it. Every line sent is whole
and formed in its frame's mode.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - write whose last SCLK edge comes 1 us or more before the first character
       of the frame's first active line on rx_char
     - applies to that frame
   * - write whose last SCLK edge comes 1 us or more after that character
     - applies to the next frame
   * - write between these two bounds
     - applies to that frame or to the next; the order is free
   * - the frame in progress when a write lands
     - keeps its mode to its last line; its lines are sent whole, LINES_SENT
       counts each, and LAST_LINE is taken at the next frame's first line as
       before
   * - two or more writes within one frame
     - the next frame takes the value held at its start; a value overwritten
       before the frame start never takes effect
   * - receive-path reset (CONTROL.rx_reset, rx_locked low, the hold of a BIST
       run) with or without a write before, during or after it
     - the line in progress is dropped as before. The lanes and the line buffer
       are not reset: pairs of the cut line still in the lanes leave in the cut
       frame's mode, ahead of the next frame's first pair, and are dropped with
       their line. The decoder writes nothing after the release before the
       first line of a frame, so the first line that arrives after the release
       is formed in the value held at that frame's start, also when the mode
       is written under CONTROL.rx_reset
   * - no video after a frame has started
     - the mode in effect does not change, and a write applies at the next frame
       start. A source that stops inside a frame and resumes in the same frame
       without a receive-path reset keeps that frame's mode
   * - chip reset (rst_n) until the first frame start
     - the lanes follow CONTROL.single_lane, and the first frame takes the value
       held at its start. The pair packing has nothing to pack until then and
       follows the lanes from the first pixel
   * - LANES = 1
     - lane 0 always runs alone; CONTROL.single_lane reads as written and has no
       effect, and STATUS.single_lane reads 1

A read of CONTROL returns the value written at once. The read-only field
STATUS.single_lane (bit 16, clk_core) gives the lane mode of the frame in
progress (1 when lane 0 alone carries it). It changes one core cycle after the
frame start and, until the first frame after chip reset, follows
CONTROL.single_lane two core cycles later. Its reset value is 0.

One lane cannot carry 1440p60. A 1440p60 frame in single-lane mode overflows the
video FIFO in every active line, so every line of it is dropped and counted in
DROP_RATE, and STATUS.too_fast is set. DROP_OVERRUN does not change.

LAST_LINE's line count is taken when the first line of the next frame arrives.
After a receive-path reset in mid-frame it counts the lines of the cut frame
whose first pixel pair reached the line buffer. That is the number of the frame's
lines whose first pixel arrived before the reset, or one less, depending on where
the cut line's first pair was in the decoder and the pixel lanes when the reset
began.

Memory BIST
-----------

Writing BIST_CONTROL.start stops the receive path (its reset is held, and the line
in progress is dropped), lets the packet on the link finish, together with a
packet that the core has already begun behind it while tx_ready held back its
last words, then tests all 17 macros in parallel through their BIST ports. A
start while a run is busy is
ignored. Each macro runs March C- once with each of three backgrounds, in this
order: solid (P(a) = 0), address in data (P(a) = the address repeated, {6{a}} or
{4{a}}) and incrementing (P(a) = a times the step 0x0201_0201_0201, or
0x0201_0201 for 32 bits, modulo the word width). The March C- elements, with
``~P`` the complement::

   up-or-down (w P); up (r P, w ~P); up (r ~P, w P);
   down (r P, w ~P); down (r ~P, w P); up-or-down (r P)

Both up-or-down elements run upwards. Each r or w step is one access on the
macro's BIST port, one a cycle, with A_BIST_BM tied high:

.. list-table::
   :header-rows: 1

   * - step
     - A_BIST_EN
     - A_BIST_MEN
     - A_BIST_WEN
     - A_BIST_REN
     - A_MEN
     - macro operation
   * - w
     - 1
     - 1
     - 1
     - 0
     - 0
     - write
   * - r
     - 1
     - 1
     - 0
     - 1
     - 0
     - read

No other operation, and no write-through (A_BIST_WEN and A_BIST_REN both high)
in particular, is issued while A_BIST_EN is high. A_BIST_EN rises before the
first step and falls after the last with A_MEN and A_BIST_MEN low in the cycle
before and the cycle after the change, as the macro's datasheet requires. This
holds also when a chip reset ends a run: the reset takes A_MEN and A_BIST_MEN
low at once, and A_BIST_EN falls two or three core cycles later, so clk_core
must run while rst_n is low. After power-up A_BIST_EN is unknown until the
second core edge in reset, while A_MEN and A_BIST_MEN are low.
Every read is compared with its expected word. The first miscompare of a macro stores its address and sets its fail flag.
Every read word of a macro, compared or not, is shifted into the macro's 16-bit
signature register, from its bit W-1 down to bit 0, one bit a step, as in the
signature analyser of the reference on RAM tests (feedback from register stages
7, 9, 12 and 16 into stage 1)::

   s1' = d ^ s7 ^ s9 ^ s12 ^ s16;   s(k+1)' = s(k)

The register starts at 0 and its bit i is stage i + 1. A run takes about 7,700
core cycles. When it ends, bist_done and bist_pass are set, every line slot is
empty, the audio stays muted until its buffer has refilled to half, and the
receive path is released. Traffic resumes with the first line of the next frame.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
     - minimum length
   * - chip
     - rst_n low
     - every register asynchronously, but for the macros' BIST enables, which
       fall two or three core cycles later
     - 1 us
   * - receive path
     - rx_locked low, CONTROL.rx_reset, a BIST run, or rst_n
     - the decoder and the write sides of both FIFOs
     - until STATUS.rx_in_reset reads 1, at most 1 us
   * - SPI frame
     - spi_cs_n high, or rst_n
     - the SPI shift and frame logic, but not a write already taken
     - one SCLK period (40 ns)

The chip reset is released through a synchronizer in each clock domain, and in
the core domain through one more register beside each unit, so that the core
units leave reset together, three core cycles after rst_n rises. The
receive path's reset is released only after the core side has acknowledged it,
so it always lasts at least three core cycles and three character cycles. While
the receive path is in reset, the core drops the line in progress, stops filling
the audio buffer and holds both FIFOs empty. The packet on the link is finished
normally. A line that was whole before the reset is still sent, except at a
BIST start, which discards the lines waiting in the line buffer. After the
release the decoder writes nothing until the first line of the next frame (the
first active line after a change of VSYNC), so that every line packet after a
reset is whole and carries its true line number.

No port accepts a transfer while the logic behind it is in reset: tx_valid is low
during a chip reset, the board starts no SPI frame until rst_n has been high for
1 us,
and rx_char is ignored during the receive path's reset.

In test mode (test_mode high) every asynchronous reset comes from rst_n alone,
the reset synchronizers are bypassed, and rx_locked, CONTROL.rx_reset and a BIST
run reset nothing.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - functional
     - 0
     - 0
     - clk_core, char_clk, spi_sclk
   * - capture
     - 1
     - 0
     - test_clk clocks every register
   * - shift
     - 1
     - 1
     - group g is clocked on every fourth test_clk edge, g = 0, 1, 2, 3

Eight scan chains run from scan_in[i] to scan_out[i]. The flip-flops are split
into four shift groups. In shift, group g pulses on test_clk cycle 4n + g, so
group 0 pulses first in every shift cycle. A chain runs from scan_in through
group 3, then 2, 1 and 0 to scan_out. The stagger counter holds at group 0 while
scan_en is low, so that every shift sequence starts with group 0. A load is a
whole number of shift cycles, ending after group 3's pulse. The chain map in
doc/chains lists every chain's flip-flops in shift order.

The SRAMs' enables (A_MEN, A_BIST_MEN, A_BIST_EN) are held low in test mode.
