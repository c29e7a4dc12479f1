Placement at full size
======================

The flow was run from synthesis to placement on the whole chip on 25 December
2026 (``make place``, netlist of 65,862 standard cells and 11,252 flip-flops).
Its picture is no longer kept: ``placement.png`` beside this file now shows the
placement of the revised floorplan (Floorplan revision 2: rows of two line
macros).

Placed timing
-------------

The first placements used plain global placement. On the netlist of the
morning, the worst clk_core path ran from the line buffer's
``u_pack.pair_first`` to ``u_bank.addr[6][2]`` through 18 cells in 7.76 ns,
most of it in single-strength cells driving 0.08 to 0.11 pF of wire, since the
line buffer's logic reaches SRAMs in all three bands::

   0.755  u_line_buffer.u_pack.pair_first/Q    cap 0.103  slew 0.654
   0.936  u_line_buffer._0362_/Y (nand2_1)     cap 0.080  slew 0.788
   1.102  u_bank._1396_/Y (nor2b_1)            cap 0.107  slew 1.367
  -1.818  slack (VIOLATED)

Global placement is now timing-driven, so that such nets are sized and
buffered as the cells are placed. It takes the same time (about 20 s for the
whole flow).

.. list-table:: clk_core, func mode, slow corner, 5% derates
   :header-rows: 1

   * - netlist
     - plain WNS / TNS (ns)
     - timing-driven WNS / TNS (ns)
   * - morning, 65,915 cells
     - -1.818 / -69.39
     - 0.040 / 0
   * - final, 65,862 cells
     - -0.500 / -8.69 (31 ends)
     - -0.674 / -0.75 (2 ends)

On the final netlist, plain placement missed at 31 ends, the worst from the
audio stream's ``filled[1]`` to the packetizer's ``u_output.skid_data[20]``.
Timing-driven placement leaves two ends, chroma operands of pixel lane 0
(``u_chroma.product_cb_inner[2]`` to ``u_chroma.operand_cb[5]``), in the
arithmetic that synthesis already reported short of the clock; it is kept for
its far smaller total. clk_char (2.290 ns) and clk_spi (4.300 ns) meet. With the
capture and shift constraints on the same layout every setup and hold check
meets (worst setup slack 4.55 ns at scan_out[1], worst hold 0.22 ns at the
serializer's tx_data[44]); mbist uses the functional constraints.

Scan and checks
---------------

Eight chains of 1,404 to 1,405 flip-flops with 117 lockup latches were
stitched, and scan_en got a buffer tree of at most eight loads a net.
``make check`` passed every rule: utilization 61.7% of the core less the SRAMs,
bands at 69.5%, 70.4% and 70.0% from the south, shift groups at 25.0%, 25.0%,
24.7% and 25.3%. ``make check-cases`` confirmed that the check fails on a
layout with one SRAM flipped.

Not checked
-----------

Routing was only estimated: a trial global route overflowed by 59,915 tracks
across the SRAM strips (Stanstead-HSB floorplan, Known problems). No clock tree,
hold repair or routed timing exists yet, and the placed slack uses ideal clocks.
