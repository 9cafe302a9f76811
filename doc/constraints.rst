Timing constraints
==================

Tevel-SRTP is timed in four modes, each with its own SDC in ``constraints/``.
The functional and memory BIST modes run three asynchronous clocks, and the two
scan modes run one tester clock and the four shift clocks divided from it. The
sign-off configuration ``signoff/implementation.toml`` names the files.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - test_mode
     - scan_en
     - mbist_mode
   * - func
     - ``func.sdc``
     - 0
     - 0
     - free (asynchronous)
   * - mbist
     - ``mbist.sdc`` (reads ``func.sdc``)
     - 0
     - 0
     - 1
   * - shift
     - ``shift.sdc`` (reads ``scan.sdc``)
     - 1
     - 1
     - 0
   * - capture
     - ``capture.sdc`` (reads ``scan.sdc``)
     - 1
     - free (timed)
     - 0

Only ``func.sdc`` stands alone, because synthesis reads it. The memory BIST mode
differs from func only in holding ``mbist_mode`` high. Its entry and exit are
timed in func, where the pad is an asynchronous input.

Every mode uses 250 ps of setup and 50 ps of hold uncertainty on every clock and
derates cells and nets by 5% early and late. Each input is driven by a
``sg13g2_buf_8``, the strongest mid-size buffer, into the pad's own pin, and each
output carries the 10 pF board load.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Modes
   * - ``core_clk``
     - port ``core_clk``
     - 8.0 (125 MHz grade), from ``design.json``
     - func, mbist
   * - ``rx_clk``
     - port ``rx_clk``
     - 10
     - func, mbist
   * - ``tx_clk``
     - port ``tx_clk``, generated from ``rx_clk``
     - 10
     - func, mbist
   * - ``ring_clk``
     - port ``ring_clk``
     - 40
     - func, mbist
   * - ``test_clk``
     - port ``core_clk``
     - 10
     - shift, capture
   * - ``shift_clk0`` to ``shift_clk3``
     - divider registers in ``test_clocks``, from ``test_clk``
     - 40, rising at 0, 10, 20, 30 ns
     - shift, capture
   * - ``tx_clk``
     - port ``tx_clk``, generated from ``shift_clk3``
     - 40
     - shift, capture

The clock muxes at the group roots need no clock of their own, because case
analysis on ``test_mode`` leaves one input live in every mode. The shift clocks
are created on the divider registers' outputs and not on the muxes, since the
scan enable registers of ``test_clocks`` are clocked from those nets directly.
The tree builder must not be given ``scan.sdc``, as a generated clock on a
divider's own output stops it. The flow builds its tree from ``func.sdc``.

In func, ``test_mode`` low holds every register of ``test_clocks`` in reset. The
timer carries no constant through a register, so ``func.sdc`` sets their outputs
to 0 by case analysis. Otherwise the scan enable registers would count as
unclocked.

Port budgets
------------

Every budget counts from the clock's edge at its own pin, as the board sees it,
and not from the mean arrival at the registers. The SDC therefore gives each
port delay with ``-clock`` alone and no reference pin, and the clock tree's
insertion counts against the budget. That has two consequences that the layout
must meet: inputs need hold delay of about the tree's insertion at the fast
corner, and ``rx_ready`` needs a register on a short clock branch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns, min / max)
     - Output (ns, min / max)
   * - ``rx_data``, ``rx_valid``, ``rx_last``
     - rx_clk
     - 0 / 4.5
     -
   * - ``rx_ready``
     - rx_clk
     -
     - 0 / 4.0
   * - ``tx_data``, ``tx_valid``, ``tx_last``
     - tx_clk
     -
     - 0 / 4.0
   * - ``ring_in``, ``ring_out``
     - ring_clk
     - 0 / 20
     - 0 / 20
   * - resets, ``tx_ready``, ``mbist_mode``
     - none (asynchronous)
     - see below
     -

The 16 mA output pad's Liberty allows 0.66 to 2.6 pF, below the board's 10 pF,
while its delay tables reach 15 pF. The output pads' board pins are listed in
the sign-off configuration, so that their load is held to the tables' range.

We take these figures from the slow-corner Liberty (1.08 V, 125 C) for the
estimates below.

