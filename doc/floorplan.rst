Stanstead-HSB floorplan
=======================

``hsb_chip`` is a square die of 2,513 um with a band of 320 um on every side
for the seal ring, the bond pads, the pad cells and the core ring. The RX PHY
stands in the west band and the serializer PHY in the east band, each centred
on its edge with its cell-side pins facing the core. Inside the core ring, the
15 line-buffer SRAMs and the two audio SRAMs stand in eight rows of at most two
line macros, centred in the core, which leave four bands for the standard
cells and a routing channel at both ends of every row. The flow that builds it
is in ``flow/`` and is run by the project's Makefile. Unless a section names
another source, the figures below come from the flow run of 25 December 2026
at the final outline (reports under build/hsb_chip/reports), on the netlist of
72,466 standard cells and 13,896 registers.

Die and core
------------

Utilization is the placed standard-cell area over the core area less the SRAM
footprints. The cell area is taken after global and detailed placement and
their repair, with the scan flip-flops in and before the clock trees are
built. Tap, filler and fill cells are not counted. The target is 66%, and the
floorplan check holds the placed layout to 65.5% to 66.5%.

The outline was fixed at RTL freeze and stands in the flow's settings as
numbers: ``DIE_AREA`` (0 0 2513 2513) and ``CORE_AREA`` (320.16 320.04
2192.64 2192.82, on the routing grid). A later synthesis therefore moves
neither the die nor the pad ring nor the macros. The outline was derived once,
from the cell area that synthesis measured at the freeze. The scan swap is
added, then the growth that placement and its repair were measured to add
(g = 0.0552 at the time, placed cell area over the synthesized area with the
scan swap, at placement of the RTL with the lanes' frame copy). The cells were
then to fill 66% of the core less the SRAMs:

.. math::

   A_\text{core} = \frac{(A_\text{cells} + A_\text{scan}) \cdot (1 + g)}{0.66} + A_\text{SRAM}

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area after synthesis
     - 1,265,785 um2
   * - scan swap, 13,875 flip-flops to their scan twins
     - 201,398 um2
   * - planned placed cell area, g = 0.0552
     - 1,548,172 um2
   * - SRAM area, 15 of 256x48 and 2 of 256x32
     - 1,161,725 um2
   * - core area wanted
     - 3,507,441 um2 (side 1,872.8 um)
   * - band per side: seal ring 50, bond pad 70, pad cell 180, core ring 20
     - 320 um
   * - die side from the cell area
     - 2,513 um
   * - die side from the south pads
     - 2,464 um
   * - die side from the SRAM rows and their channels
     - 2,453 um
   * - die
     - 2,513 x 2,513 um, 6.315 mm2
   * - core
     - 1,872.48 x 1,872.78 um
   * - utilization at synthesis, planned
     - 54.0%, 66.0%

The cell area sets the die. The south side holds 23 pads of 80 um (test_clk,
test_mode, scan_en, eight scan_in, eight scan_out and four supply pads), each
with at least 1 um of I/O filler beside it, which need 2 x 300 um + 23 x 81 um
+ 1 um = 2,464 um between the die edges. An SRAM row of two line macros, 40 um
apart, is 1,232.96 um wide, and with a channel of 290 um at each end and the
band it needs a die of 2,453 um. The die area of 6,315,169 um2 meets the
specification's goal of at most 6,325,000 um2.

The core's lower-left corner is placed at (320.16, 320.04) um, on the routing
grid (0.48 um in x, 0.42 um in y). The cell rows stand on the row grid of
3.78 um from the die's origin and start at y = 321.30 um.

The floorplan check measures 66.3% on the placed layout: 1,551,628 um2 of cells
over the core of 1,872.5 x 1,870.4 um that it takes from the rows, less the
SRAMs. Placement added 5.73% to the synthesized area with the scan swap,
against the 5.52% that the core was sized for: the constant ties that
placement now makes (see Placement) came after the growth was measured. Sized
for 66.0% at the new growth, the die would be 2,515 um, over the goal, so the
outline stays as it is and the figure lies inside the check's range of 65.5% to
66.5%.

The floorplan stage now takes the measured growth of 5.73% (``PLACE_GROWTH``)
to predict the utilization that the synthesized netlist will reach in the fixed
core, and writes it to its report (66.15% for the release netlist, against
66.3% measured after placement, which counts the core from its rows). It stops
with a message that names the die 66% would need when the prediction lies
above the band of 65.5% to 66.5% (``UTILIZATION`` and
``UTILIZATION_TOLERANCE``), and with another when it lies below it, before it
builds anything. It also stops when the south pads or the SRAM rows with their
channels no longer fit the die. ``make floorplan-cases`` asks for a die of
2,480 um and passes only if the stage refuses it (tests/cases/floorplan_small_die).

Pad ring
--------

.. list-table::
   :header-rows: 1

   * - ring, from the die edge
     - depth (um)
   * - seal ring
     - 50
   * - bond pads (bondpad_70x70)
     - 70
   * - pad cells (sg13g2_IOPad*, corner cells)
     - 180
   * - core ring (VDD and VSS on TopMetal1 and TopMetal2)
     - 20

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
their side. Every gap between pads, corners and PHYs is filled with I/O
fillers, so no two supply pads abut. The pad cells face outwards (R0 south, MX
north, R270 west, R90 east) and the corner cells close the ring.

Every I/O and supply pad cell (39 in all) carries the kit's bondpad_70x70 in
the 70 um band between the seal ring and the pad cells. OpenROAD's
place_bondpad places them from the pad instances, each abutting its pad's pad
pin. The port of a signal pad is a pin on its bond pad (70 by 70 um on
Metal5, the highest layer that a signal may use, though the bond pad carries
every metal up to TopMetal2), and a supply pad's bond pad is joined to its
supply net. The port
nets of the pads have no routing of their own. The supply ports VDD, VSS,
IOVDD and IOVSS also have a pin of 70 by 3 um on TopMetal2 at the outer edge of
each supply pad cell, which the shift IR-drop script takes as its sources. The
integration notes list every bond pad with its centre.

The PHYs are 250 um deep and 1,400 um long and stand between the seal ring and
the core ring, their lower edge at y = 567 um. The RX PHY is placed at R0 and
the serializer PHY at R180, so that both cell sides face the core. The ports of
the HDMI and link pairs lie 4 um beside the PHYs' analog pins on Metal3, and
the route stage joins each to its pin with a short Metal3 wire. Each PHY carries
the pad ring's IOVDD and IOVSS rails through from one end to the other, on
Metal3 to TopMetal2 at the depths that the pad cells have them, so the IO
supply ring is closed on all four sides and the IOVDD and IOVSS pads on the
north and south sides feed all of it. The pad ring's core VDD and VSS rails
stop at the PHYs. The PHYs take core supply from the core ring over their own
TopMetal1 stripes along the cell side, which end 5 um short of the PHY's ends
so that they meet no pad rail of the other net.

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
319.68 um at both ends. The south edge row is 1,509.76 um wide and leaves
181.44 um, which serves only the nets to the south pads. With eight rows of
118.78 um and three gaps of 10 um the four bands are equal:

.. math::

   h_\text{band} = \frac{1872.78 - 8 \cdot 118.78 - 3 \cdot 10}{4} = 223.13\ \text{um}

Each band faces the pin edges of the row above and the row below it, four line
macros in all, or three and the audio macros in band 4. The banks of three
macros that share a clock subtree and the first read-mux level stay together.
Banks 0, 3 and 4 (g_macro[0] to [2], [9] to [11], [12] to [14]) face one band
each, and banks 1 and 2 face one band with two macros and have the third right
behind them, across the 10 um gap of their pair. The audio macros stand at the
west end of the south row, near the audio unit and the decoder.

The line macros close Metal1 to Metal3 and most of Metal4, so nets cross the
rows only through the channels and the gaps between macros. Strips of three
macros across the whole core, as first planned, left only their two 10 um gaps
for such nets, and their trial global route overflowed by 59,915 tracks.
Rows of two leave the channels at both ends. The 40 um between the two macros
of a row keeps the row's middle gap from becoming the shortest way across all
rows from the core's centre, which the trial routes with 10 um gaps had shown
(run record Floorplan revision 2).

Every SRAM has a placement halo of 10 um on its non-pin sides and 20 um on its
pin edge, where the wrappers' falling-edge registers and the first buffers
crowd. Rows under the SRAMs and their halos are cut, and so are the rows between
the two macros of a row, which no supply strap reaches. Macros stand on the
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
     - every cell of clock_reset (58): the 18 subtree root muxes, the four
       shift-group gates, the stagger counter, the reset synchronizers and
       reset multiplexers, and the delay cells of the subtree balancing
     - 120 x 60 um, centred at (1,256.40, 1,491.78) um, on the core's vertical
       centre line in band 2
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
running into the core ring. The ring is 5 um wide on TopMetal2 and TopMetal1,
with 5 um between VDD and VSS and 2 um between the core and the ring, so it
takes 17 um of its 20 um band. TopMetal2 lines wider than 5 um keep 5 um from a
neighbour that runs beside them for more than 50 um (TM2.bR), so the ring and
the straps stay at 5 um. The strap pattern is centred in the core's height so
that the outermost straps keep clear of the ring.

Metal5 straps across the cell rows would block the rail vias of the rows under
them (the grid generator reports rails it cannot join), so Metal5 carries
supply over the SRAMs only. The rails therefore carry the current to the
nearest TopMetal1 strap, and the strap pitch sets the drop. The pitch of
37.8 um is half of the first plan's, at which the rail drop of the routed layout
exceeded the specification's static IR-drop limits.

Each supply pad is joined to its own ring side across the middle 65 um of the
pad, in three fingers of 18 to 18.5 um, 5 um apart, because TopMetal wider than
30 um needs slits (Slt.c). A VDD pad's TopMetal2 pin runs straight into the VDD
ring, which is the outer one. A VSS pad has its core-side rail on TopMetal1
only, so its joint crosses the VDD ring on TopMetal1 under a TopMetal2 side of
the ring, or on TopMetal2 over a TopMetal1 side, with TopVia2 arrays of two
columns, which fit the 5 um ring, at both ends. A joint keeps 5 um from the
other net's straps. Each SRAM's VDD!, VDDARRAY! and VSS! pins run upright on
Metal4. Metal5 straps (3 um, pitch 14 um) cross them and join the TopMetal1
straps above. Each PHY's TopMetal1 supply stripes are joined to the ring's
upright side by TopMetal2 straps drawn by the flow, since the grid generator
lays nothing outside the core. Signals route on Metal1 to Metal5.

Scan
----

After the floorplan, every sg13g2_dfrbp and sg13g2_dfrbpq flip-flop is swapped
for its scan twin (sg13g2_sdfrbp, sg13g2_sdfrbpq) with SCE on the scan_en pad's
net and SCD tied low. The stagger counter, the reset synchronizers and the
reset release stages beside the units stay plain (21 flip-flops). A swapped
flip-flop keeps its region.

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
on the clock). These flip-flops come first in their subtree's segment. A
falling-edge flip-flop followed by a rising-edge one shifts correctly without a
latch, because in each shift pulse the rising edge captures the old value before
the falling edge launches the new one. A lockup latch (sg13g2_dllrq_1, RESET_B
tied high, GATE_N on the launching flip-flop's clock pin) stands at every change
of subtree or group, except where a falling-edge flip-flop feeds a rising-edge
one, because a latch on the launching clock would open at the capture edge
itself. A segment never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flip-flops
     - 13,875
   * - chains
     - 8, of 1,734 to 1,735 flip-flops (spread 0.06%)
   * - lockup latches
     - 89
   * - shift groups 0 to 3
     - 24.3%, 24.8%, 25.5% and 25.4% of the flip-flops

The stitching step lists every chain's flip-flops and latches in shift order,
with group, subtree and edge, in build/hsb_chip/chains.txt. The chain map of
the routed layout is traced from the final database by ``make chain-map``
(Stanstead-HSB verification, section Chain map).

Placement
---------

Global placement is timing-driven at a target density of 0.70. After it, each
SRAM wrapper's output register (with any buffer that placement put in front of
it) is moved next to its A_DOUT pin, just beyond the halo. The macro's read
data arrives 5.6 ns after its clock at the slow corner, which leaves under a
nanosecond for that wire. The falling-edge input registers (with the buffers
between them and the pin) are moved beside their macro pins in the same way.
A register left at its logic drives the macro over half a period less the
macro's setup, and the falling-edge tree reaches it up to 1.5 ns after the
macro's clock, so the long wire must lie ahead of the register. In the final
run the step moved the registers of all 784 output pins and of 1,959 of the
3,544 input pins, the rest being tied.

