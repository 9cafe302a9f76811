Integration notes
=================

Tevel-SRTP is a 3,120 um square die in IHP SG13G2 with 72 pads: 52 signal
pads and 20 supply pads, each with a 70 x 70 um bond pad on TopMetal2. The core
runs from 1.2 V and the pads from 3.3 V. These notes are for the package, board
and test engineers who connect it. The behaviour at the pins and in the ring
registers is specified in :doc:`interface`, and the timing budgets are
derived in :doc:`constraints`.

The final layout is r39 (release 2.2), built by ``make signoff`` from a clean
checkout of commit 54af772. The whole sign-off run on it gives SIGNOFF PASS
under the limits of both grades, and every script and simulation that ``make
signoff`` runs after it passes (run record 31). Each figure below names the
layout that it comes from.

Pinout
------

The table lists every pad in its place on the die: the south side from west
to east, the east and west sides from south to north, and the north side from
west to east. Bond pad centres are in um from the die's lower left corner.
``scripts/pinout.tcl`` writes the table from the final layout (``make
pinout``), so the pad order is that of the DEF which was signed off.

.. list-table:: Bond pads, layout r39
   :header-rows: 1

   * - Side
     - Pads
     - Pitch
     - Centre from the die edge
   * - south
     - 18
     - 134 um
     - 105 um
   * - east and west
     - 24 each
     - 102 um
     - 105 um
   * - north
     - 6
     - 365 um
     - 105 um

.. csv-table:: Pads of layout r39
   :file: pinout.csv
   :header-rows: 1
   :widths: 6 5 11 7 7 7 30 27

Inputs use the kit's input pad and outputs its 16 mA output pad. The six VDD
and six VSS core pads feed a TopMetal1 and TopMetal2 ring round the core, and
the four IOVDD and four IOVSS pads feed the pad ring. Every supply pad must be
bonded: the core's IR drop budget assumes all twelve core pads.

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - IOVDD
     - Temperature
   * - slow (setup and hold)
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical (power)
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast (hold)
     - 1.32 V
     - 3.6 V
     - -40 C (SRAMs characterized at -55 C)

.. list-table:: Power and static IR drop, layout r39
   :header-rows: 1

   * - Case
     - Figure
     - Source
   * - Core power, whole workload run (eight context loads, then 24
       back-to-back 1,200-byte packets over random streams)
     - 47.45 mW at the typical corner and 125 MHz
     - sign-off power check (bench run ``test=workload``),
       ``runs/power_r39.txt``
   * - Core power, the whole workload run at 117.5 MHz
     - 46.08 mW at the typical corner
     - ``make power-117``
   * - Core power, the workload's traffic interval (464.3 to 726.9 us)
     - 73.04 mW at the typical corner and 125 MHz
     - ``make power-traffic``, ``runs/power_r39_traffic.txt``
   * - Core power, the traffic interval at the slow corner
     - 61.0 mW
     - ``make ir-drop`` (workload case)
   * - Core power, scan shift with all four groups at 50% flop toggle
     - 219.0 mW at the slow corner
     - ``make ir-drop`` (shift case)
   * - IR drop, 1.25 times the traffic interval
     - VDD 0.309%, VSS 0.345%, limit 2% per rail
     - ``make ir-drop``
   * - IR drop, scan shift
     - VDD 1.694%, VSS 1.836%
     - ``make ir-drop``

The functional IR case takes the workload's traffic interval, where packets
follow back to back, because the context loads at the start of the run
dilute the whole run's average. ``make ir-drop`` feeds each supply pad at its
bond-side pin, so the drop includes the pad ring's rails and the drawn joins
from every supply pad to its ring line (``runs/12_supply_joins.rst``). Every
case is within the limit, with shift on VSS the closest. The sign-off
command's own IR check reads 1.325 mV (0.110%) at the whole run's power. It
leaves out the pads' own current. The I/O supply IOVDD is not analysed.

Power-up and reset
------------------

The chip has no power-on reset, and the tag memory holds random data after
power-up. We assume this sequence:

#. Hold ``test_mode``, ``scan_en`` and ``mbist_mode`` low and all three resets
   low while the supplies come up. ``test_mode`` and ``scan_en`` stay tied low
   in the system.
