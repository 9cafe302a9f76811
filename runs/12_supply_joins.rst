Supply pad joins
================

On trial r24 the gap between the I/O cells and the core grew from 40 to 60 um,
and the project's shift IR drop on VDD rose from 0.96% (r23) to 3.34%, with the
whole core about 28 mV down. We traced this to the way the ring reached the
pads, replaced it with joins of our own, and built the 2,420 um core twice at
placement, with a 40 um gap (pdn40) and a 60 um gap (pdn60), to show that the
drop no longer depends on the gap.

Cause
-----

The ring reached the six VDD and six VSS pads only through the grid
generator's pad connection (``-connect_to_pads``). On r23 and r24 it had drawn
nothing on the north and south sides, where the pads' supply pins face the
ring on the same top metals. On the west and east sides it carried the
TopMetal2 straps across the ring to the pad ring's TopMetal1 rails, and in
doing so left them short of the ring itself: none of the 162 VDD strap ends
and 68 of the 162 VSS ends there had a via on the ring. The pads on the north
and south sides therefore fed the core along the pad ring's rails, round to
the west and east straps.

The IR drop script hid this at a 40 um gap. It fed each VDD pad on a square of
the pad's width centred on the pad's core-side TopMetal2 pin, and on the north
and south sides that square reached 3 um over the VDD ring line, so the
solver took the ring itself as the source there. At 60 um the square fell
short of the ring and the path along the rails came into the model. Fed at
the pads' own pins, r23 reads nearly what r24 read:

.. code-block:: text

   r23  PASS  shift VDD drop 10.40 mV (0.963 % of 1.08 V, under 2.0 %)          squares on the core-side pins
   r23  FAIL  shift VDD drop 30.74 mV (2.846 % of 1.08 V, under 2.0 %; 1.00 times 30.74 mV) at FILLER_262_2062
   r24  FAIL  shift VDD drop 36.09 mV (3.342 % of 1.08 V, under 2.0 %; 1.00 times 36.09 mV) at _058793_

VSS was fed at the pads' bond-side pins before as well, and reads the same
either way (r23 0.99%, r24 1.20%).

Fix
---