Stitching follows, and every pin held constant gets a tie cell near it.
Timing-driven placement buffers the tie nets of the reset pins held high
before the ties are made, into trees of buffers and inverter pairs up to 15
deep; one such branch, stretched by the SRAM registers' move, left five reset
pins at 2.94 ns of slew at the sign-off. Every pin behind such a tree goes to a
tie of its own value, one tie for each value in each 25 um square, and the
tree goes (2,208 cells, 10,235 pins and 2,101 ties in the final run). A tie for
each pin would have taken 4 points of utilization.

Design repair follows (slew, capacitance and the fanout limit
of 8), setup repair with 0.3 ns of margin, detailed placement and the placed
timing report at the slow corner with the functional constraints. The kit's
Liberty allows 2.5 ns of slew, and repair left single-strength gates driving
0.2 pF across the SRAM rows, so every repair of the flow works to a slew of
1.2 ns of its own. The constraints do not carry that limit. Hold is repaired
only behind the clock tree. The nets between pads and ports are left
unbuffered. The board's 10 pF lies beyond the output pads' Liberty limit, and
a buffer there would stand outside the pad ring.

A trial global route of the placed layout, with the settings of the routing
stage and without the clock nets, which wait for their trees, measures whether
the floorplan routes. Its overflow is reported against the adjusted capacity of
each layer (below).