#. Start ``core_clk``, ``rx_clk`` and ``ring_clk``. Every reset is taken in
   synchronously, so the clocks that it reaches must run for its whole length.
#. Keep each reset low for at least its minimum length after its clocks run,
   then release the resets in any order.
#. Keep ``ring_in`` idle (00) for 4 ``ring_clk`` cycles after ``ring_rst_n``
   rises, because the ring leaves reset 3 cycles after the pin.
#. Read ``ID`` over the ring, then clear the tag memory, either by writing zero
   to all 512 tag rows or by one pass through memory test mode (below).
#. Load the stream contexts and their tag slots. Traffic may start at once.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
     - Clears
   * - ``core_rst_n``
     - 400 ns
     - ``core_clk``, ``rx_clk``, ``ring_clk``
     - core logic, statistics, both link FIFOs, the ring handshake
   * - ``link_rst_n``
     - 400 ns
     - ``rx_clk``, ``core_clk``
     - both link interfaces and both FIFOs
   * - ``ring_rst_n``
     - 400 ns
     - ``ring_clk``, ``core_clk``
     - the ring interface and its handshake

The 400 ns cover three stages of the slowest clock (``ring_clk``, 120 ns) and
the return of each handshake through a second synchronizer. Memory contents
survive every reset. The effect of each reset alone on packets in flight is
given in :doc:`interface`.

Link timing
-----------

Both links run at 100 MHz from the FPGA's ``rx_clk``. The chip returns it as
``tx_clk`` with the transmit data. Budgets count at the chip's pins from the
clock edge at its own pin, so board skew between a clock and its data counts
against the far end's share. The timing assumes 10 pF on every output, a
driver as strong as ``sg13g2_buf_8`` on every input, 5% OCV, 250 ps of setup
and 50 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Signals
     - What the far end must meet at the chip's pins
   * - ``rx_data``, ``rx_valid``, ``rx_last`` into the chip
     - change only from 0 to 4.5 ns after each rising ``rx_clk`` edge
   * - ``rx_ready`` out of the chip, against ``rx_clk``
     - sampled with at most 4.0 ns of setup before the next ``rx_clk`` edge and
       no hold after it
   * - ``tx_data``, ``tx_valid``, ``tx_last`` out of the chip, against
       ``tx_clk``
     - sampled with at most 4.0 ns of setup before the next ``tx_clk`` edge and
       no hold after it
   * - ``ring_in`` into the chip
     - change only from 0 to 20 ns after each rising ``ring_clk`` edge
   * - ``ring_out`` out of the chip
     - sampled with at most 20 ns of setup before the next ``ring_clk`` edge
       and no hold after it

Every port meets these budgets on r39 in every mode and corner. In setup the
closest port is ``rx_ready``, whose path is also the worst setup path of the
chip. In hold the closest port is ``scan_en`` in capture at the fast corner.

.. list-table:: Port margins, layout r39
   :header-rows: 1

   * - Check
     - Worst
     - Source
   * - setup at the slow corner, every port
     - +0.210 ns (``rx_ready``)
     - ``runs/timing_summary.rst``, func and mbist
   * - hold at the slow and fast corners, every port
     - +0.291 ns (``scan_en``, capture, fast corner)
     - ``ports.tsv`` of every mode and corner

``make timing-reports`` writes each port's own slack to ``ports.tsv`` of each
session in ``build/flow/timing``. In func ``rx_data[7:0]`` also reach the scan
inputs of registers on other clocks, and for those pins ``ports.tsv`` gives
that path, into a ``core_clk`` register under its ``set_max_delay`` bound.
The receive setup margin is therefore read at the data pins of the receive
registers in ``setup_endpoints.tsv``.

``tx_ready`` and ``mbist_mode`` are synchronized inside the chip and may come
from any clock. Flow control on both links has an 8-word skid: the FPGA must
stop within 8 words after ``rx_ready`` falls at its pins, and the chip sends at
most 8 words after the ``rx_clk`` edge at which it first sees ``tx_ready`` low.
The FPGA may send receive aborts at any time and in any number, also while
``rx_ready`` is low, since they do not count against the skid.
The output pad takes about 4.4 ns into 10 pF at the slow corner, so a heavier
board load eats directly into the ``rx_ready`` margin.

