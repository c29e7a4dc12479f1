Detailed routing
================

These runs on 25 December 2026 took the revised floorplan (Floorplan revision 2)
through the clock tree (Clock tree at full size) to a detailed route with
``make route``: global route on Metal1 to Metal5, repair on its parasitics,
diodes, fill cells, detailed route, and timing on parasitics extracted with the
platform's rules. The picture ``route.png`` beside this file was drawn from the
routed DEF of the last run.

Faults of the first routes
--------------------------

The first detailed route stopped at once: the router found no access to 25
port pins (DRT-0073). The floorplan drew each port's pin on the outer pin of
its pad, on TopMetal2, above the routing layers, and the pad's pin already
joins it. The port nets are now left out of routing and put back as plain nets
before the database is written.

The next route closed with 8 markers, all shorts between VDD and VSS on
TopMetal1 at the ends of the two PHYs (y = 525 and 1,925 um). The PHYs' core
supply stripes, along their cell side, ran to the PHYs' ends, where the pad
fillers' own VDD and VSS rails abut them at other depths::

   violation type: Short
       srcs: net:VDD net:VSS
       bbox = (289.0000, 525.0000) - (297.0000, 525.0000) on Layer TopMetal1

The PHY views' generator now stops those stripes 5 um short of the ends. The
route after that left 4 markers that the router did not count, between the
corners of the PHYs' TopMetal2 obstruction and the 1 um fillers beside them; the
PHYs now carry no TopMetal2 obstruction, since they have only the IO rails on
that layer, and drt::check_drc finds nothing on the last run.

The sign-off crossing check could not read the placed netlist: the tie that had
held SCD low before stitching still drove a tree of 351 buffer nets that timing-
driven placement had built, and its instance and net shared a name. Stitching
now removes the tie with that tree.

Routed timing
-------------

The flow's repairs run on parasitics estimated from the cells' places, and the
wires that must go round the SRAM rows come out far longer. On the run with
the balanced tree (Runs), clk_core read +0.300 ns behind the tree, -1.790 ns on
the global route before its repair and +0.080 ns after it, and -1.570 ns once
extracted after the detailed route. Sign-off's slack check on that layout::

   fail setup/func/slow_1p08V_125C: -2.1506 ns (at least 0),
        u_core.u_line_buffer.u_reader.tag[3][4]$_DFF_PN0_/Q to
        u_core.u_line_buffer.u_reader.bank_data[4]$_DFF_P_/D;
        1292 of 24758 endpoints miss, by 588.2 ns in all
   fail recovery/func/slow_1p08V_125C: -0.38982 ns (at least 0)
   fail hold/capture/fast_1p32V_m40C: -0.37564 ns (at least 0),
        u_core.u_spi_slave.u_write_request.request$_DFFE_PN0P_/Q to
        u_core.u_spi_slave.u_write_request.u_request_sync.stage[0]$_DFF_PN0_/D

The worst path ran through an a22oi_1 driving 0.199 pF at a slew of 2.56 ns, on
a wire from band 2 across pair 2 to band 3; the kit's Liberty allows 2.5 ns, so
no repair had touched it. The recovery misses lay on the core reset's tree from
the clock roots, which in a trial placement had shown single-strength buffers
driving 0.15 pF at slews near 1 ns. The hold misses were crossings that
the functional constraints cut and the test modes time on the test clock.

Fixes, in the next runs: every repair works to a slew of 0.75 ns of the flow's
own, and hold is repaired behind the tree in the shift and capture modes too.
One round of setup and hold repair on the extracted parasitics, with the fill
taken out, the changed nets routed again and the fill put back, made it worse
(from -0.830 ns and -73.9 ns of TNS to -3.230 ns and -571.4 ns) and was left out.
The place-and-route tool's own repair on extracted parasitics stopped with an
internal error (Tools, Known faults).

.. list-table:: routed clk_core, slow corner, functional constraints
   :header-rows: 1

   * - run
     - WNS / TNS (ns), extracted
     - hold (ns)
     - router markers
     - utilization
   * - balanced tree, 300 um wire limit at placement
     - -1.570 / -232.01
     - +0.110
     - 0
     - 68.1%
   * - slew 0.75 ns, test-mode hold, comparator fences
     - -0.830 / -73.92
     - +0.130
     - 0
     - not kept
   * - the same, one repair round on extracted parasitics
     - -3.230 / -571.36
     - +0.100
     - 0
     - not kept
   * - the same without the comparator fences (last run)
     - -1.090 / -116.96
     - +0.150
     - 0
     - 68.3%

Last run
--------

The global route after the tree overflowed by 1 track (4 after the incremental
routes of repair, diodes and fill), the detailed route by the router's count
closed with no violation in 62 s, and check_antennas found none (12 diodes).
The port pins now lie on Metal5, on the pads' own Metal5 shapes: on TopMetal2,
as the floorplan first drew them, sign-off's routing check counted 25 signal
nets above the top routing layer. 6,241,872 um of wire and 651,092 vias.
Sign-off's slack check on it (``signoff run --only slack``), against the
balanced-tree run before it:

.. list-table::
   :header-rows: 1

   * - check
     - balanced tree
     - last run
   * - setup, func and mbist, slow corner
     - -2.151 ns, 1,292 endpoints, -588.2 ns
     - -1.585 ns, 916 endpoints, -346.9 ns
   * - recovery, func and mbist, slow corner
     - -0.390 ns, 6 endpoints
     - met
   * - hold, capture and shift, worst corner
     - -0.397 ns, up to 57 endpoints
     - -0.273 ns, up to 33 endpoints
   * - every other item (setup in the test modes, hold in func and mbist)
     - met
     - met

The worst setup path is again in the line-buffer reader::

   fail setup/func/slow_1p08V_125C: -1.5851 ns (at least 0),
        u_core.u_line_buffer.u_reader.tag[3][3]$_DFF_PN0_/Q to
        u_core.u_line_buffer.u_reader.bank_data[0]$_DFF_P_/D;
        916 of 24756 endpoints miss, by 346.9 ns in all
   fail hold/capture/typ_1p20V_25C: -0.27275 ns (at least 0),
        u_core.u_spi_slave.u_write_request.held[25]$_DFFE_PN0P_/Q to
        u_core.u_spi_slave.u_write_request.dst_data[25]$_DFFE_PN0P_/D;
        29 of 24704 endpoints miss, by 4.484 ns in all

The hold misses in the test modes are on the SPI write request's held word into
the core side, which the test clock clocks at both ends; the flow's hold repair
in those modes runs before routing and at the slow and fast corners only, and
sign-off also checks the typical one.

Sign-off's grid, routing and antenna checks (``signoff run --only
grid,routing,antenna``) passed every item on the last run: the IOVDD and IOVSS
rails are joined all round the pad ring, the router's checker finds no marker,
no net is open or shorted and none lies above Metal5. Antennas at the inputs of
the output pads and of the PHYs are not checked, since their LEFs give no
ANTENNAGATEAREA.

Not checked: DRC and LVS with the kit's decks, the power grid's drop, and the
routed clock skew; the flow reads its own timing on one extraction corner.