The flow reads a run-time copy of the line SRAM's slow and fast Liberty under
build/hsb_chip/views. The platform's copy gives A_DOUT a maximum capacitance of
6.4e-14 pF, which no wire meets. The kit's own Liberty of the same macro, and
the largest load of its delay tables, give 0.064 pF, which the copy restores.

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
between registers that a path joins, so the subtrees would end far apart. The
balancing step therefore puts delay cells (sg13g2_dlygate4sd3_1,
sg13g2_dlygate4sd1_1 and sg13g2_buf_1, the slowest that fits first) ahead of
each root mux. Cells on input A0 make every subtree of a functional clock end
as late as the latest, and cells on input A1 do the same for every subtree of a
shift group. The step writes each subtree's depth and padding to
cts_balance.txt.

Behind the tree the constraints are read again with the tree built, so that the
port budgets count from the clock arrivals, and setup is repaired with 0.3 ns
of margin and hold with 0.15 ns, at the slow and the fast corner. Hold is then
repaired again with the shift and with the capture constraints, under which the
scan paths, and crossings that the functional constraints cut, run on the test
clock. clock_report.tcl writes the arrival of the active edge at every
register, SRAM, latch and PHY clock pin, per clock, in the functional and the
shift mode (clock_arrivals_func.txt, clock_arrivals_shift.txt). A pin behind an
inverter is counted from the falling edge, and a shift-group clock from its own
rising edge.

