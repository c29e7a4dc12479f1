Stanstead-HSB verification
==========================

Scan and reset simulations
--------------------------

The scan chains and the reset are checked by gate-level simulation of the
netlists that the flow produces, in the four-state simulator. The cells run on
the kit's models without their timing, the SRAMs on the kit's functional models
and the PHYs on the project's models, fed by the bench's PHY package. The
placed netlist is written afresh from the placed database on every run
(``scripts/write_sim_netlist.tcl``, into build/hsb_chip/sim), and the expected
chains come from the chain map that scan stitching writes. The make rules are
in ``tools/scan.mk``. They never start a flow stage, so a missing database,
netlist or chain map fails the checks that need it.

.. list-table::
   :header-rows: 1

   * - target
     - simulation
     - netlist
     - testbench
   * - ``make scan-sim``
     - scan shift
     - placed
     - ``tests/scan/scan_shift_tb.sv``
   * - ``make scan-sim``
     - load, capture and unload
     - placed
     - ``tests/scan/scan_capture_tb.sv``
   * - ``make reset-sim``
     - reset from X
     - synthesized and placed
     - ``tests/reset/reset_x_tb.sv``
   * - ``make sim-cases``
     - the three simulations above on bad netlists, which must fail
     - placed, altered
     - as above

Each target prints one line per simulation with the testbench's line per chain
or output below it, then a count of passed and failed simulations, and exits
non-zero on any failure. A simulation passes only if it exits normally within
600 s and reports a pass for every chain or output.

Test-mode conditions
~~~~~~~~~~~~~~~~~~~~

Both scan simulations hold the pins as a tester does, with no functional clock.
The RX PHY model is never locked, so rx_locked is low.

.. list-table::
   :header-rows: 1

   * - pin
     - value
   * - test_mode
     - 1
   * - rst_n
     - low for the first 4 test_clk periods, then high
   * - scan_en
     - 1 for shift, 0 for one test_clk period in capture
   * - test_clk
     - 20 ns period, rising 5 ns into each period
   * - spi_cs_n
     - 1
   * - clk_core, spi_sclk
     - 0

scan_in and scan_en change, and scan_out is sampled, 5 ns before a rising edge
of test_clk. A shift cycle is four test_clk periods, in which groups 0, 1, 2
and 3 pulse in turn. scan_out is sampled before group 0's pulse, so the bit
that enters a chain of n flip-flops in shift cycle k leaves it at the start of
shift cycle k + n.

Both testbenches also watch the output of every subtree's root clock mux while
scan_en is high. Counting the rising edges of test_clk from 0 at each rise of
scan_en, every subtree must pulse only on edges 4n + g, where g is its shift
group in hsb_pkg (TREE_GROUP), and exactly once a shift cycle.

Scan shift
~~~~~~~~~~

Every chain is fed a 32-bit marker (0xE4C17A93, first bit the MSB) followed by
a random stream (seed 1), for the longest chain's length plus 96 shift cycles
(1,512 shift cycles, 6,048 test_clk periods). A chain passes when the marker
comes out after exactly the number of flip-flops that the chain map lists for
it, and every later bit matches the stream.

Load, capture and unload
~~~~~~~~~~~~~~~~~~~~~~~~

A random pattern is loaded for the longest chain's length, which ends after
group 3's pulse. scan_en then falls for one test_clk pulse, in which all four
groups capture, and rises again for the unload. The unload runs for the longest
chain's length plus 64 shift cycles and shifts in a second random stream of 64
bits, then zeros.

The testbench reads the Q pin of every scan flip-flop by its instance name
through hierarchical references. These are generated from the chain map into
build/hsb_chip/sim/chain_probes.svh by ``tests/scan/chain_probes.py``. The
state is read twice, after the load and after the capture pulse. A chain passes
when:

* after the load, every flip-flop holds the bit that the chain map's position
  puts there,
* the unloaded stream gives the captured state from the last position to the
  first, followed by the first 64 bits of the second stream, with no bit lost
  or repeated,
* at least one of its flip-flops changed in the capture pulse.