* The grid generator no longer joins the ring to the pads. Each supply pad is
  joined to its own ring line by two 30 um fingers 5 um apart, drawn from the
  pad's core-side supply pin, which the script finds in the pad's pin shapes.
  VDD joins run on TopMetal2. VSS joins run on TopMetal2 on the west and east
  sides, over the TopMetal1 VDD ring line, and on TopMetal1 on the north and
  south sides, under the TopMetal2 VDD line. TopVia2 arrays of the kit's
  generate rule fill each overlap between layers (105 cuts on a ring line and
  135 on a VSS pad's rail, for each finger).
* Straps of the other net on the finger's layer end 2 um from the fingers, at
  the core edge.
* The grid generator cannot be called again from the grid script (a second
  call ends the layout session without an error), so the hook after the grid
  draws the joins. It fails unless every supply pad is joined and both nets
  pass ``check_power_grid``.
* The IR drop script feeds every pad at its bond-side pin on TopMetal2, so the
  pad ring's rails, the joins and the ring are all in the model at any gap.
* ``CHECK_DIR`` can be set on make's command line, so each build keeps its own
  check results.

The joins' resistance is derived in the specification (Power, Pad joins):
11 to 29 mOhm a pad at 40 um and 15 to 34 mOhm at 60 um, which at the shift
current of 28 mA a pad is at most 0.9 mV of the 21.6 mV budget.

.. code-block:: text

   pdn40  [INFO FLW-0158] u_pad_vdd_north1 joins VDD on side S: 2 fingers of 30.0 um on TopMetal2, 59.4 um long, 0 TopVia2 cuts, 0 grid shapes cleared.
   pdn40  [INFO FLW-0158] u_pad_vss_north1 joins VSS on side S: 2 fingers of 30.0 um on TopMetal1, 60.9 um long, 210 TopVia2 cuts, 10 grid shapes cleared.
   pdn40  [INFO FLW-0158] u_pad_vss_east0 joins VSS on side W: 2 fingers of 30.0 um on TopMetal2, 58.0 um long, 480 TopVia2 cuts, 10 grid shapes cleared.
   pdn60  [INFO FLW-0158] u_pad_vss_north1 joins VSS on side S: 2 fingers of 30.0 um on TopMetal1, 79.8 um long, 210 TopVia2 cuts, 10 grid shapes cleared.

With the generator's pad connection gone, 150 VDD and 156 VSS strap ends of
pdn40 reach the west and east ring lines (the rest are cut back at a join).

Runs
----

Both builds start from the synthesized netlist of r23, from before the
ctx_loader reset fix, with the 2,420 um core::

   make place BUILD=build/pdn40 CORE_SIDE=2420 FLOW_THREADS=4
   make place BUILD=build/pdn60 CORE_SIDE=2420 PAD_RING_DEPTH=380 FLOW_THREADS=4
   make ir-drop BUILD=build/pdnNN CHECK_DEF=build/pdnNN/def/placed.def CHECK_DIR=build/pdnNN/checks
   make tm2-spacing CHECK_GDS=build/pdnNN/def/placed.def

Placement met setup on both (pdn40 +0.204 ns, pdn60 +0.287 ns, no
unconstrained endpoint) at 51.8% and 51.5% utilization. IR figures are from
placement-estimated parasitics, before the clock tree. The workload case
reads the activity of the sign-off command's power run on r23, matched by
name.

Because pdn40 and pdn60 are two placements, we also widened the gap of pdn40
itself to 60 um in a scratch session (build/pdn60/same, not a flow step): the
core, its cells, rows and grid moved by (20, 20) um and every I/O cell 20 um
outward, a 20 um I/O filler closed each of the eight openings beside the
corners, and the joins were drawn again by the grid hook's procedure
(fingers 76.5 to 80.9 um long, ``check_power_grid`` clean). Only the gap and
the joins differ from pdn40.

.. code-block:: text

   pdn40  PASS  workload VDD drop 5.48 mV (0.508 % of 1.08 V, under 2.0 %; 1.25 times 4.39 mV)
   pdn40  PASS  workload VSS drop 4.73 mV (0.438 % of 1.08 V, under 2.0 %; 1.25 times 3.78 mV)
   pdn40  PASS  shift VDD drop 13.89 mV (1.286 % of 1.08 V, under 2.0 %; 1.00 times 13.89 mV) at _061382_
   pdn40  PASS  shift VSS drop 16.87 mV (1.562 % of 1.08 V, under 2.0 %; 1.00 times 16.87 mV) at _070579_
   pdn60  PASS  workload VDD drop 5.04 mV (0.466 % of 1.08 V, under 2.0 %; 1.25 times 4.03 mV)
   pdn60  PASS  workload VSS drop 9.39 mV (0.870 % of 1.08 V, under 2.0 %; 1.25 times 7.52 mV)
   pdn60  PASS  shift VDD drop 15.88 mV (1.470 % of 1.08 V, under 2.0 %; 1.00 times 15.88 mV) at _058359_
   pdn60  PASS  shift VSS drop 12.71 mV (1.177 % of 1.08 V, under 2.0 %; 1.00 times 12.71 mV) at _070498_
   pdn40 at 60 um  PASS  workload VDD drop 5.50 mV (0.509 % of 1.08 V, under 2.0 %; 1.25 times 4.40 mV)
   pdn40 at 60 um  PASS  workload VSS drop 4.77 mV (0.441 % of 1.08 V, under 2.0 %; 1.25 times 3.81 mV)
   pdn40 at 60 um  PASS  shift VDD drop 13.99 mV (1.296 % of 1.08 V, under 2.0 %; 1.00 times 13.99 mV) at _061382_
   pdn40 at 60 um  PASS  shift VSS drop 17.02 mV (1.576 % of 1.08 V, under 2.0 %; 1.00 times 17.02 mV) at remap20746

Results
-------

Worst pin, as the script reports it. r23 and r24 are routed and extracted,
the others placed.

===========================  =======  =======  =======  ==============  =======
Case                         r23      r24      pdn40    pdn40 at 60 um  pdn60
===========================  =======  =======  =======  ==============  =======
gap                          40 um    60 um    40 um    60 um           60 um
shift VDD, as recorded       0.96%    3.34%
shift VDD, fed at the pads   2.85%    3.34%    1.29%    1.30%           1.47%
shift VSS                    0.99%    1.20%    1.56%    1.58%           1.18%
workload x 1.25, VDD         0.22%    0.87%    0.51%    0.51%           0.47%
workload x 1.25, VSS         0.25%    0.25%    0.44%    0.44%           0.87%
shift power                  199 mW   222 mW   181 mW   181 mW          178 mW
===========================  =======  =======  =======  ==============  =======

The r23 and r24 workload figures are the recorded ones, with the old sources
on VDD. On the same placement the 60 um gap adds 0.10 mV to the worst VDD pin
and 0.15 mV to the worst VSS pin in shift, and 0.02 to 0.04 mV in the workload
case, within the 0.2 mV that the derived resistance allows. pdn60's own
placement moves the worst pins by up to 0.43 points either way, because they
are local peaks (flop clusters in the logic band, and in the workload case the
``test_clocks`` muxes at the west core edge, which drive whole clock nets
before the tree). The median cell shows the level of the whole core, which the
joins set:

===========================  =======  =======  =======  ==============  =======
Median cell drop in shift    r23      r24      pdn40    pdn40 at 60 um  pdn60
===========================  =======  =======  =======  ==============  =======
VDD                          25.9 mV  29.9 mV  3.5 mV   3.6 mV          3.6 mV
VSS                          5.8 mV   6.3 mV   3.2 mV   3.3 mV          3.3 mV
===========================  =======  =======  =======  ==============  =======

The 20 um of extra gap adds 0.1 mV to the median with the joins, against
4 mV on VDD without them. The maps of pdn40 and of pdn40 at 60 um cannot be
told apart: a warm area over the middle of the logic band and low drop at
every core edge. pdn60's is alike, with its peaks in other cells.

Checks
------

* The hook after the grid passed on both builds (12 of 12 pads joined, all
  shapes of VDD and VSS connected). On the same floorplan without the joins it
  fails, as it must: ``[ERROR PSM-0069] Check connectivity failed on VSS.``
* ``make tm2-spacing`` on each placed DEF: ``PASS  TopMetal2 wide-line
  spacing: 0 parallel runs over 50 um closer than 5 um``, closest parallel run
  beside a wide line 5.000 um (the gap between a pad's two fingers and
  between ring lines).
* The sign-off command's grid and macros checks pass on both placed layouts
  (``signoff run ... --only grid,macros -D build=build/pdnNN -D layout=placed``,
  11 of 11 items each). Its routing check on pdn40 finds 0 shorts, with the
  joins on the pads' pins; its rules item needs a routed layout and did not
  run.
* A scratch scan of the placed databases, within 100 um of each supply pad,
  found no VDD special shape overlapping a VSS one or closer to it than
  1.64 um on TopMetal1 or 2 um on TopMetal2.
* The router's checker (``drt::check_drc``) in a box round each join finds
  nothing as the router checks. With spacing between fixed shapes turned on,
  which the sign-off command leaves out, it marks one 0.5 um sliver on each
  of pdn40's two north VSS pads, beside the second finger and inside the
  pad's own TopMetal1 rail, where finger and rail are one piece of metal. It
  names an I/O filler 60 um away as the other shape, and marks nothing on
  pdn60. We have not found its cause.

Not run
-------

* No GDS was made from these builds, so the kit's DRC and density decks and
  LVS have not seen the joins, and the router's checker has seen them only
  without signal routing. On r23 the grid generator's own TopVia2 arrays sat
  on the pads' TopMetal1 rails in the same way, and r23 passed the kit's DRC.
  The joins add under 0.3% of the die to either top metal, against the
  decks' 70% maximum density.
* The joins have not been routed around, timed or extracted; the figures above
  are from placement. The IR maps are not committed, since neither build is
  the final layout. The maps of r23 in this folder were drawn with the old
  sources, and stay until the final layout's replace them.
* The current of each pad was not measured. The derivation assumes an equal
  share and gives a bound for twice that.