Routing
-------

Signals route on Metal1 to Metal5 on tracks of 0.48 um (x) and 0.42 um (y).
The global router keeps back 50% of Metal1, which holds the cells' pins and
rails, 20% of Metal2, 15% of Metal3 and 10% of Metal4 and Metal5 for the
detailed router. Behind the global route the design and timing are repaired
again on its wires, diodes (sg13g2_antennanp) go where a net breaks the antenna
ratio with 30% of margin, and the fill cells (sg13g2_fill_1 to _8, no decap
cells, which break Metal1 spacing) go in before the detailed route.

Four ECO rounds follow the detailed route (flow/eco.tcl). Each repairs on the
extracted wires of the layout before it, legalizes and reroutes only the nets
that changed.

.. list-table::
   :header-rows: 1

   * - round
     - constraints
     - repair
   * - shift hold
     - shift
     - hold, 0.05 ns of margin
   * - capture hold
     - capture
     - hold, 0.05 ns of margin, with the reset distribution held
   * - functional
     - functional
     - design rules with the reset release nets held, then setup with 0.15 ns
       and hold with 0.15 ns of margin
   * - design rules
     - functional
     - design rules with the reset release nets held, for the functional
       round's new buffers, whose routes can run longer than their estimate
       (one drove 342 fF against a limit of 300)

The reset distribution is held for two reasons. Capture-mode hold buffers on
reset branches that the functional release shares once brought the functional
recovery slack down to -2.5 ns, and design-rule repair strung buffers against
coupling noise on release nets that met their slew and load limits. The held
nets run from each reset pin back through buffers, inverters and the reset muxes
to the release registers and the rst_n pad. The capture round therefore buffers
the data side of each capturing pin. The functional round's setup repair may
still size and buffer the release nets. In the final run about 3,640 reset nets
were held in each round.

