Runs
====

Every run below is of the whole chip at full size, from the build of the day
(build/hsb_chip, reports under build/hsb_chip/reports). WNS and TNS are the
clk_core figures at the slow corner in the functional mode; clk_char and
clk_spi met setup in every run listed. Hold is the worst hold slack of the
stage's own repair corners. Overflow is that of the stage's global route,
against the adjusted capacity of each layer. Area is the standard-cell area
(fill excluded) over the core less the SRAMs, as ``scripts/check_floorplan``
counts it.

.. list-table::
   :header-rows: 1

   * - run (record)
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - DRC
     - area
   * - strips of three (Placement at full size)
     - placement
     - -0.674
     - -0.75
     - not repaired
     - 59,915
     - not routed
     - 61.7%
   * - rows of two, no regions (Floorplan revision 2)
     - placement
     - +0.190
     - 0
     - not repaired
     - 13,541 (806 at the later settings)
     - not routed
     - not measured
   * - BIST fences, first tree and route (Detailed routing)
     - detailed route
     - -0.330 routed, global-route parasitics
     - -1.92
     - +0.150
     - 806 placed, 868 routed
     - 8 supply shorts at the PHYs' ends
     - not measured
   * - March box (Floorplan revision 2; Detailed routing)
     - detailed route
     - -0.140 routed, global-route parasitics
     - -0.68
     - +0.170
     - 69 placed, 822 routed
     - 0, and 4 markers between the PHYs' and fillers' obstructions
     - not measured
   * - 40 um row gaps, tree balanced (Clock tree at full size; Detailed routing)
     - detailed route
     - -1.570 routed, extracted; sign-off -2.151
     - -232.01; sign-off -588.2
     - +0.110; sign-off -0.380 in the test modes
     - 8 placed, 11 routed
     - 0
     - 68.1%
   * - repair slew 0.75 ns, test-mode hold (Detailed routing)
     - detailed route
     - -0.830 routed, extracted
     - -73.92
     - +0.130
     - 2 placed
     - 0
     - not measured
   * - the same, one repair round on extracted parasitics (Detailed routing)
     - detailed route
     - -3.230 routed, extracted
     - -571.36
     - +0.100
     - 2 placed
     - 0
     - not measured
   * - the same without the comparator fences, last run (all records)
     - detailed route
     - -1.090 routed, extracted; sign-off -1.585
     - -116.96; sign-off -346.9
     - +0.150; sign-off -0.273 in the test modes
     - 1 placed, 1 routed
     - 0
     - 68.3% (61.6% placed)

   * - register stages across the SRAM rows, PHY status arcs, TopMetal1 at
       37.8 um (Sign-off)
     - detailed route, GDS
     - -0.430 routed, extracted; sign-off -0.870
     - -11.94; sign-off -46.0
     - +0.090; sign-off -0.079 in the test modes
     - not recorded
     - 0
     - not measured
   * - shift groups balanced again, final layout (Sign-off)
     - detailed route, GDS
     - -1.260 routed, extracted
     - -96.23
     - +0.120
     - not recorded
     - 0
     - 62.9% placed

   * - fitted wire values, RTL of the first sign-off (Timing closure)
     - detailed route
     - -0.420 routed, extracted; sign-off -0.849
     - -1.61 routed
     - +0.150; sign-off -0.073 (functional hold on a scan link)
     - 0 routed
     - 0
     - not measured
   * - register and reset stages (Timing closure)
     - detailed route
     - +0.250 routed, extracted; sign-off +0.169
     - 0
     - +0.140; sign-off +0.083
     - 0 routed
     - 0
     - not measured
   * - pad joints and centred straps (Timing closure)
     - detailed route
     - -0.010 routed, extracted; sign-off -0.095
     - -0.01; sign-off -0.34
     - +0.150; sign-off +0.034
     - 0 routed
     - 1 TopMetal1 notch at a VSS joint
     - not measured
   * - a tie cell per load (Timing closure)
     - detailed route
     - -0.090 routed, extracted; sign-off -0.285
     - -0.27; sign-off -2.05
     - +0.150; sign-off +0.111
     - 0 routed
     - 0
     - not measured
   * - CRC share stage, ECO round (Timing closure)
     - detailed route, ECO
     - -0.010 after the ECO; sign-off -0.142
     - -0.01
     - +0.150; sign-off -0.196 in capture
     - 0 routed
     - 0
     - not measured
   * - SRAM output registers at their pins (Timing closure)
     - detailed route, ECO
     - +0.200 after the ECO; sign-off +0.129
     - 0
     - +0.150; sign-off -0.051 in capture and shift
     - 0 routed
     - 0
     - not measured
   * - shift hold round, final layout (Timing closure, Sign-off)
     - detailed route, ECO, GDS
     - +0.200 after the ECOs; sign-off +0.129
     - 0
     - +0.150; sign-off +0.009
     - 0 routed
     - 0
     - not measured
   * - 66% outline, bond pads, capture round (Closure at the 66% outline)
     - detailed route, ECO
     - -0.830 after the ECOs; sign-off not run
     - -90.90
     - +0.160
     - 0 routed
     - 84 shorts at the supply bond pads
     - 66.2%
   * - SRAM input registers at their pins, reset nets held (Closure at the 66% outline)
     - detailed route, ECO
     - -0.480 after the ECOs
     - -14.88
     - +0.150
     - 0 routed
     - 0
     - 65.9%
   * - frame copy, 5 um core ring (Closure at the 66% outline)
     - detailed route, ECO
     - -0.150 after the ECOs
     - -1.81
     - +0.160
     - 0 routed
     - 156 (supply bond pads, ring via landings)
     - 66.1%
   * - bond pads joined, ECO on the sign-off's extraction (Closure at the 66% outline)
     - detailed route, ECO, GDS
     - +0.200 after the ECOs; sign-off setup met, 9 reset pins over the slew limit
     - 0
     - +0.150
     - 0 routed
     - 0; drc of its GDS: M2Fil.a1, Pad.dR
     - 66.1%
   * - constant ties, design-rule round, final layout (Closure at the 66% outline, Sign-off)
     - detailed route, ECO, GDS
     - +0.170 after the ECOs
     - 0
     - +0.160
     - 0 routed
     - 0
     - 66.3%
   * - Gray-pointer bound, fixed outline: release 1.0 (Sign-off, Release 1.0)
     - detailed route, ECO, GDS
     - +0.210 after the ECOs; sign-off +0.210
     - 0
     - +0.150
     - 0 routed
     - 0
     - 66.2%
   * - ECO 1 on the release 1.0 database: release 1.1 (ECO 1)
     - patch, incremental route, ECO, GDS
     - +0.200 after the ECOs; sign-off +0.203
     - 0
     - +0.150
     - not reported by the incremental route
     - 0
     - 73.29% routed (release 1.0 73.20%)
   * - ECO 2 on the release 1.1 database: spares and decap cells (ECO 2)
     - spare and decap placement, incremental route, GDS
     - +0.200 (flow's report); sign-off +0.203
     - 0
     - +0.150
     - not reported by the incremental route
     - 0
     - 73.69% routed (release 1.1 73.29%)

Records
-------

* Placement at full size: the first placement, with strips of three.
* Floorplan revision 2: rows of two line macros, regions and row gaps, judged
  by the trial global route.
* Clock tree at full size: the tree, the test clock's trunk and the balancing
  of the subtrees.
* Detailed routing: the supply shorts at the PHYs, the routed timing and its
  repair.
* Sign-off: the first whole sign-off of the routed chip and the restricted run
  after the RTL, constraint and grid fixes; then the whole sign-off of the
  final layout.
* Timing closure: wire parasitics, register and reset stages, the power grid
  and the ECO rounds that took the routed chip to met timing.
* Closure at the 66% outline: the outline sized from the placed cell area,
  bond pads, register names for the rtl check, reset nets held in the routed
  repair, constant ties, fill without the pad ring, the seal ring's edge box.
* Sign-off, Release 1.0: the Gray-pointer bound, the fixed outline, the record
  of the new placement and the release run.
* ECO 1 (eco1.rst): the functional patch for CONTROL.single_lane, the
  approaches that failed and the one that served, its whole sign-off with the
  own checks on its layout, and the release 1.1 run.
* ECO 2 (eco2.rst): spare groups and decap cells on the release 1.1 layout,
  the runs that failed on the way, and its whole sign-offs.
* Power by group (power.rst): the sign-off's power by group and kind for each
  release, and the clock tree's share of the change between the two release
  1.0 placements.

The pictures ``placement.png`` and ``route.png`` were drawn from the placed and
the routed DEF of the last run by ``make image`` and ``make route``.
