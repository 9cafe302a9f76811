Closing timing and the netlist checks
=====================================

Layout r19 left one setup miss on a BIST compare path, a hold miss at a scan
input, and a netlist that the sign-off command could not read. Runs r20 to r22
rebuilt the layout from synthesis with the fixes below, and each was judged by
sign-off's slack, equiv, crossings, routing, electrical and clocks checks.

BIST compare
------------

On r19 the path from ``u_mbist.bist_expect`` to a wrapper's mismatch flop
crossed the die and missed setup by 0.227 ns. The controller now launches the
compare strobe and the expected bit one cycle ahead, and each SRAM wrapper
registers them beside its macro (28 flops). On r20 the path was gone, and the
worst BIST path was the wrapper's own compare, from the read register to the
mismatch flop (-0.205 ns), through weak cells on long wires.

Timing the ECO round with sign-off's parasitics
-----------------------------------------------

The ECO round had read that compare path 0.41 ns better than sign-off. Two
causes were found.

* The round extracted the layout itself, with other via resistances and
  rules than the sign-off command.
* ``read_spef -corner`` reached only the default scenes of the first mode, so
  the functional scenes were timed without routed parasitics. A stand-alone
  session with the functional constraints and sign-off's SPEF read the r21
  address path at -0.118 ns, as sign-off did (-0.116 ns), while the round
  read +0.29 ns.

The Makefile now writes the routed DEF, runs ``signoff --only parasitics -D
layout=route`` on it, and the round gives each of its six scenes (shift,
capture and func, slow and fast) the SPEF of its corner. On r22 the round
started from -0.01 ns instead of +0.29 ns.

.. code-block:: text

   r21  fail setup/func/slow_1p08V_125C: -0.11612 ns, u_core.u_ctx_lookup.ctx_addr[6]
        to u_core.u_ctx_hash2.u_macro/A_ADDR[6]
   r21  fail hold/shift/fast_1p32V_m40C: -0.10111 ns, rx_data[5] to
        u_core.u_ctx_hash2.rdata[5]$_DFF_PP0_/SCD
   r22  PASS  slack  80 of 80; setup_slack_ns=0.20934 hold_slack_ns=0.11082

Scan order and port pins
------------------------

The scan stitch ran in the hook after the skip-IO placement, where no flop has
a place yet (FLW-0176: 9,683 of 9,683 scan flops unplaced), so the chain order
and the group balance followed no layout. It now runs after global placement,
behind the clock-root hook. Each signal port now has one pin, on the Metal5
shape of its I/O cell's pad pin, so no port lies above the signal layers and
the router's checker sees one pin a port.

Netlist checks
--------------

With the lockup nets named apart from their latches, sign-off read the final
netlist for the first time. Three findings followed.

* The tx_clk tap sat below an odd number of inverter levels of the rx_clk
  tree, so the forwarded clock left in opposite phase. equiv showed tx_clk
  differing, and the power workload stopped on it. The tree stage now moves
  the tap up the tree until it is in phase.
* The scan flops' enables come from the scan enable registers of
  ``test_clocks``, which test_mode = 0 holds cleared. Sign-off now compares
  the layout with those enables held low, and 9,646 registers that differed
  compare equal.
* In capture, the crossings check takes rx_data as asynchronous, because of
  the false paths to groups 0 to 2, and the scan multiplexer in the tx_ready
  synchronizer follows the group 3 scan enable register. Both are listed with
  their reasons.

Results
-------

========================  ===================  ===================  ===================
Check                     r20                  r21                  r22
========================  ===================  ===================  ===================
setup, func and mbist     -0.205 ns, 2 ends    -0.116 ns, 2 ends    met (+0.209 ns)
hold, shift               met                  -0.101 ns, 3 ends    met (+0.111 ns)
equiv                     9,646 registers      passed               passed
routing                   passed               passed               passed
crossings                 not run              13 of 15             16 of 16 (listed)
========================  ===================  ===================  ===================

