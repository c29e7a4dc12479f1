Integration notes
=================

Stanstead-HSB is delivered as one flat chip, ``hsb_chip``, with its pad ring, the
two PHY black boxes and the seal ring. This note lists what a chip integrator
receives and what the integrator's own views must match.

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

The netlist, layout databases, GDS and parasitics are build results and are not
kept in the repository. ``make`` rebuilds them from the committed files.

Hand-off views
--------------

``make handoff`` writes the views that chip integration receives into
build/hsb_chip/handoff and reads each one back. It works from the routed layout
(7_route) and the GDS of ``make gds`` and rebuilds neither, so a missing input
or a GDS older than the routed DEF stops it. On the routed layout that the last
sign-off run judged, it took about 90 s with four threads.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made from
   * - hsb_chip.gds
     - layout with seal ring, fill and pad ring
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
carry no logic: core fill (sg13g2_fill_*), pad-ring fillers and corners, and
the supply pads (sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd,
sg13g2_IOPadIOVss). The antenna diodes stay, because they sit on signal nets.

The parasitics are extracted once with the kit's rules (first model) and the
technology LEF's cut resistances, as the sign-off extracts them. The corners
differ only in the capacitance unit of the SPEF header (1.12 pF slow, 1 pF
typical, 0.88 pF fast), and the resistances are the same at every corner. The
25 port nets carry no parasitics, because each port pin lies on its pad's pin
with no wire between them.

Each timing model is written in a session of its own with only its corner's
Liberty loaded. It is built from the functional constraints without their
set_driving_cell lines, since the board's driver belongs to the user of the
model and would otherwise be counted into every input arc. The models therefore
describe the functional mode only (test_mode and scan_en low). Exceptions that
name points inside the chip (-through or -to) are left out of the models, which
can make them tighter than the chip.

The abstract's signal pins lie where the layout's ports lie: 70 by 3 um on
Metal5 at the outer edge of each signal pad, and 2 by 2 um on Metal3 at the
PHYs' outer pins for the HDMI and link pairs. The supply pins lie on TopMetal2
at the bond edge of each supply pad.

Note that the GDS has no bond pads yet. The 70 um band between the seal ring
and the pad cells is empty, and no passivation opening lies outside the seal
ring, so the read-back fails on this view.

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

.. list-table:: ``make handoff`` on the routed layout of the last sign-off run
   :header-rows: 1

   * - corner
     - spi_sclk to spi_miso in the model (ns)
     - wire capacitance (pF)
     - nets annotated
   * - slow_1p08V_125C
     - 5.877
     - 1,376.18
     - 90,250 of 90,275
   * - typ_1p20V_25C
     - 3.623
     - 1,228.74
     - 90,250 of 90,275
   * - fast_1p32V_m40C
     - 2.499
     - 1,081.29
     - 90,250 of 90,275

PHY views
---------

The RX PHY and the serializer PHY are black boxes with their own pads. Their LEF
gives the footprint (250 um deep, 1,400 um long), the signal pins on the
core-facing edge and the supply pins. Their Liberty gives the port budgets of
the interface specification: rx_char valid at most 3.313 ns after rx_clk, and
tx_data and tx_valid needing 2.604 ns of setup before tx_clk, with tx_ready valid
2.604 ns after it. The PHY vendor's views must meet these figures, and the LEF
must keep the pin positions, or the floorplan must be redone.

The simulation models (phy/hsb_rx_phy_model.sv, phy/hsb_ser_phy_model.sv) take
their stimulus from, and report to, the testbench package hsb_phy_feed_pkg.
They model the character pairing at a random phase, lane skew and the
serializer's ready behaviour, not the analog front ends.

Clocks and resets
-----------------

clk_core (153.6 MHz) comes from a pad and must be clean and continuous. The
character clock comes from the RX PHY and keeps running while the PHY is not
locked. spi_sclk runs only inside a frame. rst_n must be held low for at least
1 us, and no SPI frame may start within 1 us of its release. In test mode every
asynchronous reset follows rst_n alone.

Test
----

test_mode and scan_en are static within a mode. A load shifts a whole number of
shift cycles of four test_clk periods each, ending after group 3's pulse, then
scan_en falls for the capture pulse. The chains are listed in shift order in the
chain map. The scan shift must be run with rx_locked low and spi_cs_n high, as on
a tester. Memory BIST is started and read over SPI (registers BIST_CONTROL,
BIST_RESULT and BIST_MACRO0 to 16). The expected fault-free signatures are 0x51DF
for each 256x48 macro and 0x492B for each 256x32 macro, from the reference model.

Power
-----

The core supply is fed by five VDD and five VSS pads, two of each on the north
side and one on each other side. The IO supply has one IOVDD and one IOVSS pad on
the north and south sides.
