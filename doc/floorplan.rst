Stanstead-HSB floorplan
=======================

``hsb_chip`` is a square die with a pad band of 325 um on every side. The RX PHY
stands in the west band and the serializer PHY in the east band, each centred on
its edge with its cell-side pins facing the core. Inside the core ring, the 15
line-buffer SRAMs and the two audio SRAMs stand in eight rows of at most two line
macros, centred in the core, which leave four bands for the standard cells and
a channel for vertical routes at both ends of every row. The flow that builds it
is in ``flow/`` and is run by the project's Makefile; the figures below come
from the runs of 25 December 2026 on the netlist of 65,885 standard cells
(``make route``; reports under build/hsb_chip/reports).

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
     - 1,239,997 um2
   * - scan swap, 13,443 flip-flops to their scan twins
     - 195,128 um2
   * - planned cell area with 10% growth
     - 1,578,638 um2
   * - SRAM area, 15 of 256x48 and 2 of 256x32
     - 1,161,725 um2
   * - core area wanted
     - 3,553,601 um2 (side 1,885 um)
   * - die side from the cell area
     - 2,536 um
   * - die side from the SRAM rows and their channels
     - 2,463 um
   * - die side from the south pads
     - 2,464 um
   * - die
     - 2,536 x 2,536 um, 6.43 mm2
   * - core
     - 1,885.44 x 1,885.80 um
   * - utilization at synthesis, planned
     - 51.8%, 65.9%

These are the figures of the final build (reports/floorplan.txt, 25 December
2026, commit "Shift groups rebalanced after the register stages"). The die is
now set by the cell area. Before the register stages of routing closure the
cells asked for less, and the south side set the die: 23 pads of 80 um
(test_clk, test_mode, scan_en, eight scan_in, eight scan_out and four supply
pads), each with at least 1 um of I/O filler beside it, between the two corner
cells need 2 x 300 um + 23 x 81 um + 1 um = 2,464 um. An SRAM row of two line
macros, 40 um apart, is 1,232.96 um wide; with a channel of 290 um at each end
and the pad band it needs a die of 2,463 um.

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
on the outer edge of its pad, on the pad pin's Metal5 shape, or on the PHY's
outer pin on Metal3 for the HDMI and link pairs, so no signal rises above
Metal5. The supply ports VDD and VSS lie on the bond edge of each supply pad.

The PHYs are 250 um deep and 1,400 um long and stand between the seal ring and
the core ring, their lower edge at y = 525 um. The RX PHY is placed at R0 and the
serializer PHY at R180, so that both cell sides face the core. Each PHY carries
the pad ring's IOVDD and IOVSS rails through from one end to the other, on
Metal3 to TopMetal2 at the depths that the pad cells have them, so the IO supply
ring is closed on all four sides and the two IOVDD and IOVSS pads on the north
and south sides feed all of it. The pad ring's core VDD and VSS rails stop at
the PHYs; the PHYs take core supply from the core ring over their own
TopMetal1 stripes along the cell side, which end 5 um short of the PHY's ends so
that they meet no pad rail of the other net.

SRAM rows and cell bands
------------------------

.. list-table::
   :header-rows: 1

   * - row, from the north
     - SRAMs, west to east
     - orientation
     - pins face
   * - north edge row
     - g_macro[0], [1]
     - R0
     - south, band 1
   * - pair 1, upper row
     - g_macro[2], [3]
     - MX
     - north, band 1
   * - pair 1, lower row
     - g_macro[4], [5]
     - R0
     - south, band 2
   * - pair 2, upper row
     - g_macro[6], [7]
     - MX
     - north, band 2
   * - pair 2, lower row
     - g_macro[8], [9]
     - R0
     - south, band 3
   * - pair 3, upper row
     - g_macro[10], [11]
     - MX
     - north, band 3
   * - pair 3, lower row
     - g_macro[12], [13]
     - R0
     - south, band 4
   * - south edge row
     - u_audio g_macro[0], [1], line g_macro[14]
     - MX
     - north, band 4

The two rows of a pair stand back to back, 10 um apart, and the two macros of a
row stand 40 um apart. Every row is centred, so the line rows leave channels of
290.40 um at both ends; the south edge row is 1,509.76 um wide and leaves
151.84 um, which serves only the nets to the south pads. With eight rows of
118.78 um and three gaps of 10 um the four bands are equal:

