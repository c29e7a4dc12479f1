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
     - build/hsb_chip/chains.txt
     - the scan stitching step

The netlist, layout databases, GDS and parasitics are build results and are not
kept in the repository. ``make`` rebuilds them from the committed files.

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