A stagger counter that does not hold at group 0 during capture fails the second
condition at the end of group 1, because the unload then starts with group 1.

Reset from X
~~~~~~~~~~~~

The chip runs in functional mode (test_mode and scan_en low, spi_cs_n high)
from an all-X start. clk_core runs at 6.5104 ns and the RX PHY model's
char_clk at 8.2816 ns. rst_n is low for the first 1 us, and the run goes on for
1,000 clk_core cycles after its release. The outputs below are sampled at
every clk_core edge and on every change:

* spi_miso and scan_out[7:0] at the pads,
* tx_valid and tx_enable at the serializer PHY model, rx_enable at the RX PHY
  model,
* tx_data at the serializer PHY model while tx_valid is not 0.

Each must be 0 or 1 from 4 clk_core cycles after the release to the end of the
run. The limit covers the two-stage release synchronizer. The run must also
see edges of tx_clk at the serializer and of rx_clk at the RX PHY after the
release, which shows that both clock domains ran.

Results
~~~~~~~

Run on the placed layout whose chain map holds 11,326 scan flip-flops in 6
chains of 1,416 and 2 of 1,415, with 90 lockup latches. Times are wall-clock on
4 simulation threads.

.. list-table::
   :header-rows: 1

   * - simulation
     - result
     - time
   * - scan shift
     - Every chain returned the stream after its length in the chain map, and
       every subtree pulsed in its group's turn.
     - 8 s
   * - load, capture and unload
     - Every chain unloaded its captured state in order. Between 272 and 558
       flip-flops per chain changed in capture, and up to 37 per chain captured
       an unknown value (registers of the line-buffer SRAM wrappers, whose
       macros hold unknown data in test mode). Every subtree pulsed in its
       group's turn.
     - 8 s
   * - reset from X, synthesized netlist
     - Every output was known from the first clk_core edge on, during reset
       already, with 999 tx_clk and 786 rx_clk edges after the release.
     - under 1 s
   * - reset from X, placed netlist
     - As for the synthesized netlist.
     - 1 s

Bad inputs
~~~~~~~~~~

Each case under tests/cases builds a netlist from the placed database with one
fault, and ``make sim-cases`` passes only if its simulation fails with the
expected report. The three took 20 s together.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - report
   * - scan_broken_link
     - one flip-flop of chain 3 bypassed
     - chain 3 returned after 1,415 shift cycles against 1,416 in the map
   * - scan_stagger_runs_on
     - the stagger counter counts while scan_en is low
     - every chain's unload differs from its captured state from group 1 on,
       and each group pulses one edge early (group 1 on edge 4n)
   * - reset_tx_enable_unreset
     - CONTROL.tx_enable's register has no reset
     - tx_enable unknown to the end of the run

Limits
~~~~~~

* The simulations have no timing. Hold on the shift paths, the lockup latches'
  timing and clock skew are left to static timing at sign-off. The simulator
  was seen to keep the old value of a flip-flop whose successor had 40 cells in
  its clock path, so zero-delay clock paths lose no shifted bits in it. That
  probe is not kept as a check.
* Only the placed netlist, before the clock tree, is simulated. The netlist
  after the clock tree passed the scan shift simulation in one run by hand,
  which no target repeats.
* Capture is checked against the netlist's own state, so these runs check the
  chains and the shift clocks, not the captured logic values. No test patterns
  are generated and no fault coverage is measured.
* One seed is run. The stagger counter and the reset synchronizers are outside
  the chains and are not loaded.
* The reset run has no SPI frame, no HDMI input and no PHY lock. In functional
  mode scan_out is held at 0 by its test_mode gate.
* The landing checks do not run these targets.

Equivalence
-----------