.. math::

   h_\text{band} = \frac{1813.56 - 8 \cdot 118.78 - 3 \cdot 10}{4} = 208.33\ \text{um}

Each band faces the pin edges of the row above and the row below it, four line
macros in all, or three and the audio macros in band 4. The banks of three
macros that share a clock subtree and the first read-mux level stay together:
banks 0, 3 and 4 (g_macro[0] to [2], [9] to [11], [12] to [14]) face one band
each, and banks 1 and 2 face one band with two macros and have the third right
behind them, across the 10 um gap of their pair. The audio macros stand at the west end of the
south row, near the audio unit and the decoder.

Every SRAM has a placement halo of 10 um on its non-pin sides and 20 um on its
pin edge, where the wrappers' falling-edge registers and the first buffers
crowd. Rows under the SRAMs and their halos are cut, and so are the rows between
the two macros of a row, which no supply strap reaches. After global placement
each wrapper's output register (with any buffer that placement put in front of
it) is moved next to its A_DOUT pin, just beyond the halo: the macro's read
data arrives 5.6 ns after its clock at the slow corner, which leaves under a
nanosecond for that wire, and the placer had pulled some of these registers
towards the read mux. Macros stand on the
routing tracks (x a multiple of 0.48 um, y of 0.42 um). IHP needs no tap cells.

Regions
-------

Two fenced regions keep logic where its wiring is short. Each is a box that
holds its own cells and no others.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - box
   * - clock roots
     - every cell of clock_reset: the 18 subtree root muxes, the four
       shift-group gates, the stagger counter, reset synchronizers and reset
       multiplexers (56 cells), and the delay cells of the subtree balancing
     - 120 x 60 um, centred on the core's vertical centre line in band 2
   * - March controller
     - u_mbist.u_march
     - 211.68 x 105.84 um, centred on the core's vertical centre line in band 3

With four bands, the core's centre lies in the 10 um gap between the two rows of
pair 2, and bands 2 and 3 are equally near it. The clock roots stand in band 2,
the nearer of the two to the clk_core pad on the north side, so that each
subtree starts from the same place. The March controller broadcasts data and
addresses to the falling-edge input registers of all 17 SRAMs in half a period,
so it stands at the centre of band 3.

Power grid
----------

Metal1 rails run along the rows. TopMetal1 straps (4 um, pitch 37.8 um) cross
the core upright and TopMetal2 straps (5 um, pitch 75.6 um) across it, both
running into the core ring, which is 8 um wide on both layers with 5 um between
VDD and VSS and 2 um between the core and the ring. With 3 um the east side
came too near the pads and the grid generator cut the VDD ring there. TopMetal2
lines wider than 5 um keep 5 um from a neighbour that runs beside them for more
than 50 um (TM2.bR), so the straps stay at 5 um, and their pattern is centred
in the core's height so that the outermost straps keep clear of the ring.

Each supply pad is joined to its own ring side across the middle 65 um of the
pad. A VDD pad's TopMetal2 pin runs straight into the VDD ring, which is the
outer one. A VSS pad has its core-side rail on TopMetal1 only, so its joint
crosses the VDD ring on TopMetal1 under a TopMetal2 side of the ring, or on
TopMetal2 over a TopMetal1 side, with TopVia2 arrays at both ends. A joint is
three fingers of 18 to 18.5 um, 5 um apart, since TopMetal wider than 30 um
needs slits (Slt.c), and it keeps 5 um from the other net's straps.
The ring generator's own pad connections were straps of 3 to 13 um on the west
and east sides only, which the north and south pads reached through the pad
ring's rails, and most of the functional drop fell there. Each SRAM's VDD!, VDDARRAY! and VSS! pins run
upright on Metal4; Metal5 straps (3 um, pitch 14 um) cross them and join the
TopMetal1 straps above. Each PHY's TopMetal1 supply stripes are joined to the
ring's upright side by TopMetal2 straps drawn by the flow, since the grid
generator lays nothing outside the core. Signals route on Metal1 to Metal5.

Metal5 straps across the cell rows, as first planned, block the rail vias of the
rows under them (the grid generator reports rails it cannot join, PDN-0179), so
Metal5 carries supply over the SRAMs only. The rails therefore carry the current
to the nearest TopMetal1 strap, and the strap pitch sets the drop. At 75.6 um
the routed layout of the first full sign-off dropped 1.85% of VDD at the
workload's power (limit 1.6%) and 5.7% at 1.25 times shift power (limit 2%);
the pitch was halved to 37.8 um, which divides the rail drop by about four.

