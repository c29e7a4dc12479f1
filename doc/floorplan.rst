Stanstead-HSB floorplan
=======================

``hsb_chip`` is a square die with a pad band of 325 um on every side. The RX PHY
stands in the west band and the serializer PHY in the east band, each centred on
its edge with its cell-side pins facing the core. Inside the core ring, the 15
line-buffer SRAMs form five strips of three, which leave three bands for the
standard cells. The two audio SRAMs sit side by side in the south-west corner.
The flow that builds it is in ``flow/`` and is run by the project's Makefile;
the figures below come from the run of 25 December 2026 on the netlist of
65,862 standard cells (``make place``; reports under build/hsb_chip/reports).

Die and core
------------

The core is sized from the cell area that synthesis measured. The scan swap and
about 10% of growth (clock tree, repair, hold buffers) are added first, and the
cells are then to fill 66% of the core less the SRAMs:

.. math::

   A_\text{core} = \frac{(A_\text{cells} + A_\text{scan}) \cdot 1.10}{0.66} + A_\text{SRAM}

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area after synthesis
     - 1,083,229 um2
   * - scan swap, 11,239 flip-flops to their scan twins
     - 163,136 um2
   * - planned cell area with 10% growth
     - 1,371,002 um2
   * - SRAM area, 15 of 256x48 and 2 of 256x32
     - 1,161,725 um2
   * - core area wanted
     - 3,239,002 um2 (side 1,800 um)
   * - die side from the cell area
     - 2,450 um
   * - die side from the south pads
     - 2,464 um
   * - die
     - 2,464 x 2,464 um, 6.07 mm2
   * - core
     - 1,813.44 x 1,813.56 um
   * - utilization at synthesis, planned
     - 50.9%, 64.5%

The die is pad-limited by a small margin. The south side carries 23 pads of
80 um (test_clk, test_mode, scan_en, eight scan_in, eight scan_out and four
supply pads), each with at least 1 um of I/O filler beside it, between the
two corner cells: 2 x 300 um + 23 x 81 um + 1 um = 2,464 um. The core therefore
comes out slightly larger than the cell area asks for, and the planned
utilization is 64.5% in place of 66%.

The core's lower-left corner lies at (325.44, 325.08) um, on the routing grid
(0.48 um in x, 0.42 um in y), so rows and tracks start in step from the die's
origin.

Pad band
--------

.. list-table::
   :header-rows: 1

   * - ring, from the die edge
     - depth (um)
   * - seal ring
     - 50
   * - bond pads
     - 70
   * - pad cells (sg13g2_IOPad*, corner cells)
     - 180
   * - core ring (VDD and VSS on TopMetal1 and TopMetal2)
     - 25

.. list-table::
   :header-rows: 1

   * - side
     - pads, in order (west to east, south to north)
   * - north
     - IOVDD, VDD, VSS, clk_core, rst_n, spi_sclk, spi_cs_n, spi_mosi,
       spi_miso, VDD, VSS, IOVSS
   * - south
     - IOVSS, VDD, test_clk, test_mode, scan_en, scan_in[0] to [7],
       scan_out[0] to [7], VSS, IOVDD
   * - west
     - VDD below the RX PHY, VSS above it
   * - east
     - VDD below the serializer PHY, VSS above it

The pads are found by their instance names (u_pad_*) and spread evenly along
their side. Every gap between pads, corners and PHYs is filled with I/O fillers,
so no two supply pads abut. The pad cells face outwards (R0 south, MX north,
R270 west, R90 east) and the corner cells close the ring. Each port's pin lies
on the outer edge of its pad, or on the PHY's outer pin for the HDMI and link
pairs. The supply ports VDD and VSS lie on the bond edge of each supply pad.

The PHYs are 250 um deep and 1,400 um long and stand between the seal ring and
the core ring, their lower edge at y = 525 um. The RX PHY is placed at R0 and the
serializer PHY at R180, so that both cell sides face the core. Both interrupt
the pad ring's abutted supply rails on their edge, so the west and east supply
pads feed only the ring segments between the PHY and the corners.

SRAM strips and cell bands
--------------------------

.. list-table::
   :header-rows: 1

   * - from the north
     - SRAMs
     - orientation
     - pins face
   * - strip at the core's north edge
     - g_macro[0] to [2]
     - R0
     - south, band 1
   * - pair A, upper strip
     - g_macro[3] to [5]
     - MX
     - north, band 1
   * - pair A, lower strip
     - g_macro[6] to [8]
     - R0
     - south, band 2
   * - pair B, upper strip
     - g_macro[9] to [11]
     - MX
     - north, band 2
   * - pair B, lower strip
     - g_macro[12] to [14]
     - R0
     - south, band 3
   * - audio, at the west end of band 3
     - u_audio g_macro[0] and [1]
     - MX
     - north, band 3

A strip is three SRAMs with 10 um between them; the two strips of a pair stand
back to back, 10 um apart. The three cell bands are equal, 399.9 um each, and the
core's centre lies in band 2. Every SRAM has a placement halo of 10 um on its
non-pin sides and 20 um on its pin edge, where the wrappers' falling-edge
registers and the first buffers crowd. Rows under the SRAMs and their 10 um
halos are cut. Macros stand on the routing tracks (x a multiple of 0.48 um,
y of 0.42 um). IHP needs no tap cells.

The strips are 1,809.44 um wide, so in this core they leave 1.92 um at each
end. See "Known problems" for what that means for routing.