.. list-table::
   :header-rows: 1

   * - Element
     - Slow (ns)
     - Fast (ns)
   * - board driver and input pad
     - 0.25
     - 0.10
   * - register clock to output
     - 0.40
     - 0.20
   * - output pad into 10 pF
     - 4.37
     - 1.86

Receive data
~~~~~~~~~~~~

``rx_data`` is valid from 4.5 ns after the ``rx_clk`` edge at the pin, so the
input registers have 10 − 4.5 − 0.25 = 5.25 ns for the pad and the wire, plus
the ``rx_clk`` insertion, which helps setup. For hold, the data may change at
the pin edge itself, so every input path needs a delay of about the
``rx_clk`` insertion at the fast corner, with 5% added for the derate.

Ready signals
~~~~~~~~~~~~~

``rx_ready`` must be at the pin 10 − 4.0 − 0.25 = 5.75 ns after the ``rx_clk``
edge. The output pad alone takes 4.37 ns at 10 pF, so the register that launches
it sits beside the ``rx_clk`` and ``rx_ready`` pads on its own branch of
``rx_clk`` of at most 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - ns
   * - ``rx_clk`` driver and input pad
     - 0.25
   * - short branch to the ``rx_ready`` register
     - 0.30
   * - clock to output
     - 0.40
   * - output pad into 10 pF
     - 4.37
   * - sum, with the 5% late derate
     - 5.59
   * - required
     - 5.75
   * - slack
     - 0.16

With the full tree of about 1.5 ns the slack would be about −1.1 ns. The
register is clocked apart from the tree's mean on purpose, so it is listed as a
pin-timing offset in the sign-off configuration.

``tx_ready`` comes back over the round trip of the ``tx_clk`` output pad
(4.37 ns), the far end's 4.5 ns and the ``tx_ready`` input pad, about 9.5 ns of
the 10 ns period before any clock insertion. It cannot be captured in one cycle,
so it is synchronized into ``rx_clk`` with two stages, and the 8-word skid
covers the delay. Its wire to the first stage is bounded by one ``rx_clk``
period.

Forwarded transmit clock
~~~~~~~~~~~~~~~~~~~~~~~~

``tx_clk`` is a generated clock on its port, so ``tx_data`` counts from the
``tx_clk`` pin and both output pads cancel, apart from their derates. Setup has
about 4.7 ns to spare. Hold is tight, because the derate makes the clock's pad
0.44 ns later than the data's at the slow corner. With L the data launch's
insertion and F the forwarded clock's, both counted beyond their last shared
buffer,

    0.95 (L + 0.40 + 4.37) ≥ 1.05 (F + 4.37) + 0.05, or 0.95 L − 1.05 F ≥ 0.11 ns

at the slow corner, and 0.05 ns at the fast one. The ``tx_clk`` pad must
therefore leave the ``rx_clk`` tree no later than the branch that clocks the
transmit output registers.

Asynchronous inputs and crossings
---------------------------------

The core period is given once, as ``core_clk``'s entry in ``design.json``.
``constraints/core_period.tcl`` reads it for every mode, and the hand-off copies
of the SDC files set it as a plain value, so that each stands alone.

Every crossing and every asynchronous input has a maximum delay that ignores
clock latency, and no hold check. No path is cut outright and no clock groups
are declared.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound (ns)
     - Reason for the value
   * - ``core_rst_n``, ``link_rst_n``, ``ring_rst_n``
     - first stage of each ``reset_sync``
     - core period
     - the synchronizers of one reset see its edge at most one core cycle apart
   * - ``tx_ready``
     - ``link_tx`` synchronizer
     - 10.0
     - one ``rx_clk`` period, so the first stage keeps its resolution time
   * - ``mbist_mode``
     - core synchronizer
     - core period
     - one core period
   * - rx_clk and core_clk, both ways
     - FIFO pointers, alive flags and words
     - core period
     - the shorter period, so Gray pointer bits arrive within one cycle of each other
   * - ring_clk and core_clk, both ways
     - handshake request, acknowledge and held words
     - core period
     - the shorter period
   * - ``rx_data[7:0]``
     - scan input (SCD) of each chain's first flop in ``core_clk``
     - 10.0
     - the scan enables are held low in this mode, so the wire carries no data; one ``rx_clk``
       period keeps it timed and leaves room for the delay that shift-mode hold needs on it