Scan
----

After the floorplan, every sg13g2_dfrbp and sg13g2_dfrbpq flip-flop is swapped
for its scan twin (sg13g2_sdfrbp, sg13g2_sdfrbpq) with SCE on the scan_en pad's
net and SCD tied low. The stagger counter and the reset synchronizers in
clock_reset stay plain (13 flip-flops). A swapped flip-flop keeps its region.

After global placement the flip-flops are stitched into eight chains. Each
chain runs from its scan_in pad through shift groups 3, 2, 1 and 0 to its gate
in u_scan_out, and takes its share of each group from one vertical slice of the
core, running up and down the slice. Within a group the flip-flops of one clock
subtree stay together. Where a slice's flip-flops of one subtree are all first
stages of synchronizers, one of them is traded for another flip-flop of that
subtree from the nearest slice that can spare one, so that no segment ends on a
first stage. The tie that held SCD low goes after stitching, with the buffer
tree that timing-driven placement built on its net.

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
     - 11,326
   * - chains
     - 8, of 1,415 to 1,416 flip-flops (spread 0.07%)
   * - lockup latches
     - 90
   * - shift groups
     - 24.8%, 24.8%, 24.5% and 25.8% of the flip-flops

The chain map (build/hsb_chip/chains.txt) lists every chain's flip-flops and
latches in shift order, with group, subtree and edge.

Placement
---------

Global placement is timing-driven at a target density of 0.70. Stitching
follows, then design repair (slew, capacitance and the fanout limit of 8),
setup repair with 0.3 ns of margin, detailed placement and the placed timing
report at the slow corner with the functional constraints, whose derates are
5% early and late and whose uncertainty is 3% of each period. The kit's Liberty
allows 2.5 ns of slew, and repair left single-strength gates driving 0.2 pF
across the SRAM rows, so every repair of the flow works to a slew of 0.75 ns of
its own; the constraints do not carry that limit. Hold
is repaired only behind the clock tree. The nets between pads and ports are left
unbuffered: the board's 10 pF lies beyond the output pads' Liberty limit, and a
buffer there would stand outside the pad ring.

A trial global route of the placed layout, with the settings of the routing
stage and without the clock nets, which wait for their trees, measures whether
the floorplan routes. Its overflow is reported against the adjusted capacity of
each layer (below).

The flow reads a run-time copy of the line SRAM's slow and fast Liberty under
build/hsb_chip/views. The platform's copy gives A_DOUT a maximum capacitance of
6.4e-14 pF, which no wire meets; the kit's own Liberty of the same macro, and the
largest load of its delay tables, give 0.064 pF, which the copy restores.

Clock tree
----------