Scan test
---------

Scan test uses the functional pins. The tester raises ``test_mode`` and drives
the ``core_clk`` pad at 100 MHz (``test_clk``). The chip divides it into four
25 MHz shift clocks, whose rising edges fall at 0, 10, 20 and 30 ns of each
40 ns tester cycle, and each clock shifts one group of two chains. With
``test_mode`` high every reset pad drives its registers directly, and the
``rx_clk`` and ``ring_clk`` pads are not used.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Group
     - Scan in
     - Scan out
   * - 0
     - 0
     - ``rx_data[0]``
     - ``tx_data[0]``
   * - 1
     - 0
     - ``rx_data[1]``
     - ``tx_data[1]``
   * - 2
     - 1
     - ``rx_data[2]``
     - ``tx_data[2]``
   * - 3
     - 1
     - ``rx_data[3]``
     - ``tx_data[3]``
   * - 4
     - 2
     - ``rx_data[4]``
     - ``tx_data[4]``
   * - 5
     - 2
     - ``rx_data[5]``
     - ``tx_data[5]``
   * - 6
     - 3
     - ``rx_data[6]``
     - ``tx_data[6]``
   * - 7
     - 3
     - ``rx_data[7]``
     - ``tx_data[7]``

The other link and ring pins belong to group 3 and are inputs and outputs of
its registers in both scan modes. A load takes at least as many tester cycles
as the longest chain holds flops, and a shorter load leaves the last flops of
that chain unloaded.

.. list-table:: Chains of layout r39
   :header-rows: 1

   * - Figure
     - r39
     - Source
   * - flops in each chain
     - 1,215 to 1,216 (9,724 in all)
     - ``make chain-check``, ``make scan-sim``
   * - lockup latches
     - 2
     - ``make chain-check``
   * - tester cycles for one load
     - at least 1,216 (48.6 us)
     - longest chain

Test-mode entry and shift:

#. With the resets high, raise ``test_mode`` and ``scan_en`` between two rising
   edges of ``core_clk`` (the scan bench raises them 2 ns after one). The
   divider leaves reset there, so the first ``core_clk`` edge after it is the
   first edge of ``shift_clk0``, and group g's edges follow g x 10 ns later.
#. Allow two tester cycles for ``scan_en`` to reach every group.
#. Change each scan input at most 20 ns after its group's rising edge. It is
   sampled at the group's next edge. Strobe each scan output in the last 20 ns
   before its group's next rising edge.

Capture: lower ``scan_en`` at most 20 ns after a rising edge of ``shift_clk0``
(the scan bench uses 15 ns). The chip samples it at the next ``shift_clk0``
edge and passes it from group to group on each group's falling edge, so every
group makes the same number of shifts and then exactly one capture, at its own
edge. Raise ``scan_en`` again in the same way one tester cycle later. In
capture ``rx_data[7:0]`` carry receive data into the group 3 registers, and
the scan inputs of groups 0 to 2 are not sampled. The resets move only between
patterns.

``make scan-sim`` flushes random bits through every chain of the final
netlist and runs one load, capture and unload in this way. Every unloaded
captured bit is compared with what its flop should have taken, which is the
value at its ``D`` pin, or its loaded bit where a clock gate stayed closed.
The simulation fails unless every group makes the same number of shifts and
then one capture in the load. It passes on r39, where all 9,724 captured bits
agree and 296 of the 680 clock gates are open in capture (run record 31).

Memory test over the ring
-------------------------

The fourteen SRAMs are tested with March C- through the register ring. ``STATUS``
is register 01 and ``BIST_START`` register 02, as in :doc:`interface`.

#. Raise ``mbist_mode``. The chip stops taking packets, finishes those it
   holds, and then sets ``STATUS`` bit 1 (drained). ``rx_ready`` falls once the
   receive FIFO fills.
#. Write ``BIST_START``. ``STATUS`` bit 2 is set while the test runs.
#. Poll ``STATUS`` until bit 3 (done) is set. The test makes 10 accesses to
   each of the 512 rows, about 5,140 core cycles (41 us at 125 MHz).
