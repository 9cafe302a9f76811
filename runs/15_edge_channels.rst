Outline at 52% and the edge channels
====================================

The outline at RTL freeze is a die of at most 3,148 um, and the core
utilization must reach 52%. Layout r23 had a 2,440 um core (51.46%) and a
3,160 um die, and its global route ended 1,360 tracks over the adjusted
capacity. The core is now 2,420 um and the die 3,140 um, with the 360 um pad
ring unchanged.

Where r23's overflow came from
------------------------------

We read the nets on every overflowing gcell edge of r23's global route from
its congestion report, and their pins from the routed database. Of the
1,360 tracks, 1,176 lay in the gap east of the core and 301 in the gap west
of it, all on vertical edges beside the SRAM strips. None of the 394 nets
there was a pad net. They were the buses of the middle-row macros (salt,
hash) and the repair buffers on them, running from the channel between two
rows to the logic band past the strip in front.

.. code-block:: text

   net15704  rebuffer15704/X @2627,869  ->  u_ctx_salt1.rdata[36] flop @2481,1156
   net18399  load_slew18399/X @2773,1156 -> u_ctx_salt1.u_macro/A_DIN[56]
   net5990   rebuffer5990/X @2667,899   ->  u_ctx_salt1.rdata[53] flop @2664,1164

With the strips flush with the core edge, a pin at the east end of a
784 um macro is 100 um from the pad gap and 700 um from the middle channel,
so the router took the gap, which holds about 116 tracks across its 40 um.

Three trials
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow at global route
     - Worst setup after the tree
   * - r23
     - strips flush with the core edge, 2,440 um core
     - 1,360 tracks, pad gaps
     - 
   * - x7
     - Metal2 and Metal4 blocked in the pad gaps beside the strips
     - 5,292 tracks, row channels
     - +0.16 ns
   * - x8
     - x7, and the row channels held to 25% cell density
     - 24,503 tracks, middle passages
     - -0.57 ns
   * - r25
     - strips 40.32 um in from the west and east core edges, no cells there
     - 29 tracks on 26 edges, logic band
     - +0.15 ns

Blocking the gaps sent every bus of the east and west halves to the middle
channel, as the first plan drew it. The channel between the salt and
sequence rows then overflowed at its east end (up to 430 tracks in 100 um),
where the placer had put context lookup and AES logic. Holding the channels
to 25% density pushed that logic into the passages beside the packet buffers,
which are 217 um wide and carry the outer rows' buses, and wirelength rose
from 7.5 m to 9.65 m.

r25 moves each west and east strip 40.32 um (84 sites) in from the core edge
and keeps cells out of that edge channel beside the strips. Each side then
has a routing channel of about 80 um between the pads and the strips, and the
buses split between it and the middle passages, which narrowed to 177 um.
Global routing ended 29 tracks over, on 26 gcell edges in the logic band,
where the middle passages open into it, with 7.52 m of wire. The die and the
core did not change for this: only the strips moved.

What is open
------------

The remaining 29 tracks are one to three tracks over on single edges, at the
passage mouths next to the packet buffers and the sequence strips. The next
layouts are judged on whether they clear with the final power grid.
