Closure at the 66% outline
==========================

The runs below took the chip from the 2,536 um die of the first whole
sign-off to a 2,513 um die at 66% utilization, with bond pads, and through the
checks of the sign-off again. Each flow run went from synthesis to the routed
layout in about 20 minutes on 8 threads; sign-off figures are from
``signoff run --only`` on that run's routed DEF (slack at the slow corner for
setup) unless the line says otherwise.

Outline and names
-----------------

The core is sized from the placed cell area: the synthesized area with the
scan swap, times the growth that placement measured (PLACE_GROWTH). The first
run at the new outline used the growth of the old one (0.0585), placed the
cells at 66.2% of the core less the SRAMs and gave a 2,511 um die. Synthesis
now names every bit of an array by the first index and bit, as the rtl check
reads the RTL. The rtl check of that netlist found 16 registers of the line
buffer's address array with joined rows, which a packed vector in the RTL
removed; on the next netlist it passed 7 of 7 items with no ``[[retimed]]``
entry.

The lanes' frame copy of their settings (design review, R-6) added 432
flip-flops and 1% of cell area, and the same outline rules gave a 2,525 um
die, over the die-area goal of 6,325,000 um2. The core ring went from 8 um
wide in a 25 um band to 5 um in a 20 um band, and the growth was measured
again (0.0552): 2,513 um. The ring's 4 um gap left the VDD pads' joints no
room to keep 5 um from the VSS ring (TM2.bR), so the gap is 5 um. Shift group 3
then held 26.1% of the flip-flops; subtrees 8 and 14 traded groups (25.5% at
most).

For release 1.0 the outline was fixed at these numbers (``DIE_AREA`` and
``CORE_AREA`` in the flow's settings); the derivation stays in Stanstead-HSB
floorplan (section Die and core). The floorplan stage now only predicts the
utilization with the measured growth (0.0573) and stops outside 65.5% to 66.5%
(66.15% for this netlist); its DEF from the new settings is byte for byte the
one the derivation gave (Sign-off, Release 1.0).

Routed repair
-------------

.. list-table::
   :header-rows: 1

   * - run
     - routed clk_core WNS (flow)
     - sign-off
     - what it showed
   * - 66% outline, bond pads, capture hold round
     - -0.83 ns, 218 endpoints
     - not run
     - recovery -0.83 ns on the register block's reset: the functional
       design-rule repair strung up to 7 buffers against coupling noise on a
       40 um release net (RSZ-9970: 74 nets); an enable register 500 um from
       its SRAM missed by 1.0 ns; 84 shorts at the supply pads' bond pads
   * - input registers beside the SRAM pins, reset nets held
     - -0.48 ns, 65 endpoints
     - not run
     - recovery met; lane 0's matrix products spread over 1,200 um
   * - the same, setup repair priced for speed (a setting of the router)
     - -0.48 ns
     - not run
     - no change: the repair found no move; the setting was taken out
   * - frame copy, 5 um ring, groups rebalanced
     - -0.15 ns
     - not run
     - 156 router markers: the supply bond pads' pins were left unconnected
       (the global connection skips signal pins) and the ring's via landings
       stood 0.45 um outside the 5 um ring
   * - bond pads joined, via landings inside the ring
     - +0.15 ns
     - setup -0.137 ns (5 endpoints), crossings failed
     - the flow's own extraction read 10% less capacitance on long nets than
       the sign-off's slow corner, and a scan segment ended on a synchronizer
       stage renamed by synthesis
   * - ECO rounds on the sign-off's extraction, synchronizer names
     - +0.20 ns
     - slack 78 of 78, crossings pass; electrical: 9 reset pins at 2.94 ns
       of slew (limit 2.507)
     - a tie-high net of the SRAM output registers' reset pins, buffered by
       timing-driven placement into a tree 15 deep
   * - no wire over 400 um unbuffered (tried)
     - stopped
     - not run
     - 6,324 buffers at placement and 16,247 nets rerouted by the functional
       round; taken out
   * - a tie for each constant pin (tried)
     - stopped at placement
     - not run
     - 10,235 pins behind 2,208 buffers and inverters; a tie each took
       utilization to 68.3%
   * - one tie for each value in each 25 um square, design-rule round
     - +0.17 ns
     - slack 78 of 78, electrical 37 of 37, crossings, parasitics, antenna
       pass
     - utilization 66.3%; the design-rule round added one buffer for a net
       at 342 fF (limit 300)

Utilization of the final layout
-------------------------------

By the floorplan check's count (placed standard cells, fill and decap left
out, over the core less the SRAMs), the final run measures 66.3% after
placement (1,551,628 um2), 72.3% after the clock trees (1,692,654 um2) and
73.6% in the routed layout (1,721,702 um2, with 1,985 hold buffers of
18,355 um2).

GDS
---

With no fill in the pad cells, pad fillers, corners and bond pads, the die's
Metal2 read 30.5% against the 35% of M2.j. Narrower strips in the cell bands
and Metal2 at 83% in the PHY stand-ins brought it to 35.1%, but the strips of
0.6 and 0.38 um broke M2Fil.a1 (13,210 markers in a drc run on that GDS). The
strips went, the stand-ins went back to 48%, and the ring's filler and corner
cells now take metal fill clear of their rails (36.2%). A window west of the
core centre then read 24.9% against the 25% of MFil.h; the smallest square is
laid in three more passes at half its step.

The same drc run found the bond pads' openings 15.7 um from the seal ring,
against the 25 um that Pad.dR recommends for wedge bonding, and LVS passed 27
of 27 items with the bond pads in place. Moving the bond pads 9.3 um inward
would have grown the die past its goal, so the seal ring is drawn with a
15 um edge box in place of the kit's 25 um (25.7 um from the openings).

Not checked
-----------

The runs above had no drc of the final GDS before the whole sign-off. The first
whole sign-off from a clean checkout of the final flow (started 23:50 UTC) passed 29
checks, drc and lvs among them, and failed routing: the signal ports stood on
the bond pads' TopMetal2, above the Metal5 that signal nets may use. The ports
moved to the bond pads' Metal5, and the sign-off record has the whole run that
followed.