Each round reads the layout before it as the sign-off extracts it: OpenROAD
extracts it with the sign-off's extraction rules and cut resistances
(flow/extract.tcl), and the slow and fast corners scale the result by the
capacitance units 1.12 and 0.88. The router's own extraction read about 10%
less capacitance on long nets than the sign-off's slow corner, and its setup
slack about 0.29 ns better. The final routed layout is reported in the same way.

Checks
------

``scripts/check_floorplan`` (``make check``) holds the placed DEF to these
rules: utilization within 0.5 points of 66% by the definition above, at least
three cell bands (their densities, and that of the channels beside the SRAM
rows, are reported), a channel of at least 290 um at both ends of every SRAM
row between two bands, the clock root muxes and group gates in the band nearest
the core's centre, no cell in an SRAM halo, every SRAM's pin edge facing a band
and each PHY's facing the core, every port's pad on the side that the interface
specification gives, signals on Metal1 to Metal5, eight chains within 2% of
each other and traced link by link in the DEF (through repair buffers and
inverter pairs), and no shift group over 26% of the flip-flops. A port net that
ends on a bond pad is read from the special nets. ``make check-cases`` shows
the check failing on a flipped SRAM, on a row moved into its channel, on a root
mux moved out of its band and on a placement below the utilization range.

Results
-------

The timing figures are the flow's own reports with the functional
constraints, the worst of the slow and the fast corner. Before routing they use
placement parasitics. The detailed route and the ECO rounds are read on the
router's own extraction and the final layout on the sign-off's (see Routing).
The area column applies the utilization definition at each stage, and only the
placement figure is held to the target.

.. list-table:: flow run of 25 December 2026 at the final outline
   :header-rows: 1

   * - stage
     - clk_core WNS / TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - cell area, share of the core less SRAMs
   * - placement
     - +0.380 / 0
     - not repaired
     - 10 on 10 gcell edges (trial, without clock nets)
     - 1,551,628 um2, 66.3%
   * - clock tree
     - +0.190 / 0
     - +0.150
     - not routed
     - 1,692,654 um2, 72.3%
   * - global and detailed route
     - +0.180 / 0
     - +0.120
     - 915 on 862 gcell edges (global route)
     - not reported
   * - final, after the ECO rounds
     - +0.170 / 0
     - +0.160
     - incremental routes only
     - 1,721,702 um2, 73.6%

The clk_char, clk_spi and max-delay groups have positive setup and hold slack
at every stage. The capture round ends with clk_test at +0.280 ns setup and
+0.110 ns hold, and the shift round with every shift-group clock at +0.140 ns
hold or more. Every overflow left by the global router lies on gcell edges
with free tracks. The detailed route and each ECO round end with no violation
from the router's checker and no antenna violation by the technology LEF's
rules. The sign-off's results on this layout are not part of this document.

.. list-table:: clock arrivals after the clock tree, slow corner (ns)
   :header-rows: 1

   * - clock
     - latest (insertion delay)
     - spread (skew)
   * - clk_core, registers and SRAM clock pins
     - 2.419
     - 0.395
   * - clk_shift0 to clk_shift3
     - 3.087, 2.900, 2.832, 2.841
     - 0.362, 0.190, 0.306, 0.246

Known problems
--------------

* The cell area grows from 66.3% of the core less the SRAMs at placement to
  73.6% in the final layout. The clock trees, the subtree balancing, hold
  repair in three modes and the repairs after the global route add it, so the
  cell bands are denser than the utilization figure suggests.
* The spi_miso pad's pad pin drives the board's 10 pF, beyond the pad's
  Liberty limits of 2.1 pF and 1.2 ns, and the flow's limit reports list it at
  every stage. The sign-off holds the pads' outside pins to their tables as
  macro pins (Design review, DR-16).
* The PHYs have no layout. Their stand-in cells carry the views' pins,
  obstructions and fill, and the die's global Metal2 density counts on a fifth
  of each PHY's area in Metal2 (see GDS and fill).
* The seal ring's edge box is 15 um, where the kit's default is 25 um, to keep
  the 25 um that Pad.dR recommends between the bond pads' openings and the
  seal ring inside the die that the utilization gives.

GDS and fill
------------

``make gds`` turns the routed DEF into the hand-off GDS,
build/hsb_chip/hsb_chip.gds, and draws it to reports/final.png. It reads
build/hsb_chip/7_route.def unless FINISH_DEF names another DEF. The steps, all
in KLayout, are:

