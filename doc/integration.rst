Integration notes
=================

Stanstead-HSB is delivered as one flat chip, ``hsb_chip``, with its pad ring,
a bond pad on every pad cell, the two PHY black boxes and the seal ring. These
notes list what a chip integrator receives, what the PHY layouts must meet, and
how the chip is clocked, reset and tested.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - source
     - made by
   * - RTL
     - rtl/ (file order in design.json)
     - hand-written
   * - synthesized netlist
     - build/hsb_chip/1_synth.v
     - ``make synth``
   * - placed and routed layout
     - build/hsb_chip/ (DEF and database of each stage)
     - ``make place`` and the later stages
   * - constraints
     - constraints/func.sdc, mbist.sdc, capture.sdc, shift.sdc
     - hand-written, one file a mode
   * - PHY views
     - phy/hsb_rx_phy.lef, phy/hsb_ser_phy.lef, Liberty at the slow, typical
       and fast corners, simulation models
     - phy/make_views.py (LEF and Liberty), hand-written models
   * - register map
     - the interface specification, section Registers
     - hand-written
   * - chain map
     - build/hsb_chip/chain_map.csv (columns in Stanstead-HSB verification,
       section Chain map)
     - ``make chain-map``, traced in the final routed database
   * - pad table
     - the table under Pads and bond pads below
     - scripts/pad_table, from the routed DEF

The netlist, layout databases, GDS and parasitics are build results and are not
kept in the repository. ``make`` rebuilds them from the committed files.

Hand-off views
--------------

``make handoff`` writes the views of release 1.3 (ECO 3) that chip
integration receives into build/eco3/hsb_chip/handoff and reads each one back.
It works from the ECO stage's routed layout (7_route) and GDS (``make eco3``)
and rebuilds neither, so a missing input or a GDS older than the routed DEF
stops it.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made from
   * - hsb_chip.gds
     - layout with seal ring, fill, pad ring and bond pads
     - copy of the GDS of ``make gds``
   * - hsb_chip.lef
     - abstract (outline, pins, obstructions)
     - routed database
   * - hsb_chip.v
     - netlist for simulation, without supply-only cells
     - routed database
   * - hsb_chip_pg.v
     - netlist with supply connections, every cell
     - routed database
   * - hsb_chip_slow_1p08V_125C.lib, hsb_chip_typ_1p20V_25C.lib,
       hsb_chip_fast_1p32V_m40C.lib
     - timing model at each corner
     - routed database, the corner's Liberty and SPEF, functional constraints
   * - hsb_chip_slow_1p08V_125C.spef, hsb_chip_typ_1p20V_25C.spef,
       hsb_chip_fast_1p32V_m40C.spef
     - parasitics at each corner
     - extraction of the routed DEF
   * - func.sdc, mbist.sdc, capture.sdc, shift.sdc
     - constraints of each mode as signed off, with the files they source
       written in
     - constraints/
   * - chain_map.csv
     - scan chains in shift order
     - ``make chain-map``
   * - registers.csv
     - register map
     - doc/registers.csv
   * - manifest.txt
     - name, size and sha256 of every other file
     -

The simulation netlist leaves out the cells that have only supply pins and
carry no logic: core fill (sg13g2_fill_*), pad-ring fillers and corners, the
supply pads (sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd,
sg13g2_IOPadIOVss), and the bond pads, which are metal alone on the port
nets. The antenna diodes stay, because they sit on signal nets.

The parasitics are extracted once with the kit's rules (first model) and the
technology LEF's cut resistances, as the sign-off extracts them. The corners
differ only in the capacitance unit of the SPEF header (1.12 pF slow, 1 pF
typical, 0.88 pF fast), and the resistances are the same at every corner. The
25 port nets of the signal pads have no wire, because each port lies on its
bond pad, which abuts the pad's pad pin.

Each timing model is written in a session of its own with only its corner's
Liberty loaded. It is built from the functional constraints without their
set_driving_cell lines, since the board's driver belongs to the user of the
model and would otherwise be counted into every input arc. The models therefore
describe the functional mode only (test_mode and scan_en low). Exceptions that
name points inside the chip (-through or -to) are left out of the models, which
can make them tighter than the chip.

The abstract's signal pins lie where the layout's ports lie: 70 by 70 um on
Metal5 on the bond pad of each signal pad (the bond pad carries every metal up
to TopMetal2 and its opening), and 2 by 2 um on Metal3 beside
the PHYs' analog pins for the HDMI and link pairs. The supply pins lie on
TopMetal2, 70 by 3 um at the outer edge of each supply pad cell.

