Floorplan revision 2: rows of two line macros
=============================================

The first full placement (Placement at full size) overflowed a trial global
route by 59,915 tracks: five strips of three line macros spanned the core to
within 2 um of its edges, and nets could cross a strip only through its two
10 um gaps. These runs on 25 December 2026 replaced the strips with rows of at
most two line macros and judged each change by the trial global route of
``make place`` (reports/place_congestion.rpt, and a congestion map drawn from it
over the macros' outlines). The global router kept back 50% of Metal1, 20% of
Metal2, 15% of Metal3 and 10% of Metal4 and Metal5, and left the unbuffered
clock nets out; the overflow is counted against that adjusted capacity.

Rows of two
-----------

Eight centred rows (an edge row at each end of the core and three back-to-back
pairs) leave four bands of 208.33 um and a channel of 305 um at both ends of
every line row. With the adjustments of the first trial (Metal2 to Metal5,
0.65, 0.5, 0.15 and 0.15) the overflow fell from 59,915 to 13,541 tracks, and
on the resynthesized netlist, whose chroma path has its extra register stage,
placed clk_core slack went from -0.674 ns to +0.190 ns with setup repair after
placement. With the adjustments above and Metal1 open to routes, 806 tracks
remained: 679 in the 10 um gaps between the two macros of each row, which line
up into the shortest way across the rows, and 110 at the east ends of the bands.

The unit map of that placement showed the 17 BIST comparators (5,069 cells)
gathered in the east channel, x = 1,656 to 1,956 um, far from their macros, and
the March controller in the south-east corner. Counting the nets that leave each
band for the east channel gave 422 to 517 a band, with u_mbist and the bank
muxes the largest drivers.

What was tried
--------------

.. list-table:: trial global route of the placed layout
   :header-rows: 1

   * - placement
     - overflow (tracks)
     - clk_core WNS placed (ns)
     - kept
   * - rows of two, no regions
     - 806
     - +0.190
     - base
   * - SRAM wrapper and comparator fenced together in front of each macro
     - 26,517 (Metal2 to Metal5 adjustments)
     - +0.390
     - no: with the pin halos the fences left 86 um of each 208 um band to the
       other cells, and the lanes came apart
   * - partial blockages of 40% at the bands' east mouths
     - 3,234 (against 2,034 without; Metal2 to Metal5)
     - -0.460
     - no: the cells moved further off and their wires grew
   * - comparators alone fenced, 15 um deep, in front of each pin halo
     - 696 (east mouths 7)
     - +0.370
     - until the last run
   * - the same, March controller in a box at the centre of band 3
     - 69 and 719 in two placements
     - +0.320, +0.390
     - yes; its broadcast had missed its half period by 0.39 ns on the first
       routed run's global route
   * - the same, 40 um between the two macros of a row
     - 2 (8 with a 300 um wire limit in repair)
     - +0.370
     - yes
   * - the same without the comparator fences
     - 1
     - +0.420
     - yes; routed slack -1.090 ns against -0.830 ns with the fences, within
       the spread between placements

At the settings of the last row, 614 of the 719 tracks lay in the rows' middle
gaps (x = 1,227 to 1,237 um), now the way from the clock roots and the March
controller at the core's centre to the rows above and below. A 40 um gap holds
83 tracks a vertical layer, where 10 um held 20; the rows grow to 1,232.96 um,
which leaves channels of 290.40 um and a die of 2,463 um, inside the
pad-limited 2,464 um.

A second repair on the trial global route's parasitics, tried after setup
repair at placement, added 58,000 um2 of buffers (utilization from 61.4% to
64.1%) and overflowed by 11,868 tracks; it was left out. The global route reads
paths far slower than extraction does after routing (Detailed routing).

Result
------

``make place`` on the final floorplan: clk_core WNS +0.420 ns with placement
parasitics, TNS 0, clk_char +2.550 ns, clk_spi +4.520 ns; trial global route 1
track over the adjusted capacity, with free tracks in every gcell. ``make check``
passed every rule: utilization 61.6%, bands at 74.3%, 71.5%, 72.6% and 73.9%
from the south, channels beside the SRAM rows at 71.1%, chains of 1,415 to
1,416 flip-flops with 90 lockup latches. ``make check-cases`` saw the check fail on each of its
three bad layouts. The picture ``placement.png`` beside this file was drawn from
the placed DEF by ``make image``.

Not checked: the trial route's overflow varied from 69 to 806 tracks between
placements of the same floorplan; no seed sweep was run.