1. flow/sealring.py draws the kit's seal ring PCell at the die size with an
   edge box of 15 um, where the kit's default is 25 um. Its rings lie between
   15 and 26.4 um from the die edge, and its EdgeSeal boundary covers the die.
   At the default, the bond pads' openings stood 15.7 um from the seal ring
   against the 25 um that Pad.dR recommends for wedge bonding; at 15 um they
   stand 25.7 um from it, with the die unchanged.
2. The DEF is read with the flow's LEFs and a run-time copy of the platform's
   layer map that also labels LEF pins. Every macro is first drawn from its
   LEF, then each standard cell, pad cell, bond pad and SRAM is replaced by the
   kit's own layout. The step stops if a master other than the PHYs is left
   without one.
3. The die outline is drawn on prBoundary (189/0), which the density rules take
   as the chip area.
4. The seal ring and the fill are placed in the top cell hsb_chip itself, since
   sign-off refuses a wrapper cell above the design.

The PHYs have no layout. Sign-off takes a macro that has a LEF, Liberty and
model but no GDS as a black box: its inside is not checked, the DRC checks its
pin metal and the spacing to it, and the LVS needs metal under each LEF pin and
compares the pins with the netlist. Each PHY cell in the GDS holds the pins of
its LEF as metal on the drawing and pin purposes, labelled with their names,
the obstructions on the boundary purpose (datatype 4, which no mask uses) and
the outline. It also carries fill of its own, 3 um inside its edge: Metal1
squares of 2 um at a 2.9 um pitch (48%), Metal2 squares of 4.55 um at a 5 um
pitch (83%), and the core's smaller Activ and GatPoly pattern, so that density
windows across the PHYs read as they will with the PHYs' layouts. This fill
belongs to the stand-in, and the PHY's own GDS replaces the cell by name, its
fill with it. No die fill is placed in the PHYs or within 2 um of them.

Fill is placed tile by tile (tiles of about 250 um), each pattern on a grid that
spans the die. A box goes only where its frame, the box with half the gap to
its neighbours, lies in the free area of one tile, and each pattern fills what
the frames of the one before left free, so boxes of neighbouring tiles and of
different patterns keep their spacing. The fill zone is everything inside the
seal ring and at least 2 um from its shapes, less the PHYs, the pad cells and
the bond pads, which take no fill. The pad ring's filler and corner cells take
metal fill clear of their own rails and no device fill: with the whole ring
bare, the die's Metal2 read 30.5% against the 35% of M2.j. Activ and GatPoly
fill keep 1.2 um from every cell outline. Metal fill keeps out of the SRAMs
below Metal5 and out of any nofill marker, and keeps the space below from drawn
metal of its own layer.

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
     - 4.55; 1.6; strips 1.0 x 4.9 between tracks; 4.9 x 1.0; 1.0 x 2.0;
       1.0 in four passes
     - 5.0; 2.05; 1.44 x 5.35; 5.35 x 1.45; 1.44 x 2.45; 1.42, the last three
       passes shifted by half a step across, up and both
     - 0.42
   * - Metal3 to Metal5
     - 2.0
     - 2.9
     - 0.6
   * - TopMetal1, TopMetal2
     - 9.6
     - 12.8
     - 3.2

The routing leaves Metal2 the least room. The strips between tracks are laid in
three passes a track apart, so that a gap of four free tracks between wires
takes one, and the smallest square (1.0 um, the least that M2Fil.a1 allows) is
laid in four passes at half-step offsets: with one pass, a window west of the
core centre read 24.9% against the 25% of MFil.h. The GatPoly square covers its
Activ square by 0.2 um (GFil.j asks for 0.18 um). Fill boxes keep at least
0.42 um from each other (0.8 um on GatPoly, 3.2 um on the top metals). None of
the kit's layouts used here has a TRANS shape, which fill must also keep clear
of.

The densities below are the estimate in reports/final_density.txt from the GDS
of the flow run of 25 December 2026 at the final outline. It uses the density
deck's windows of 800 um in steps of 400 um, the last row and column flush with
the die edge.