#. ``STATUS`` bit 4 is set if any memory failed, and bits 29:16 name the
   failing memories, one bit each. Bit 16 + n is memory select n of the ring's
   memory addresses: 0 and 1 the key memories, 2 and 3 the salt memories, 4 to
   8 the hash memories, 9 and 10 the sequence memories, 11 the tag memory, and
   12 and 13 the two packet buffers. The test may be started again while
   ``mbist_mode`` stays high.
#. Lower ``mbist_mode``. The chip clears every tag slot (``STATUS`` bit 5 is
   set meanwhile) and then takes packets again.
#. Reload every context, because the test overwrote them.

Memory reads and writes over the ring are refused with an error response
while memory test mode is seen, so a failing memory is identified by its
``STATUS`` bit, not by reading it back. ``make mbist-sim`` runs the test on the
final netlist, with every memory good and then with one of four faults. On
r39 it passes all 14 memories and flags each fault in its own memory.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views``
(``VIEWS_DIR`` and ``BUILD`` point it elsewhere). A file ``manifest.txt``
gives each view's size and SHA-256, the commit of the scripts that wrote them
(with the tracked files that differed from it, if any), and the checksums of
the DEF, GDS and SPEF that they came from. No view carries the time at which
it was written. The GDS has its library and structure times at zero and each
SPEF has an empty ``*DATE``, so every build from the same layout gives the
same checksums, and the manifest can confirm a file that an integrator holds.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tevel_chip.gds``
     - final layout with seal ring and fill
   * - ``tevel_chip.lef``
     - abstract: 3,120 x 3,120 um, signal pins on Metal5 at the I/O cells' pad
       pins, supply pins on TopMetal2 at the bond pads
   * - ``tevel_chip.v``
     - final netlist, without bond pads, corners and pad fillers
   * - ``tevel_chip_CORNER.lib``
     - timing model of mode func at the slow, typical and fast corners
   * - ``tevel_chip_CORNER.spef``
     - the sign-off command's extraction at each corner, with an empty
       ``*DATE``
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``, ``scan.sdc``
     - constraints of the four modes, as committed (``shift`` and ``capture``
       read ``scan.sdc``, ``mbist`` reads ``func.sdc``, from their own folder)

Each timing model is written in a session of its own with one corner loaded,
from the final layout with the sign-off SPEF, from ``func.sdc`` without its
driving cell and without OCV derates, which the integrator applies. A
``set_max_delay -ignore_clock_latency`` bound counts no clock insertion, while
a model's setup arc has the capture clock's insertion taken off. The setup
arcs of inputs under such a bound (the resets, ``tx_ready``, ``mbist_mode``
and the scan-input paths from ``rx_data[7:0]`` into ``core_clk`` registers)
are therefore taken from a second model written with ideal clocks
(``flow/views_bound_arcs.py``). Used with the same bounds, they give the
chip's own slack. Used against a clock, they are pessimistic by the
insertion. The test modes are timed with their SDC on the netlist and SPEF.

``make views-check`` checks the views against each other. It runs in
``make signoff`` after the views.

* The LEF's outline equals the GDS top cell's bounding box, every LEF pin
  shape holds a GDS label of its name on its layer, and the LEF's signal pins
  equal the netlist's ports with their directions.
* OpenSTA reads each Liberty model. Its setup and hold slack from every
  input to every clock and from every clock to every output must agree
  within 50 ps with flat timing of the netlist and SPEF at the same corner
  under ``func.sdc`` without derates. 50 ps is the hold uncertainty, the
  smallest margin that the constraints keep. Where the model gives less
  setup slack than the netlist it may do so by up to the setup uncertainty,
  250 ps, because the model writer calculates the transmit pads' delays with
  its own delay calculator (run record 28). The check passes on r39.
* Each mode's SDC loads on the final netlist with no name that matches
  nothing.
* Every file still matches the manifest.
* No view carries a time stamp. The GDS library and structure times must be
  zero, each SPEF's ``*DATE`` must be empty, and no other view may have a
  date or a time of day in its first 40 lines.

``make timing-reports`` times every mode at the slow corner for setup and hold
and at the fast corner for hold, one OpenSTA session for each, and writes the
full reports and every endpoint's slack to ``build/flow/timing``. It writes
``runs/timing_summary.rst`` and fails when a worst slack differs from the
sign-off command's own figure for the same layout.
