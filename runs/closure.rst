Timing closure
==============

The first whole sign-off left the routed chip 1.62 ns short of the core clock,
0.63 ns short of recovery on the core reset release, 0.18 ns short of hold in
the test modes, and 1.68% of VDD in static drop. The runs below took it to a
layout that meets every timing check of the sign-off. Each sign-off figure is
from ``signoff run --only slack,electrical,parasitics`` (and ``ir`` where
given) on that run's routed DEF, at the slow corner for setup and the worst
corner for hold.

Wire parasitics
---------------

Placement and global routing estimated wires from the LEF's layer values,
which give half the capacitance that the extraction rules give. Global route
read +0.04 ns after repair and the routed, extracted layout -1.18 ns, on the
RTL of the first sign-off. With the platform's layer values, which are fitted
to the extraction rules, the repair at a 0.75 ns slew target inserted 10,700
buffers at global route and overflowed 25% of the die around the core centre.
At a 1.2 ns target the same RTL routed at -0.42 ns (flow extraction) and
-0.85 ns at sign-off, against -1.18 and -1.65 ns with the LEF values.

A first attempt to keep test-mode hold after routing raised the hold margin of
both test modes to 0.4 ns. Shift mode then asked for 13,425 hold buffers on
21,015 chain links and global routing overflowed. The margin went back to
0.15 ns, and the scan and SPI input ports alone are repaired against an arrival
0.4 ns earlier than their constraint, since those were the paths that lost
hold in routing.

Register stages and reset tree
------------------------------

The worst routed paths were one-cycle paths across the SRAM rows: the SPI read
request into the register read mux (-1.62 ns), the line buffer's bank write
data and address (-1.53 ns), the BIST comparators (-0.95 ns), the lane
matrices (-0.61 ns) and configuration bits from the register block (-1.23 ns).
The RTL got a stage on each (specification, Size; units, Line buffer, Pixel
lane, Registers, Memory BIST). The core reset release went through one
synchronizer to 4,677 registers over a chain of 30 repair buffers; each unit
now has its own release register (hsb_reset_stage).

With both, on the LEF-valued flow of the first sign-off plus the fitted values:

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - recovery
     - other misses
   * - first sign-off layout
     - -1.622 (600 endpoints)
     - -0.176 (test modes)
     - -0.629 ns
     - slew 17 pins, IR 1.68%, parasitics 10 nets
   * - register stages, reset stages, fitted wire values
     - +0.169
     - +0.083
     - met
     - slew 17 pins (tie nets of flip-flops without reset)

Power grid
----------

The sign-off's IR map showed 13 of the 20 mV of VDD drop between the pad ring
and the core ring: the ring generator joined only the west and east pads, with
narrow straps, and cut the east VDD ring open at a 3 um core offset. Joints
across each supply pad and a 2 um offset took VDD to 0.72% and VSS to 0.91%.
The own shift IR check had put 32 transitions per ns on the packetizer's CRC
trees, where density propagation adds the densities of an XOR's inputs; capped
at one transition per shift clock, the drop is 0.12% (VDD) and 0.15% (VSS) at
1.25 times shift power. The grid change moved the routed slack to -0.095 ns on
the CRC update (16 endpoints).

Last misses
-----------

.. list-table::
   :header-rows: 1

   * - run
     - miss
     - fix
   * - new power grid
     - setup -0.095 ns, crc_data to crc
     - the word's CRC share registered a cycle before it joins the CRC
   * - one tie cell per load
     - setup -0.285 ns on a half-cycle scan link between two SRAM wrappers;
       slew 2.84 ns on a line-buffer reset branch
     - an ECO round on the extracted layout (flow/eco.tcl)
   * - ECO round
     - router short markers where a VDD joint met the pad's obstruction
     - the joint widens only clear of the obstruction
   * - the same, three ECO rounds (capture, shift, functional)
     - capture hold repair put buffers on reset branches that the functional
       release shares: recovery -2.5 ns before the functional round, -1.24 ns
       after it
     - no capture round
   * - SRAM wrapper registers fenced in 20 um and 36 um bands beside their
       macros
     - placement over 100% in the bands, then -1.09 ns on lane and register
       paths pushed out of the bands
     - dropped; only the output registers are moved to their pins
   * - SRAM output registers at their pins
     - hold -0.051 ns on one lockup-latch-to-SRAM-register scan link in
       capture and shift
     - a shift-mode ECO round with a 0.05 ns hold margin (5 buffers)

The final layout, with the shift round and the functional ECO round, met every
timing check of the whole sign-off: setup +0.129 ns (capture, slow corner) and
+0.136 ns (functional), hold +0.009 ns (capture, fast corner), recovery met
(runs/signoff.rst).