.. list-table:: density after fill, %
   :header-rows: 1

   * - layer
     - whole die
     - limits
     - lowest window
     - highest window
     - window limits
   * - Activ
     - 40.8
     - 35 to 55
     - 36.2
     - 46.1
     - 25 to 65
   * - GatPoly
     - 23.4
     - 15 or more
     - 16.5
     - 29.6
     - none
   * - Metal1
     - 44.4
     - 35 to 60
     - 37.1
     - 51.7
     - 25 to 75
   * - Metal2
     - 38.0
     - 35 to 60
     - 25.3
     - 48.9
     - 25 to 75
   * - Metal3
     - 42.1
     - 35 to 60
     - 27.9
     - 51.1
     - 25 to 75
   * - Metal4
     - 42.5
     - 35 to 60
     - 28.2
     - 51.9
     - 25 to 75
   * - Metal5
     - 45.1
     - 35 to 60
     - 32.2
     - 54.2
     - 25 to 75
   * - TopMetal1
     - 37.8
     - 25 to 70
     - 21.0
     - 47.4
     - none
   * - TopMetal2
     - 41.9
     - 25 to 70
     - 36.3
     - 49.6
     - none

Every global and window figure of the estimate lies within its limits. The
closest are the lowest Metal2 window (25.3%, against 25%) and the die's
Metal2 (38.0%, against 35%). Measured on the same
GDS, the die holds 2,397,240 um2 of Metal2 (37.96%), of which each PHY stand-in
carries 159,028 um2; without the stand-ins' Metal2 it would read 32.92%. The
integration notes therefore ask each PHY layout for Metal2 over at least 20% of
its area (Integration notes, section PHY requirements).

Not checked, or open:

* The density figures are the flow's estimate; the sign-off's drc of the final
  GDS, which runs the kit's density deck, is recorded in the sign-off record.
* Each new routed DEF needs a new ``make gds``.

Spare cells and decoupling
--------------------------

Release 1.2 (ECO 2) adds spare cells and decoupling capacitance to the routed
release 1.1 layout, so that a late logic fix can be made by a metal-only change
and the core supply has charge close to the switching cells. Every cell of
release 1.1 stays where it is; the ECO 2 stage (``make eco2``,
flow/eco2_spares.tcl) locks them all, takes the fill out, places the spare
groups and the decap cells in free sites, routes the tie nets and mends the
wires that the new cells disturb, and then fills the rest.

Spare mix
~~~~~~~~~

A late fix in this design is most often a changed decode or enable term, a
select between two values, an inverted or rebuffered signal, or a flip-flop
that holds a value one cycle longer. The mix of each group covers those cases
with the smallest cells that make them.

.. list-table:: cells of one spare group
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - used for
   * - sg13g2_nand2_1
     - 2
     - 7.26 each
     - decode and enable terms; with a third gate, a multiplexer
   * - sg13g2_nor2_1
     - 2
     - 7.26 each
     - decode terms of active-low signals, clears
   * - sg13g2_mux2_1
     - 1
     - 18.14
     - a select between two values
   * - sg13g2_inv_1
     - 1
     - 5.44
     - a polarity change
   * - sg13g2_buf_2
     - 1
     - 9.07
     - a repeater or a delay on a hold path
   * - sg13g2_dfrbp_1
     - 1
     - 52.62
     - a register with asynchronous reset, on any of clk_core, clk_char or
       clk_spi
   * - sg13g2_tielo
     - 2
     - 7.26 each
     - tie cells for the group's 16 inputs, at most 8 loads each

A group holds 10 cells and 128.8 um2. The flip-flops are the kit's plain
register with reset, not the scan flip-flop: a spare register joins no scan
chain, so the chains and the chain map of release 1.1 stay as they are.

Every spare input is tied low through a tie cell of its group and every output
is left open. A spare flip-flop thus has its data, clock and reset low, so it
is held in reset with Q low and its clock pin does not toggle. The names say
the group and the kind: spare_gNNN_KIND_K for a spare, spare_gNNN_tielo_K for a
tie cell and spare_gNNN_tie_K for its net. Spares, tie cells and tie nets carry
the dont_touch attribute in the database, so no later repair removes, resizes
or reconnects them.

Pattern and reach
~~~~~~~~~~~~~~~~~