The 400 ns minimum reset length of the specification covers three stages of the
slowest clock and the handshake's return, so the bound on the raw reset wire
only keeps the synchronizers of one reset together.

Scan shift and capture
----------------------

The tester drives ``core_clk`` at 100 MHz. ``test_clocks`` divides it by four,
and group g rises 10 ns after group g − 1, so each of the four groups switches in
its own quarter of the 40 ns shift cycle. Between groups a path has at least
10 ns for setup (from group g to group g + 1, and from group 3 to group 0), and
a hold check has about 10 ns less the difference in tree insertion. Within one
group, the core tree and the ``rx_clk`` and ``ring_clk`` trees behind group 3's
muxes are timed as one clock, with lockup latches where a chain changes tree.

``scan_en`` is sampled on ``shift_clk0`` and relaunched on the falling edge of
each group's clock, so a group's scan enable changes 20 ns ahead of its next
rising edge. The sampling register is clocked straight from the divider, ahead
of the group's mux and tree, so it is listed as a pin-timing offset like the
``rx_ready`` register. Each pin in test mode changes at most 20 ns after the edge of the
group that it serves and is strobed 20 ns before the next one.

.. list-table::
   :header-rows: 1

   * - Pins
     - Shift
     - Capture
   * - ``rx_data[2g]``, ``rx_data[2g+1]`` (scan in of chains 2g and 2g+1)
     - shift_clk g
     - shift_clk3 (functional receive data)
   * - ``tx_data[2g]``, ``tx_data[2g+1]`` (scan out)
     - shift_clk g
     - shift_clk g
   * - other link pins, ``ring_in``, ``ring_out``, ``tx_ready``
     - shift_clk3
     - shift_clk3
   * - ``scan_en``
     - held at 1
     - shift_clk0
   * - resets
     - asynchronous, 20 ns
     - asynchronous, 20 ns

We time the two modes differently because a scan flop's two inputs matter in
different cycles.

* In shift, ``scan_en`` stays high for the whole load and unload. The timer
  does not pass the pad's constant through the sampling registers, so
  ``shift.sdc`` holds the four group scan enables at 1 as well. The clock gates
  then stay open, and the enable network, which does not switch in shift, is
  timed in capture. The kit's scan flop checks setup on D whatever its enable,
  so the functional paths stay timed at the staggered edges. Only the receive
  data pins of scan groups 0 to 2 have to be cut from the receive registers,
  which run on ``shift_clk3``, since those pins follow their own group's clock.
* In capture, ``scan_en`` is left free, so the group scan enables are timed
  from their falling-edge launch, and the functional paths between groups are
  timed at the staggered edges. The scan inputs of groups 0 to 2 share pins with
  the receive data and are not sampled at a capture edge, so their paths to
  those groups are false in capture. Their next sampling edge is a shift edge,
  which mode shift times.

With ``test_mode`` high every ``reset_sync`` passes its pad straight to the
reset pins, which then reach every register of the domain. The tester moves the
resets only between patterns, so they keep the scan pins' 20 ns as a bound and
have no hold check.

Until the chains are stitched, the RTL's stand-in passes each scan input
straight to its scan output, and that path misses its 40 ns budget in both scan
modes by about 6 ns. It disappears when the stitching connects the chain ends.

What was checked
----------------

The early sign-off run on the synthesized netlist passes its constraint checks
in all four modes. It judges periods, uncertainty, derates, port budgets as
written, drivers, loads, completeness and the exceptions' reasons, but no
slack, since clocks are ideal there. The crossing check passes on the same
netlist, with the scan chains not yet inserted. Slack against these budgets is
judged only by the whole sign-off run on the routed layout. On the final layout
r32 (commit 1d624b7) that run passes the same checks in all four modes and
meets every budget with its own extraction and 5% OCV. Its worst setup slack
is +0.224 ns (func and mbist at the slow corner), and its worst hold slack is
+0.060 ns (shift at the fast corner). ``signoff/pending`` lists no miss.