.. list-table::
   :header-rows: 1

   * - view
     - read back by
     - checked
   * - manifest
     - Python
     - size and sha256 of every file
   * - abstract
     - OpenROAD, with the technology LEF
     - one BLOCK macro hsb_chip whose signal pins equal the netlist's ports
   * - timing models
     - OpenROAD, each linked with the abstract as a black box under a wrapper
     - pins equal the ports, the spi_sclk to spi_miso arc exists, and its delay
       falls from slow to typical to fast
   * - netlist and SPEF
     - OpenSTA, linked against the corner's cell, pad, SRAM and PHY Liberty
     - at least 99% of the nets annotated, total wire capacitance falling from
       slow to typical to fast, cell count equal to the layout's less the
       supply-only cells
   * - netlist with supplies
     - OpenROAD, with every LEF
     - cell count equal to the routed DEF's, no supply pin open
   * - constraints
     - OpenSTA, with the slow Liberty and the netlist
     - read without an error or a warning
   * - GDS
     - KLayout
     - one top cell hsb_chip as large as the abstract, seal ring with
       passivation, Metal1 fill, pad cells with TopMetal2, passivation openings
       outside the seal ring
   * - chain map, register map
     - Python
     - present and longer than one line

The read-back writes a line a view to build/hsb_chip/reports/handoff_check.txt,
and the target fails if any line reads FAIL. The contents of the chain and
register maps, the abstract's obstructions and the model arcs other than
spi_sclk to spi_miso are not checked here. ``make handoff-cases`` runs the
read-back on eight damaged copies of the views (no chain map, a fast model with
the slow delays, a fast SPEF with half of the nets, an SDC that names a missing
pin, a GDS of another top cell, a stale manifest, an abstract without spi_miso,
a netlist with supplies short of one cell) and fails if any of them passes.
The hand-off views of the final outline's layout and their read-back are not
reported in these notes.

Pads and bond pads
------------------