No standard cell may stand more than 200 um (Manhattan) from a spare group. The
groups are laid on a diagonal lattice: the points of a square grid of 190 um
pitch whose row and column indices add up to an even number. Every point of
the plane lies within 190 um of such a point, and each group covers twice the
area that a plain square grid of the same pitch gives. Each lattice point is
moved to the nearest free run of at least 8 sites; a point that lands within
one pitch of a group already placed is dropped, which happens where points fall
on the SRAM rows. Where a cell is still farther than 195 um from every group, a
group is added at that cell. The lattice origin, 180 um right of and 30 um
above the core's lower left corner, was taken from counts of this kind over
origins on a 30 um grid; ``scripts/spare_lattice`` repeats the count on a
routed DEF.

Each group's cells take the free sites nearest its point, widest first. The
dense bands between the SRAM rows (85% to 87% utilization) seldom have a free
run of 29 sites beside the gates, so a group's flip-flop stands at the nearest
run that fits it. The reach is therefore measured to the nearest edge of the
box around a group's gates and tie cells, and the flip-flop's distance from
that box is given apart.

.. list-table:: spare groups of release 1.2 (``make eco2`` of 27 December 2026, reports/eco2_spares.txt)
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 72, of which 47 on the lattice and 25 added for reach
   * - spare and tie cells
     - 720 (576 spares, 144 tie cells), 9,275 um2
   * - utilization, core less SRAMs
     - 73.69% against 73.29% for release 1.1 (floorplan check: within 0.5
       points)
   * - farthest standard cell from a group
     - 175.4 um (limit 200 um)
   * - largest group, half perimeter of its gates' box
     - 98.3 um
   * - farthest flip-flop from its group's gates
     - 184.4 um

The spare-cell map, a hand-off view, lists every spare with its place and,
for each flip-flop, the nearest clock leaf of each functional clock and the
nearest reset net (integration notes, Spare cells).

Decoupling
~~~~~~~~~~

After the spares, the kit's decap cells take the free runs of sites that they
fit, sg13g2_decap_8 (7 sites) first and sg13g2_decap_4 (4 sites) in what is
left; fill cells take the rest. A decap cell is a pair of transistors whose
gates are tied across VDD and VSS, with its supply Metal1 over most of its
area. Routed Metal1 of release 1.1 crosses many free sites (pin access and
short jogs), and a decap cell there would force the wire off Metal1. The
stretches of each row within 0.4 um of a routed Metal1 shape or a Via1
enclosure (``scripts/metal1_blockage``, from the release 1.1 DEF) therefore
take no decap cell. The capacitance per cell is an estimate from the kit's
device models (``scripts/decap_capacitance``, an AC analysis of the cell's
netlist in ngspice); it leaves out the cell's wiring and well junctions.

.. list-table:: decoupling of release 1.2 (``make eco2`` of 27 December 2026, 05:00 UTC)
   :header-rows: 1

   * - figure
     - value
   * - sg13g2_decap_8
     - 6,401 cells, 35.5 fF each (typical; 33.8 fF slow, 36.9 fF fast)
   * - sg13g2_decap_4
     - 3,481 cells, 17.9 fF each (typical; 17.1 fF slow, 18.6 fF fast)
   * - decap area
     - 106,562 um2, 4.6% of the core less SRAMs
   * - capacitance, estimated
     - 0.289 nF at the typical corner (0.276 nF slow, 0.301 nF fast): 0.083
       nF per mm2 of core, 0.124 nF per mm2 of core less SRAMs
   * - free sites left to fill
     - 20,976 sites in 11,643 runs of 1 to 3 sites, too narrow for a decap
       cell; 60,037 sites under or beside routed Metal1; 12,021 sites at the
       ends of runs, fewer than a decap cell needs

The narrow runs are the one- to three-site gaps that the detailed placer
leaves between cells all over the bands. Placing decap cells under routed
Metal1 as well would double the capacitance (19,895 cells, 0.583 nF in the
first run of the stage), but the route then moved about 26 mm of wire from
Metal1 to the layers above, and the Via1 and Via2 landings that it added left
too little room for Metal2 fill: two 800 um windows over the SRAM columns fell
to 24.9% Metal2 against the 25% of M2Fil.h (runs/eco2.rst).

Routing after the new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare and decap cells stand where release 1.1 had only fill, whose Metal1
is the two rails. Routed Metal1 that still meets the new cells' Metal1 (M1.b
spacing and shorts, mostly at the spare groups) is mended after the tie nets
are routed: an incremental detailed route runs with the release's cells and
the new ones fixed, and must end with no marker. ECO 2 runs no timing repair:
it changes no logic, and the own checks and the sign-off hold its timing to
that of release 1.1.