Global routing of r22 ends 1,098 tracks over the adjusted capacity on 728
edges, all within the layers' real tracks, mostly vertical in the gaps between
the core edge and the west and east pads. Detailed routing finishes with no
violation. Core utilization is 51.42%, hold buffers take 2.08% of the cell
area, and TopMetal2 spacing passes (``make die-util hold-buffers
tm2-spacing`` on r22).

Clock roots
-----------

The tree builder took the four divider registers for sinks of core_clk and
balanced them against the group trees: 12 buffers, about 1.9 ns, stood in
front of the divider, and the common trunk ran 500 um east and back before
the core clock muxes. The shift clocks then reached their flops 4.9 to 5.7 ns
after the pad (r20). After the tree is built, the stage now drives the
divider and the muxes from two buffers beside the core_clk pad, and balances
the three shift_clk3 branches (core group 3, rx_clk and ring_clk muxes) with
buffers and a delay cell on their shift inputs only. The functional trees are
unchanged.

Layout r23 and the whole sign-off run
-------------------------------------

Layout r23 carries these changes and the new fill, which now covers the SRAM
strips on Metal5 and the top metals and fills the gaps between routes. The
whole sign-off run and ``make signoff`` on it gave:

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  clocks       44 of 44 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed       power_mw=78.619
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          24 of 24 items passed
   OPEN  mutants      1 of 2 items passed       25 of 30 caught (bar 85%)
   FAIL  drc          3 of 4 items passed       only the stale pending row
   ERROR record       runs/signoff.csv had no row yet
   figures: setup_slack_ns=0.20752 hold_slack_ns=0.052403 synth_cells=46156

The drc row was removed from pending and the figures were recorded by a second
whole run (``--record``). The project's scripts on r23:

==========================  ==========================  ============
Script                      Figure                      Limit
==========================  ==========================  ============
die-util                    51.46%                      52% +- 2
hold-buffers                2.15% of cell area          10%
tm2-spacing                 no run under 5 um           5 um
clock-tree, slow            2.94 ns, skew 0.30 ns       3.5, 0.6 ns
ir-drop, workload x 1.25    VDD 0.22%, VSS 0.25%        2%
ir-drop, shift              VDD 0.96%, VSS 0.99%        2%
chain-check, scan-sim       8 chains, 0.16% apart       5%
mbist-sim, reset-xcheck     passed
views                       written
==========================  ==========================  ============

Global routing of r23 ends 1,360 tracks over the adjusted capacity on 767
edges, none over the real tracks, and detailed routing is clean. This stays
open in ``signoff/pending``.

The pad gap and layout r24
--------------------------

Most of r23's global-route overflow was vertical, in the 40 um between the
I/O cells and the core on the west and east sides, where pad nets run along
the core edge past the SRAM strips. A trial at global route with a 60 um gap
(x6, same netlist and core) ended 52 tracks over on 49 edges, scattered in
the logic band, against 1,360 on 767, and was built to the end as r24 on a
3,200 um die.

.. code-block:: text

   r23  [INFO GRT-9010] 767 gcell edges exceed the adjusted capacity by 1360 tracks; all have free tracks.
   r24  [INFO GRT-9010] 49 gcell edges exceed the adjusted capacity by 52 tracks; all have free tracks.

The whole sign-off run on r24 ended SIGNOFF OPEN (28 passed, mutants open;
setup +0.201 ns, hold +0.011 ns), but the project's IR drop script failed in
shift on VDD.

.. code-block:: text

   r24  FAIL  shift VDD drop 36.10 mV (3.342 % of 1.08 V, under 2.0 %)
   r24  PASS  workload VDD drop 9.36 mV (0.867 % of 1.08 V, under 2.0 %; 1.25 times 7.49 mV)
   r23  PASS  shift VDD drop 10.40 mV (0.963 % of 1.08 V, under 2.0 %)

The map shows the whole core about 28 mV down, with the same local peak as
r23 on top, so the loss lies between the VDD pads and the core ring, whose
joins now cross 60 um instead of 40. This was not looked into further, and
the gap went back to 40 um: r23 stays the layout of record, and its overflow
stays open in ``signoff/pending``. A wider gap needs the pad joins of the
ring checked, which ``make ir-drop`` shows at once.