Power grid
----------

Metal1 rails run along the rows. TopMetal1 straps (4 um, pitch 75.6 um) cross
the core upright and TopMetal2 straps (5 um, pitch 75.6 um) across it, both
running into the core ring, which is 8 um wide on both layers with 5 um between
VDD and VSS. TopMetal2 lines wider than 5 um keep 5 um from a neighbour that
runs beside them for more than 50 um (TM2.bR), so the straps stay at 5 um. The
ring connects to the supply pads. Each SRAM's VDD!, VDDARRAY! and VSS! pins run
upright on Metal4; Metal5 straps (3 um, pitch 14 um) cross them and join the
TopMetal1 straps above. Each PHY's TopMetal1 supply stripes are joined to the
ring's upright side by TopMetal2 straps drawn by the flow, since the grid
generator lays nothing outside the core. Signals route on Metal1 to Metal5.

Metal5 straps across the cell rows, as first planned, block the rail vias of the
rows under them (the grid generator reports rails it cannot join, PDN-0179), so
Metal5 carries supply over the SRAMs only.

Scan
----

After the floorplan, every sg13g2_dfrbp and sg13g2_dfrbpq flip-flop is swapped
for its scan twin (sg13g2_sdfrbp, sg13g2_sdfrbpq) with SCE on the scan_en pad's
net and SCD tied low. The stagger counter and the reset synchronizers in
clock_reset stay plain (13 flip-flops).

After global placement the flip-flops are stitched into eight chains. Each
chain runs from its scan_in pad through shift groups 3, 2, 1 and 0 to its gate
in u_scan_out, and takes its share of each group from one vertical slice of the
core, running up and down the slice. Within a group the flip-flops of one clock
subtree stay together.

The SRAM wrappers register their inputs on the falling clock edge (an inverter
on the clock). These flip-flops come first in their subtree's segment: a
falling-edge flip-flop followed by a rising-edge one shifts correctly without a
latch, because in each shift pulse the rising edge captures the old value before
the falling edge launches the new one. A lockup latch (sg13g2_dllrq_1, RESET_B
tied high, GATE_N on the launching flip-flop's clock pin) stands at every change
of subtree or group, except where a falling-edge flip-flop feeds a rising-edge
one: there a latch on the launching clock would open at the capture edge
itself. A segment never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flip-flops
     - 11,239
   * - chains
     - 8, of 1,404 to 1,405 flip-flops (spread 0.07%)
   * - lockup latches
     - 117
   * - scan_en buffer tree
     - at most 8 SCE pins on a net

The chain map (build/hsb_chip/chains.txt) lists every chain's flip-flops and
latches in shift order, with group, subtree and edge.

Placement
---------

Global placement is timing-driven at a target density of 0.70. Stitching
follows, then design repair (the scan_en tree and the other wide nets), detailed
placement and the placed timing report at the slow corner with the functional
constraints, whose derates are 5% early and late. The two failing clk_core
endpoints are chroma operands of pixel lane 0 (``u_chroma.product_cb_inner``
to ``u_chroma.operand_cb``), in the arithmetic that synthesis already reported
short of the clock. The nets between pads and ports are left unbuffered: the
board's 10 pF lies beyond the output pads' Liberty limit, and a buffer there
would stand outside the pad ring.

.. list-table:: placed timing, func mode, slow corner
   :header-rows: 1

   * - clock
     - WNS (ns)
     - TNS (ns)
   * - clk_core
     - -0.674
     - -0.75
   * - clk_char
     - 2.290
     - 0
   * - clk_spi
     - 4.300
     - 0

``scripts/check_floorplan`` (``make check``) holds the placed DEF to these
rules: utilization at most 66% of the core less the SRAMs, three cell bands with
the core's centre in the middle one (their densities are reported), no cell in
an SRAM halo, every SRAM's pin edge facing a band and each PHY's facing the
core, every port's pad on the side that the interface specification gives,
signals on Metal1 to Metal5, eight chains within 2% of each other and traced
link by link in the DEF, and no shift group over 26% of the flip-flops.

Known problems
--------------

* Routing across the strips. The SRAMs leave no vertical routing capacity over
  them, and at 66% utilization the strips span the core to within 2 um at each
  end, so every net between two bands must pass the two 10 um gaps in a strip.
  A trial global route of the placed layout overflowed by 59,915 tracks, with
  14% of the die above capacity, worst along the strips; 886 nets cross pair B
  and 910 pair A. In trial placements without timing-driven placement, a core
  widened for 60 or 90 um channels at the strip ends lowered the overflow only
  from 61,600 to 46,600 and 44,700 tracks, since the crossing demand stays. The
  strip arrangement needs either far wider gaps (about 330 um of vertical
  channel for each row of strips, beyond the 7 mm2 die) or logic kept in the
  band of its SRAMs.
* The SRAMs' Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, which no
  wire meets; repair reports 721 such drivers.
* Bond pads are not placed, and the PHYs interrupt the pad ring's supply rails
  on the west and east sides. Sign-off's grid check on the placed layout finds
  the IOVDD and IOVSS rails of the north ring and of the upper west and east
  segments cut off from the supply pads (136 and 155 pins and shapes).
* In the functional mode, sign-off's crossing search sees the raw rst_n reach
  about 3,900 registers, because synthesis builds the test-mode reset
  selection in clock_reset of gates, which the search does not hold as it
  holds a multiplexer cell.