The tree builder runs first on the functional clocks, with a cluster size of
8 registers (IHP's fanout limit binds clock nets too), a cluster diameter of
60 um and a skew bound of 0.3 ns. The test clock gets its trunk from the
test_clk pad to the stagger counter and the four group gates in a second call
that builds only that net. Built together with the functional clocks, it was
padded by 1.5 ns of buffers to balance the counter against the subtrees behind
the gates.

The builder balances each subtree below its root mux, but it bounds skew only
between registers that a path joins, so the subtrees came out up to 0.35 ns
apart in the functional mode and 1.0 ns apart within a shift group. The
balancing step then puts delay cells (sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1
and sg13g2_buf_1, the slowest that fits first) ahead of each root mux: on input
A0, so that every subtree of a functional clock ends as late as the latest, and
on input A1, so that every subtree of a shift group does. It writes each
subtree's depth and padding to cts_balance.txt.

Behind the tree the constraints are read again with the tree built, so that the
port budgets count from the clock arrivals, and setup is repaired with 0.3 ns
of margin and hold with 0.15 ns, at the slow and the fast corner. Hold is then
repaired again with the shift and with the capture constraints, under which the
scan paths, and crossings that the functional constraints cut, run on the test
clock.
clock_report.tcl writes the arrival of the active edge at every register, SRAM,
latch and PHY clock pin, per clock, in the functional and the shift mode
(clock_arrivals_func.txt, clock_arrivals_shift.txt). A pin behind an inverter is
counted from the falling edge, and a shift-group clock from its own rising edge.

Routing
-------

Signals route on Metal1 to Metal5 on tracks of 0.48 um (x) and 0.42 um (y).
The global router keeps back 50% of Metal1, which holds the cells' pins and
rails, 20% of Metal2, 15% of Metal3 and 10% of Metal4 and Metal5 for the
detailed router. Behind the global route the design and timing are repaired
again on its wires, diodes (sg13g2_antennanp) go where a net breaks the antenna
ratio with 30% of margin, and the fill cells (sg13g2_fill_1 to _8, no decap
cells, which break Metal1 spacing) go in before the detailed route. Each port's
net joins it to its pad's or PHY's outer pin, under which the port's pin lies,
so those nets are left out of routing. The routed timing is read on parasitics
extracted with the platform's rules; the port nets are open to the extractor,
which keeps the result.

Checks
------

``scripts/check_floorplan`` (``make check``) holds the placed DEF to these
rules: utilization at most 66% of the core less the SRAMs, at least three cell
bands (their densities, and that of the channels beside the SRAM rows, are
reported), a channel of at least 290 um at both ends of every SRAM row between
two bands, the clock root muxes and group gates in the band nearest the core's
centre, no cell in an SRAM halo, every SRAM's pin edge facing a band and each
PHY's facing the core, every port's pad on the side that the interface
specification gives, signals on Metal1 to Metal5, eight chains within 2% of each
other and traced link by link in the DEF (through repair buffers and inverter
pairs), and no shift group over 26% of the flip-flops. ``make check-cases``
shows the check failing on a flipped SRAM, on a row moved into its channel and
on a root mux moved out of its band.

Floorplan revision 2
--------------------

The first floorplan stood the line macros in five strips of three (1,809.44 um,
to within 1.92 um of the core's edges): one along the north edge and two
back-to-back pairs, with three bands. The macros close Metal1 to Metal3 and
93% of Metal4, so a net could cross a strip only through its two 10 um gaps,
and a trial global route of the first full placement overflowed by 59,915
tracks, 886 and 910 nets crossing the two pairs. Rows of at most two line
macros, centred, leave a channel of about 300 um at both ends of every row, and
both PHYs' pins face open channels.

The trial routes of the new rows showed two more causes, each mended where the
congestion map or a path showed it (Floorplan revision 2 run record):

* the March controller stood in the south-east corner, so its broadcast to the
  SRAMs' input registers missed its half period and crossed the rows through
  their middle gaps: a box at the centre of band 3;
* with the macros of a row 10 um apart, the rows' middle gaps line up into the
  shortest way across the rows from the core's centre, and took 614 of the 719
  tracks of overflow that remained: 40 um between the two macros of a row.

Fences for the BIST comparators in front of their SRAMs, tried on the way, are
not kept: with the two changes above the trial route was as clean without them.

.. list-table:: trial global route at placement
   :header-rows: 1

   * - floorplan
     - overflow (tracks)
   * - revision 1, five strips of three (Metal2 to Metal5, other adjustments)
     - 59,915
   * - rows of two, no regions
     - 806
   * - with the March box (and the comparator fences)
     - 69 to 719
   * - with 40 um between the macros of a row
     - 1

Results
-------

.. list-table:: run of 25 December 2026, slow corner, functional constraints
   :header-rows: 1

   * - stage
     - clk_core WNS / TNS (ns)
     - hold (ns)
     - global route overflow (tracks)
     - cell area, utilization
   * - placement (placement parasitics)
     - +0.420 / 0
     - not repaired
     - 1 (trial, without clock nets)
     - 1,310,719 um2, 61.6%
   * - clock tree (placement parasitics)
     - +0.270 / 0
     - +0.150, slow and fast corners
     - not routed
     - 1,428,985 um2, 67.2%
   * - detailed route (extracted)
     - -1.090 / -116.96
     - +0.150
     - 1 before repair, 4 after
     - 1,452,737 um2, 68.3%

The detailed route ends with no violation from the router's checker, and no
antenna violation by the technology LEF's rules. Sign-off's slack check on the
routed layout reads clk_core setup at -1.585 ns (916 endpoints, -346.9 ns in
all) in the func and mbist modes and hold at -0.273 ns (up to 33 endpoints) in
the capture and shift modes, and passes every other item; its grid, routing and
antenna checks pass. The clock figures are those of clock_report.tcl on the clock-tree
stage's database.

.. list-table:: clock arrivals at the slow corner, placement parasitics (ns)
   :header-rows: 1

   * - clock
     - latest (insertion delay)
     - spread (skew)
   * - clk_core, registers and SRAM clock pins
     - 2.359
     - 0.371
   * - clk_shift0 to clk_shift3
     - 2.597, 2.838, 2.686, 2.606
     - 0.144, 0.371, 0.393, 0.199

Known problems
--------------

* Routed setup misses on clk_core. The worst paths cross the SRAM rows: the
  line-buffer reader's bank selection, the BIST start into the comparators'
  fail addresses, configuration registers into the lanes' matrices, and the
  packetizer's CRC. Repairs on estimated parasitics meet these paths before
  routing, and the wires that go round the rows come out longer.
* Hold misses in the capture and shift modes on the SPI write request's held
  word into the core side, which the test clock clocks at both ends. The flow
  repairs hold in those modes before routing only, at the slow and fast
  corners.
* The cell area grows from 61.6% of the free core at placement to 68.3% after
  routing, over the 66% of the specification: the clock tree, the subtree
  balancing, hold repair in three modes and repair after the global route add
  it.
* The port nets have no wire between the port's pin and its pad's pin, which
  lie on each other; the extractor reports them open and keeps the result.
* Bond pads are not placed.

GDS and fill
------------

``make gds`` turns the routed DEF into the hand-off GDS,
build/hsb_chip/hsb_chip.gds, and draws it to reports/final.png. It reads
build/hsb_chip/7_route.def unless FINISH_DEF names another DEF. The steps, all
in KLayout, are:

1. The kit's seal ring script draws the seal ring at the die size. Its rings
   lie between 25 and 36.4 um from the die edge, and its EdgeSeal boundary
   covers the die.
2. The DEF is read with the flow's LEFs and a run-time copy of the platform's
   layer map that also labels LEF pins. Every macro is first drawn from its
   LEF, then each standard cell, pad cell and SRAM is replaced by the kit's own
   layout. The step stops if a master other than the PHYs is left without one.
3. The die outline is drawn on prBoundary (189/0), which the density rules take
   as the chip area.
4. The seal ring and the fill are placed in the top cell hsb_chip itself, since
   sign-off refuses a wrapper cell above the design.

The PHYs have no layout. Sign-off takes a macro that has a LEF, Liberty and
model but no GDS as a black box: its inside is not checked, the DRC checks its
pin metal and the spacing to it, and the LVS needs metal under each LEF pin and
compares the pins with the netlist. The PHY cells in the GDS therefore hold
only what their LEF gives: each pin as metal on the drawing and pin purposes,
labelled with its name, the obstructions on the boundary purpose (datatype 4,
which no mask uses) and the outline. No fill is placed in them or within 2 um
of them. The PHYs' own layouts must replace these cells before tape-out.

Fill is placed tile by tile (tiles of about 250 um), each pattern on a grid that
spans the die. A box goes only where its frame, the box with half the gap to
its neighbours, lies in the free area of one tile, and each pattern fills what
the frames of the one before left free, so boxes of neighbouring tiles and of
different patterns keep their spacing. The fill zone is everything inside the
seal ring and at least 5 um from it (Seal.b asks for 4.9 um), less the PHYs.
The PHY stand-in cells carry their own Metal1 and Metal2 fill (2 um squares at
a 2.9 um pitch, 48%, 3 um inside their edge) and the core's smaller Activ and
GatPoly pattern, so that density windows across them read as they will with
the PHYs' layout; the PHY's GDS replaces the cell by name, its fill with it.
Activ and GatPoly fill keep 1.2 um from every cell outline and stay out of the
pad ring. Metal fill also goes into the pad cells, keeps out of the SRAMs below
Metal5 and out of any nofill marker, and keeps the space below from drawn metal
of its own layer.

.. list-table:: fill patterns, um
   :header-rows: 1

   * - layer
     - boxes, in pass order
     - steps
     - space to drawn shapes
   * - Activ and GatPoly
     - Activ 4.6 under GatPoly 5.0, then Activ 1.6 under GatPoly 2.0
     - 5.85, 2.85
     - 1.2 to cell outlines
   * - Metal1
     - 4.55; 2.0 x 2.3 between the rails of each row; 1.6; 4.9 x 1.0
     - 5.0; 2.5 x 3.78 from the first row; 2.05; 5.35 x 1.45
     - 0.45
   * - Metal2
     - 4.55; 1.6; 1.0 x 4.9 centred between tracks, in three passes a track
       apart; 4.9 x 1.0; 1.0 x 2.0; 1.0
     - 5.0; 2.05; 1.44 x 5.35; 5.35 x 1.45; 1.44 x 2.45; 1.42
     - 0.42
   * - Metal3 to Metal5
     - 2.0
     - 2.9
     - 0.6
   * - TopMetal1, TopMetal2
     - 9.6
     - 12.8
     - 3.2

The GatPoly square covers its Activ square by 0.2 um (GFil.j asks for 0.18 um).
Fill boxes are 1 to 5 um wide (5 to 10 um on the top metals) and keep at least
0.42 um from each other (0.8 um on GatPoly, 3.2 um on the top metals), as the
kit's extra fill rules ask, though those rules were not run. None of the kit's
layouts used here has a TRANS shape, which fill must also keep clear of. The
routing leaves Metal2 the least room, so it gets the narrowest patterns.

The densities below come from the run of 25 December 2026 on the routed DEF
written at 12:29 UTC (``make gds`` with that DEF copied aside, 7.5 minutes:
20 s to merge the layouts, 6 minutes of fill). The estimate in
reports/final_density.txt uses the density deck's windows of 800 um in steps
of 400 um, the last row and column flush with the die edge. On an earlier GDS
it matched the kit's density deck to 0.1 point on every global figure and on
the lowest windows.

.. list-table:: density after fill, %
   :header-rows: 1

   * - layer
     - whole die
     - limits
     - lowest window
     - highest window
     - window limits
   * - Activ
     - 38.4
     - 35 to 55
     - 25.8
     - 47.0
     - 25 to 65
   * - GatPoly
     - 20.2
     - 15 or more
     - 14.8
     - 24.7
     - none
   * - Metal1
     - 41.6
     - 35 to 60
     - 23.0
     - 51.7
     - 25 to 75
   * - Metal2
     - 35.2
     - 35 to 60
     - 14.2
     - 46.2
     - 25 to 75
   * - Metal3
     - 40.2
     - 35 to 60
     - 29.3
     - 48.1
     - 25 to 75
   * - Metal4
     - 41.0
     - 35 to 60
     - 29.4
     - 49.2
     - 25 to 75
   * - Metal5
     - 43.8
     - 35 to 60
     - 33.9
     - 50.3
     - 25 to 75
   * - TopMetal1
     - 44.6
     - 25 to 70
     - 36.5
     - 52.2
     - none
   * - TopMetal2
     - 41.0
     - 25 to 70
     - 35.9
     - 47.3
     - none

Sign-off's drc check was run on this GDS and DEF, with the kit's extra rules
left out as for a release of this size (24 minutes on three cores). The GDS
holds every cell, wire and via of the database, the 591 rules of the kit's main
deck find nothing, and every global density is met, Metal2 by only 0.2 point.
The density deck's figures equal the estimate above. It fails on eleven
windows, all at the west and east edges, where the PHYs stand:

.. list-table:: failing density windows, lowest first
   :header-rows: 1

   * - rule
     - windows
     - lowest
   * - M2Fil.h (Metal2 25% or more)
     - 9
     - 14.2% at x 1,664 to 2,464 um, y 800 to 1,600 um
   * - M1Fil.h (Metal1 25% or more)
     - 2
     - 23.0% at the same place

The PHY LEFs give Metal1 and Metal2 only as obstructions, so nearly a third of
such a window (250 by 800 um) holds no Metal1 or Metal2 in this GDS, and the
routing in the core beside them leaves little room for Metal2 fill. For the
lowest windows to reach 25%, a PHY's own layout must bring about 7% Metal1 and
34% Metal2 over its area, or the logic beside it must carry more Metal2. These
windows can therefore be judged only once the PHY layouts are merged.

Not checked, or open:

* Only the GDS of the routed DEF written at 12:29 UTC was checked. Each new
  routed DEF needs a new ``make gds`` and a new check.
* LVS of the GDS was not run, nor the kit's antenna deck on it.
* The kit's extra rules were not run.
* The bond pads are not placed. The bond pad band (50 to 120 um from the die
  edge) holds fill, which must be cleared where the bond pads go.
* Fill inside the kit's pad cells is checked only for spacing to their metal,
  since sign-off does not look inside the kit's pads; they carry no nofill
  marker that forbids it.