Every I/O and supply pad cell carries the kit's bondpad_70x70 (70 by 70 um) in
the band between the seal ring and the pad cells, abutting the pad cell's pad
pin. A signal pad's bond pad carries its port, and a supply pad's bond pad is
joined to its supply net. The seal ring is drawn with an edge box of 15 um
(the kit's default is 25 um), so that every bond pad's opening keeps the 25 um
from the seal ring that the kit recommends for wedge bonding (Pad.dR); the
dicing lane that this leaves outside the seal ring is for the assembly house
to confirm. The table below is written by scripts/pad_table from
the routed DEF of the flow run of 25 December 2026 at the final outline and
gives the centre of each bond pad in die coordinates, with the die's lower-left
corner at (0, 0) and the die 2,513 um square.

The core supply has five VDD and five VSS pads: two of each on the north side
and one of each on the south, west and east sides. The IO supply has one IOVDD
and one IOVSS pad on each of the north and south sides, and the IO supply ring
runs through the PHYs, so it is closed on all four sides. The HDMI and link
pairs have no pad of this table, because they end on the PHYs' own pads.

.. include:: pad_table.rst

PHY requirements
----------------

The RX PHY and the serializer PHY are black boxes with their own pads. The
project's views of them (phy/make_views.py) fix what their layouts and timing
views must meet. A PHY view that differs from the figures below needs the chip
to be timed, routed or filled again.

The footprint is 250 um deep and 1,400 um long, with the signal pins on Metal3
on the core-facing edge at the positions of the LEF. The PHYs stand on the west
and east edges with their lower edge at y = 567 um. Each PHY must carry the pad
ring's IOVDD and IOVSS rails from one end to the other on Metal3 to TopMetal2,
at the depths that the pad cells have them, and take core supply from the chip's
TopMetal2 straps on its TopMetal1 stripes along the cell side, which end 5 um
short of the PHY's ends.

The port budgets come from the functional constraints and the PHY Liberty. The
constraints time rx_char against clk_char, which they define at the RX PHY's
char_clk pin (8.2816 ns), and the serializer port against clk_core at tx_clk
(6.5104 ns). rx_locked and link_up are treated as asynchronous, bounded to one
period of the clock that samples them and not checked for hold.

.. list-table::
   :header-rows: 1

   * - pin
     - requirement of the PHY (slow, typical, fast corner)
     - capacitance
   * - rx_char[59:0]
     - valid at most 3.313, 2.187, 1.491 ns after the rising rx_clk edge;
       changes no earlier than 3.196, 2.109, 1.438 ns after the rising rx_clk
       edge
     - drives up to 0.2 pF
   * - rx_locked
     - changes at most 3.313, 2.187, 1.491 ns after the rising rx_clk edge;
       changes no earlier than 3.196, 2.109, 1.438 ns after the rising rx_clk
       edge
     - drives up to 0.2 pF
   * - tx_data[63:0], tx_valid
     - needs at most 2.604, 1.719, 1.172 ns of setup before the rising tx_clk
       edge and at most 0.05 ns of hold
     - input, 0.005 pF
   * - tx_ready, link_up
     - valid at most 2.604, 1.719, 1.172 ns after the rising tx_clk edge;
       changes no earlier than 2.487, 1.641, 1.119 ns after the rising tx_clk
       edge
     - drives up to 0.2 pF
   * - rx_clk, tx_clk
     - clock inputs, returned from the ends of their trees
     - input, 0.010 pF
   * - rx_enable, tx_enable
     - static
     - input, 0.005 pF

Every core-side input pin of the views carries an antenna gate area of
0.2132 um2 on Metal3, the gate of an sg13g2_buf_2, and every core-side output
a diffusion area of 0.7068 um2, the diffusion of one. The chip's antenna check
counts on these figures, so each input of a PHY layout must present at least
that gate area and each output at least that diffusion area.

The stand-in cells of the PHYs in the GDS carry fill of their own, 3 um inside
their edge: Metal1 and Metal2 squares at 48% density (45.4% of the footprint),
with Activ and GatPoly squares of the core's pattern. This fill belongs to the
stand-in and goes with it when the PHY's own layout replaces the cell by name.
The chip places no fill in the PHYs or within 2 um of them, and none in the pad
cells or bond pads.

The die's global Metal2 density (M2.j, at least 35%) counts on some Metal2 in
the PHYs: each PHY layout must carry Metal2 over at least 20% of its area
(70,000 um2). Measured on the GDS of the flow run of 25 December 2026 at the
final outline, the die holds 2,397,240 um2 of Metal2 (37.96%), of which each
stand-in carries 159,028 um2; without the stand-ins' Metal2 the die reads
32.92%, and it reaches 35% when each PHY carries 18.7% of its area. A change
of the layout around the PHYs needs the figure to be measured again.

The simulation models (phy/hsb_rx_phy_model.sv, phy/hsb_ser_phy_model.sv) take
their stimulus from, and report to, the testbench package hsb_phy_feed_pkg.
They model the character pairing at a random phase, lane skew and the
serializer's ready behaviour, not the analog front ends.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - condition
   * - clk_core
     - pad clk_core
     - 153.6 MHz (6.5104 ns)
     - clean and continuous
   * - clk_char
     - RX PHY pin char_clk
     - 120.75 MHz at most
     - keeps running while the PHY is not locked
   * - spi_sclk
     - pad spi_sclk
     - 25 MHz at most (40 ns)
     - runs only while spi_cs_n is low
   * - test_clk
     - pad test_clk
     - 50 MHz (20 ns)
     - test modes only, held low outside test

clk_core, clk_char and spi_sclk are asynchronous to each other. Outside test
the board must hold test_mode, scan_en, test_clk and scan_in[7:0] low, as the
functional constraints assume.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - minimum length
   * - chip
     - rst_n low
     - 1 us, and no SPI frame within 1 us after rst_n rises
   * - receive path
     - rx_locked low, CONTROL.rx_reset, a BIST run, or rst_n
     - until STATUS.rx_in_reset reads 1, at most 1 us
   * - SPI frame
     - spi_cs_n high, or rst_n
     - one SCLK period (40 ns)

rst_n is asserted asynchronously and released through a synchronizer in each
clock domain, and the core units leave reset together three core cycles after
rst_n rises. In test mode every asynchronous reset follows rst_n alone. The
interface specification (section Resets) gives what each reset clears.

Scan test
---------

The chip has eight scan chains from scan_in[i] to scan_out[i]. As stitched in
the flow run of 25 December 2026 at the final outline, they hold 1,734 to 1,735
flip-flops each (13,875 in all) and 89 lockup latches. The chain map of the
routed layout (build/hsb_chip/chain_map.csv, written by ``make chain-map`` from
the final routed database) lists every chain's flip-flops and latches in shift
order, with each element's shift group, clock subtree and clocking edge.

.. list-table::
   :header-rows: 1

   * - step
     - test_mode
     - scan_en
     - test_clk
   * - shift
     - 1
     - 1
     - group g pulses on test_clk cycle 4n + g, g = 0, 1, 2, 3
   * - capture
     - 1
     - 0
     - one pulse, in which all four groups capture

test_mode and scan_en are static within a mode. The flip-flops are split into
four shift groups, and a shift cycle is four test_clk periods in which groups
0, 1, 2 and 3 pulse in turn. A chain runs from scan_in through group 3, then 2,
1 and 0 to scan_out. The stagger counter holds at group 0 while scan_en is low,
so every shift sequence starts with group 0. A load is a whole number of shift
cycles and ends after group 3's pulse, then scan_en falls for the capture
pulse and rises again for the unload. A full load of the longest chain takes
1,735 shift cycles, 6,940 test_clk periods or 138.8 us at 50 MHz. scan_out is
low while test_mode is low.

The tester runs test_clk at 50 MHz. The test constraints give it 8 ns of input
and output delay on scan_in and scan_out against the rising edge at the
test_clk pad, with 10 pF on each output, and the interface specification
(section Ports) gives the same budgets. The scan must be run as on a tester,
with rx_locked low (the RX PHY not locked), spi_cs_n high, and clk_core and
spi_sclk held low. The scan simulations of the project use this protocol
(Stanstead-HSB verification, section Scan and reset simulations).

Memory BIST
-----------

Memory BIST is started and read over SPI, and the interface specification
(section Memory BIST) gives the March C- sequence and the signature analyser.

1. Write 1 to BIST_CONTROL.start (address 0x20, bit 0). The receive path is held
   in reset, the line in progress is dropped and the packet on the link is
   finished. All 17 macros are then tested in parallel. A run takes about
   7,700 core cycles (about 50 us).
2. Read STATUS (0x02) until bist_done (bit 6) is set. bist_busy (bit 5) is set
   while the run lasts, and a start while a run is busy is ignored.
3. Read STATUS.bist_pass (bit 7), BIST_RESULT (0x21), whose bits 0 to 16 are the
   fail flags of macros 0 to 16, and BIST_MACRO0 to BIST_MACRO16 (0x30 to
   0x40), each with the macro's signature in bits 15 to 0, its first failing
   address in bits 23 to 16 and its fail flag in bit 24.

Macros 0 to 14 are the 256x48 line-buffer macros and macros 15 and 16 the 256x32
audio macros. A fault-free chip reads bist_pass 1, BIST_RESULT 0 and the
signature 0x51DF for each 256x48 macro and 0x492B for each 256x32 macro. These
signatures were computed from the interface specification's sequence and
analyser, and the BIST unit testbench reads the same values from all 17 macros
of the RTL. After the run every line slot is empty, the audio stays muted until
its buffer has refilled to half, and traffic resumes with the first line of the
next frame.

Spare cells
-----------

From ECO 2 on, the layout holds groups of spare cells for later metal-only
changes, and decap cells in the free sites that the groups leave. The groups
are spread over the core so that every standard cell has one within reach. The
mix of cells in a group and the pattern of the groups are given in
Stanstead-HSB floorplan, section Spare cells and decoupling.

Every input of a spare cell is tied to the output of a tie cell (sg13g2_tielo)
of its group, and every output is left open. The spare flip-flops are
sg13g2_dfrbp_1 without scan, with D, CLK and RESET_B tied low, so they are
held in reset and belong to no scan chain. The spare and tie cells are
dont_touch, so that the repair and legalization steps leave them alone. The
decap cells have supply pins only.

.. list-table::
   :header-rows: 1

   * - object
     - name
     - example
   * - spare cell (KIND is the cell name without sg13g2\_ and the drive)
     - spare_gNNN_KIND_K
     - spare_g012_nand2_0, spare_g012_dfrbp_0
   * - tie cell
     - spare_gNNN_tielo_K
     - spare_g012_tielo_0
   * - tie net
     - spare_gNNN_tie_K
     - spare_g012_tie_0
   * - decap cell
     - DECAP_N
     - DECAP_17

Spare-cell map
~~~~~~~~~~~~~~

``make spare-map`` writes the spare-cell map of a routed layout into its
handoff folder (build/eco3/hsb_chip/handoff for ECO 3), as spare_map.csv with
a summary in spare_map.rst. scripts/spare_map reads the routed DEF, the LEF
and the standard-cell Liberty, and both files name it and the DEF on their
first line. The map has one row for every spare and tie cell.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - instance, cell, group
     - name, kit cell and group (g000, g001, ...)
   * - x_um, y_um, orientation
     - lower-left corner of the placed cell and its DEF orientation
   * - tie_nets
     - the tie nets on the inputs of a spare, or the output net of a tie cell
   * - CLOCK_leaf, CLOCK_leaf_driver, CLOCK_leaf_distance_um, CLOCK_leaf_loads
     - for a spare flip-flop and each of clk_core, clk_char and clk_spi: the
       clock leaf offered, its driver, the Manhattan distance from the
       flip-flop's centre to the driver's centre, and the leaf's present loads
   * - CLOCK_reset, CLOCK_reset_driver, CLOCK_reset_distance_um
     - the reset net offered in the same clock domain, its driver and the
       distance measured in the same way

A clock leaf is a net that drives flip-flop clock pins. Its clock is found by
tracing the net back through buffers, inverters, clock gates and the subtree
muxes to a root: the clk_core pad, the RX PHY's char_clk pin or the spi_sclk
pad. A leaf reached through an odd number of inverters (the falling-edge
registers at the pins of the line and audio SRAMs) or through a clock gate is
not offered, because a spare on it would clock on the falling edge or only
while the gate is open. A reset net of a clock drives RESET_B of flip-flops of
that clock alone and is not driven by a tie cell. Of the leaves and reset nets
with fewer than 8 loads, the Liberty's fanout limit, the map offers the one
whose driver lies nearest. The clk_char and clk_spi trees reach only their own
units, so their nearest leaf can lie more than a millimetre from a spare
flip-flop. Such a connection must be timed before it is taken.

The map is refused (exit code 1, no files written) for a layout without spare
cells, and for a spare input that no tie cell of its group drives, a connected
spare output, a spare flip-flop input tied other than low, a tie net that
reaches a design pin, or a spare flip-flop without a leaf or reset net of each
clock. ``make spare-map-cases`` runs it on a copy of the routed DEF with one
spare input taken off its tie net and passes only if the map refuses it. The
map describes unused spares, so it refuses a layout in which a change has put
spares to use, since their outputs are then connected.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change on the ECO 3 layout may change only the metal and via
layers, Metal1 to Metal5, TopMetal1 and TopMetal2 with Via1 to Via4, TopVia1 and
TopVia2. The base layers of the kit (Activ, GatPoly, nSD, pSD, Cont and the
wells) stay as they are, so only the metal and via masks are made again. The
change uses the spares as follows:

1. It takes spare cells from the map near the logic to be changed. It must
   clear dont_touch on each cell and tie net that it uses, because the database
   refuses to connect the pins of a dont_touch cell.
2. It cuts each used input from its tie net and joins the spare's pins to the
   design's nets. Inputs that are not used stay tied, and a tie net keeps its
   tie cell.
3. A spare flip-flop that becomes a register is joined to the clock leaf and
   the reset net that its row of the map offers for the register's clock
   domain. Its D input then takes the new logic.

The sign-off configuration of such a change holds the base layers with its
[frozen] table. The start is the ECO 3 routed DEF, and the table keeps its
ports, pin shapes, pin order and outline, keeps every cell of it in place
(placement), and keeps the base layers, for which every cell of the start, fill
cells too, must stand with the same master at the same place. The layers entry
lists the layers on which wires, vias and fill may differ from the start, and
no other layer may. The netlist, logic and clock tree are not kept, since the
change rewires nets and can add a sink to a clock leaf. For example::

   [frozen]
   start = "build/eco3/hsb_chip/7_route.def"
   keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement"]
   layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4",
       "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

Known limitations
-----------------

* The PHYs are black boxes. Their insides are not checked by the DRC or the
  LVS, and the chip's density, antenna and timing results hold only while the
  PHY layouts meet the requirements above.
* A_BIST_EN has no timing arc in the kit's Liberty of the SRAMs, so static
  timing does not check its path. It is safe only because no access is made in
  the cycle before or after it changes, which the wrapper assertion
  bist_enable_quiet and the SRAM model's pin checks check in simulation
  (Design review, R-13). After a chip reset A_BIST_EN falls on clk_core edges,
  so clk_core must run while rst_n is low.
* The hold false paths through rx_locked and link_up in the capture and shift
  modes rest on the test conditions above. No proof or assertion covers a pin
  that changes during a test.
* CONTROL.audio_enable is to stay static while traffic runs. A change of
  test_mode or scan_en in traffic was not analysed.
* Not covered by the chip testbench: 4:2:2 lines of odd length, layout 1
  audio before the first audio InfoFrame, and a write and a hardware update of
  one register in the same cycle. LAST_LINE's line count after a receive-path reset is checked against
  a range of two values, not an exact count.
* Some mutants of the RTL survive the chip testbench. Stanstead-HSB
  verification lists them with the reason why each stays.
