Clock tree at full size
=======================

These runs on 25 December 2026 built the first clock trees of the chip on the
placement of the revised floorplan (Floorplan revision 2) with ``make cts``. The
targets are those of the specification's budgets: insertion delay at most
3.5 ns from the pad and skew at most 0.6 ns among the registers and SRAM clock
pins of the core clock and of each shift group, at the slow corner. The
figures below are the flow's own reading (clock_report.tcl on placement
parasitics); the project's skew script has not run on them.

First tree
----------

The tree builder ran once on the functional clocks and the test clock together,
with clusters of 8 sinks, 60 um across, and -max_skew 0.3. Its log read the
skew of clk_core as 864 ps and passed it (CTS-0912): it bounds skew only
between registers that a path joins. The arrivals at the 8,349 clk_core
registers and 34 SRAM clock pins spread from 1.974 to 2.732 ns, 0.758 ns.
Grouped by subtree, the clk_core root muxes' outputs lay between 0.82 and
1.37 ns and the subtrees below them were 0.6 to 1.5 ns deep, so that the
subtrees of shift group 1, which share one gate, ended 1.0 ns apart below their
muxes (functional arrivals, ns)::

   tree  1 group 1 mux 0.597 n   134 min 1.236 max 1.383
   tree 10 group 1 mux 0.816 n   679 min 2.312 max 2.622
   tree 14 group 1 mux 1.270 n   506 min 1.974 max 2.385

The test clock's tree balanced the stagger counter against the registers
behind the group gates and muxes: ten buffers in a row inside the root box
brought the counter's clock to 2.75 ns, and the four gates' clocks came out
between 0.94 and 1.28 ns. The latest shift-group register then sat at 3.42 ns,
0.08 ns inside the limit before routing.

Neither -no_timing, -useful_skew 0 nor a share of the period as -max_skew
changed the tree, and the builder's own round of evening out (tried after the
tree) was undone by it for no gain.

Fix
---

* The test clock's trunk is built in a second call of the tree builder on the
  test_clk pad's net alone, after the functional trees.
* A balancing step (flow/cts_balance.tcl) puts delay cells ahead of each root
  mux, on input A0 so that every subtree of a functional clock ends with the
  latest, and on input A1 so that every subtree of a shift group does. It pads
  each input until the arrival there has grown by the difference, slowest cell
  first (sg13g2_dlygate4sd3_1, then sg13g2_dlygate4sd1_1 and sg13g2_buf_1 where
  it would overshoot by more than 30 ps). The cells join the root box.

A first try of design repair with a 300 um wire limit behind the tree found
8,760 long wires and added 16,065 buffers, which took the placement to 81%
and clk_core to -0.97 ns. The flow now repairs to a slew of 0.75 ns instead, at
every stage.

Result
------

.. list-table:: clock arrivals at the slow corner, placement parasitics (ns)
   :header-rows: 1

   * - clock
     - pins
     - first
     - last
     - spread
     - spread, first tree
   * - clk_core (registers and SRAM clock pins)
     - 8,383
     - 1.988
     - 2.359
     - 0.371
     - 0.758
   * - clk_char
     - 2,859
     - 1.468
     - 1.578
     - 0.110
     - 0.061
   * - clk_spi
     - 129
     - 1.172
     - 1.285
     - 0.113
     - 0.100
   * - clk_shift0
     - 2,822
     - 2.453
     - 2.597
     - 0.144
     - not measured
   * - clk_shift1
     - 2,822
     - 2.466
     - 2.838
     - 0.371
     - not measured
   * - clk_shift2
     - 2,798
     - 2.293
     - 2.686
     - 0.393
     - not measured
   * - clk_shift3
     - 2,929
     - 2.407
     - 2.606
     - 0.199
     - not measured

The figures are those of the last run (Runs). The shift-group figures count
from each group's own rising edge. Behind the tree the repair added 1,273
buffers for setup and 197 hold buffers, and the hold repair in the shift and
capture modes 47 and 32 more; clk_core met setup by +0.270 ns with 0.3 ns of
margin asked, and every clock met hold by 0.15 ns or more at both corners
(0.15 ns asked).

Not checked: the arrivals on routed parasitics, the fast corner's skew, the
SRAM clock lead of the specification's budget list, and the project's skew and
insertion-delay script, which is to measure these.