The last netlist of the flow is proved equal to the RTL by a formal
equivalence check. The netlist is written from the stage's database by
``scripts/write_equiv_netlist.tcl`` into build/hsb_chip/equiv, and the
reference is the RTL in design.json's order, read as written with nothing
optimised. The placed database is checked now. ``EQUIV_STAGE`` names the
stage, so the same target checks the routed database once the flow writes
it. The make rules and the job are in ``tools/equiv.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - passes when
   * - ``make equiv``
     - written from build/hsb_chip/5_place.odb (``EQUIV_STAGE``)
     - the proof closes
   * - ``make equiv-synth``
     - build/hsb_chip/1_synth.v
     - the proof closes
   * - ``make equiv-cases``
     - the placed netlist with one gate swapped
     - a difference is found and the swapped gate is named as its suspect

Only a closed proof passes. A difference, a run that ends without an answer
(also one that runs out of its time budget), and a netlist or job that the
checker refuses all fail the target.

What is proved
~~~~~~~~~~~~~~

From every power-up state of the netlist, the chip behaves as the RTL does
from some power-up state of its own, for every input sequence. No reset is
assumed, and registers are matched by their behaviour, not one to one by name.
The behaviour is compared at the three functional outputs (spi_miso, link_p and
link_n) and at every pin of the 36 macros, which the check takes as black
boxes: the 17 SRAMs, the two PHYs and the 17 signal pads left once the scan
outputs are removed. The supply pads have no signal pins. Where the reference
holds an unknown value, the netlist must agree whatever that value is.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - clocks
     - clk_core, spi_sclk and test_clk
   * - scan_en
     - held at 0
   * - test_mode
     - free, so functional mode and scan capture are both covered
   * - scan_out[7:0]
     - removed, with their pads, from the reference and the netlist copy
   * - guard against new pulses on clocks, resets and crossings
     - off, as the chip has several clocks
   * - time budget
     - 900 s at 8 threads

The character clock comes out of the RX PHY, a black box, and can not be
listed, since only chip inputs can. The registers that it clocks are compared
all the same. With the guard on, the check refuses the placed netlist, because
the lockup latches' enables come through the subtree clock muxes and can pulse
when test_mode alone changes.

Every pad is a black box, so a constant on the scan_en port would stop at its
pad. The copy of the netlist that is checked therefore takes the scan enable
pin of each of the 11,326 scan flip-flops straight from the scan_en port, while
the pad still feeds the stagger counter and the shift-group enables, as in the
RTL. Those are then proved for both values of scan_en. The copy also lacks the
scan outputs and their pads. The netlist written for the stage
(build/hsb_chip/equiv/5_place.v) is left as the flow made it.

Synthesis keeps every register of the RTL under its own name, but the check
does not rely on this. A register-by-register comparison of the placed netlist
ended without an answer after 6 minutes, because the 94 lockup latches and the
registers that synthesis dropped as unread or constant have no partner.

Results
~~~~~~~

Run on the placed layout whose chain map holds 11,326 scan flip-flops and 94
lockup latches. The times are wall-clock for the check alone, at 8 threads and
about 1 GB, and vary by a few seconds from run to run. Writing the reference
and the netlist adds under 2 s. The full chip is proved in one run, so no split
by unit is needed.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - synthesized
     - equal
     - 16 s
   * - placed
     - equal
     - 13 s
   * - placed, with one gate swapped (``equiv_swapped_gate``)
     - different, at u_core.u_regs._3890_ (NOR2 swapped for NAND2), which the
       diagnosis names
     - 16 s
   * - after the clock tree, and routed, once by hand
     - equal. Of the routed netlist, 62,030 cells that drive nothing
       compared (mostly fillers) and 21 antenna diodes are set aside
     - 13 s and 14 s

The last line was run on the databases of the clock tree and routing stages
while those stages were still being written. No target repeats it.

Limits
~~~~~~

* The scan paths in shift mode are not checked: the scan data pins, the lockup
  latches, scan_out and the buffer tree from the scan_en pad to the scan enable
  pins. The scan simulations above cover them.
* Clock-domain crossings and glitches or pulses on clocks and resets are not
  checked, because the guard is off. They rest on the synchronizers and
  handshakes of the RTL and on static timing.
* Nothing of timing is checked, and the macros are checked only at their pins.
* The landing checks do not run these targets yet.
