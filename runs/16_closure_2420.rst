Closing the 2,420 um layout
===========================

Runs r26 to r31 built the full chip at the new outline (2,420 um core,
3,140 um die) from the RTL with the ``ctx_loader`` reset fix (run record 10).
Each was judged by sign-off's own checks, and the misses below were fixed at
their cause in the flow scripts.

Synchronizer first stage in a chain
-----------------------------------

On r26 the crossing check failed in capture mode:

.. code-block:: text

   fail synchroniser/tx_ready: in mode capture, tx_ready to
   u_core.u_link_tx.u_ready_sync.stage[0]: stage 1 of 2 must feed one flip-flop
   of its own clock and nothing else, and feeds u_core.u_link_tx.tx_data[12],
   u_core.u_link_tx.u_ready_sync.stage[1]

The stitch orders each chain by placement, so the first stage's output went to
the scan input of whichever flop came next. The stitch now puts every
synchronizer's first stage straight ahead of its second stage. It took three
runs to get right. On r28 the search for the second stage counted the first
stage's own scan input, which every scan flop still feeds before the stitch,
as a second load. On r30 timing-driven placement had put a buffer between the
two stages, and the search stopped at the buffer (tx_data[15] followed the
first stage). The search now leaves scan pins out and follows buffers.

Port skew of rx_clk
-------------------

On r26 five transmit registers were clocked 0.535 ns after the mean of the 36
rx_clk port registers, against a limit of 0.5 ns. Their branch of the tree held
a drive-1 inverter, 0.40 ns of delay where its neighbours took 0.11 ns. The ECO
round, which times on sign-off's SPEF, now resizes to drive 4 every clock
inverter and buffer of drive 1 or 2 on the path of a link port register that
is more than 0.25 ns late. On r28 it resized three cells, and clocks passed
44 of 44.

Via stacks under the TopMetal1 straps
-------------------------------------

With the edge channels (run record 15), global routing of r28 still ended 34
tracks over, on vertical edges of capacity 5 to 8 in the logic band. Each of
those edges lay under a TopMetal1 strap. The grid joined the Metal1 rails to
the straps with via stacks as wide as the 4.8 um strap, whose Metal2 to Metal5
landings blocked about ten vertical tracks at every rail, that is, a third of
the Metal2 and Metal4 tracks in the band (a strap of each net every 15 um).

A rail crossing carries about 7 uA on average (184 mA of shift current over
about 25,600 VDD crossings), so two columns of cuts are enough. With them
(r29) global routing ended 4 tracks over, and 3 on r30.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after repair at global route
     - Wirelength
   * - r28
     - supply pad joins, stacks as wide as the strap
     - 34 tracks on 34 edges
     - 7.52 m
   * - r29
     - two columns of cuts at each rail crossing
     - 4 tracks on 4 edges
     - 7.36 m
   * - r30
     - r29 with the stitch fix of r28
     - 3 tracks on 3 edges
     - 7.36 m
   * - x10
     - r30 with the first 40 um of the band in front of each packet buffer
       passage kept free of cells
     - 2 tracks on 2 edges
     - 

The edges left are single tracks on horizontal edges at the mouth of the
northwest passage beside packet buffer 0, where the buses turn into the band.
Each is over the adjusted capacity only, and detailed routing finishes clean.
x10 moved one of them and was not kept.

Hold at a scan input
--------------------

The ECO round of r30 ended with one hold miss that it could not repair in 32
passes (RSZ-0064), and sign-off read it at -0.063 ns:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.063245 ns (at least 0), rx_data[4] to
   u_core.u_ctx_key0.rdata[1]$_DFF_PP0_/SCD; 2 of 21423 endpoints miss

The path is a chain's scan input, from the rx_data[4] pad to the first flop,
which needs about 1.7 ns of delay against the shift clock's insertion. The
round now runs up to two more hold repairs while a hold miss remains.

Outcome
-------

On r31 the stitch put the tx_ready synchronizer's stages next to each other
and the ECO round ended at +0.07 ns of hold after its extra rounds. Sign-off
passed crossings (16 of 16), slack (78 of 78), clocks (44 of 44), routing,
power and IR. Its global route ended one track over on two edges at the band
edges, where the buses turn east and west on Metal3 past the passages.

Those edges were over the Metal3 derate only. From 10 um outside to 70 um
inside the band's north and south edges, Metal3 now keeps 20% of its tracks
for pins instead of 35% (``flow/fastroute.tcl``). On x11 (r31 routed again)
and on r32 every global route of the stage and of the ECO round ended with no
overflow, with 7.30 m of wire. r32 is the final layout (run record 17).
