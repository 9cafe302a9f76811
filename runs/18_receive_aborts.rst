Receive aborts in one period of rx_ready low
============================================

Release 1.0 (commit ``1d624b7``) writes every receive abort into the receive
FIFO as an entry of its own. ``rx_ready`` falls at 11 free entries, two words
are already on their way and the skid brings 8 more, so one entry is left for
an abort in each period of ``rx_ready`` low (see the record "Random start state
and resets across the crossings", section "Receive abort with rx_ready low"). A
second abort that ends a packet begun in the same period finds the FIFO full
and is lost. The chip then takes the next descriptor as a word of the cut
packet, and the next good packet is dropped with it. Release 1.1 honours every
abort, as the interface specification now states in section "Abort". The RTL
change is ``eco/rx_abort_rtl.patch``. This record covers the bench case for the
new rule, which is ``eco/rx_abort_bench.patch`` (commit ``bab6ec4``).

Bench changes
-------------

* The far end of the bench sends abort markers and idle cycles in any cycle,
  also while ``rx_ready`` is low after the skid. Before, a marker waited for the
  skid rule like a word. Random gaps no longer fall inside a held marker, so a
  held marker stays one abort.
* The bench cuts a run of receive link transfers into packets by the link
  rules: a packet ends at its last word or at an abort, a marker held for
  several cycles is one abort, and an abort with no packet in progress is
  ignored. Each packet is enqueued with the outcome that this gives. A whole
  packet gets the output or drop reason of the bench's model, a misplaced last
  gets ``DROP_FRAME`` and a packet ended by an abort gets ``DROP_ABORT``. The
  aborted packets of the ``drops`` run go through the same path.
* The reference model already honoured every abort. Its tests gain one of the
  same shape: three packets begun and aborted in a row among repeated aborts,
  then a whole packet. A copy of the model that ignores every abort after the
  second fails it (``got ['ABORT', 'FRAME']``).

The case
--------

The case is part of the ``backpressure`` run, after its first part. It has
three periods of ``rx_ready`` low. In each, the transmit link is held until two
packets wait in the slots, so the core reads no more entries. Aborts with no
packet in progress then fill the receive FIFO, one entry each, until
``rx_ready`` falls (22 markers). The period's transfers follow, and their words
use up the 8-word skid.

.. list-table::
   :header-rows: 1

   * - Period
     - Transfers after ``rx_ready`` falls
     - Aborts that end a packet
   * - two aborts
     - abort, idle, packet A (4 words), abort, packet B (4 words), marker held
       for 3 cycles, good packet
     - 2
   * - three aborts
     - packet A (2 words), marker held for 2 cycles, B (3 words), abort,
       C (3 words), abort, idle, abort, good packet
     - 3
   * - three aborts, then a packet in the skid
     - abort, idle, A (2 words), abort, B (descriptor alone), abort,
       C (2 words), marker held for 3 cycles, good packet with its first
       3 words in the skid
     - 3

Every packet begun in a period is begun after ``rx_ready`` fell. The good
packet follows the last abort at once, in the first cycle that the skid rule
allows. The case fails if the skid is not used up with ``rx_ready`` still low.
After each period the transmit link is released, and the case checks every
packet's outcome (the good packet must come out with its tag, the others must
not come out) and all ten statistics counters, ``DROP_ABORT`` among them. The
sequence rows of both streams are read back at the end.

Failing run on release 1.0's RTL
--------------------------------

The bench patch alone was applied to a copy of the sources, and a copy of the
sign-off configuration named that copy's design file:

.. code-block:: text

   make eco-src ECO_SRC=build/bench_abort/src_frozen ECO_PATCHES=eco/rx_abort_bench.patch
   signoff run build/bench_abort/frozen/tevel_chip.toml --only design,bench --out build/bench_abort/so_frozen

Only ``backpressure`` failed, with 20 errors. The first period's lines:

.. code-block:: text

   BENCH backpressure two aborts: rx_ready fell after 22 aborts with no packet, then 35 transfers, 8 words of skid, 2 packets aborted
   BENCH error at 268461.9 ns: tx: packet 13 never came out
   BENCH error at 268461.9 ns: backpressure two aborts: packet 13 was dropped, expected SENT
   BENCH error at 272249.0 ns: backpressure two aborts: PROTECTED reads 5, expected 6..6
   BENCH error at 279849.0 ns: backpressure two aborts: DROP_FRAME reads 1, expected 0..0
   BENCH error at 306449.0 ns: backpressure two aborts: DROP_ABORT reads 2, expected 3..3
   FAIL  bench        16 of 17 items passed, 68 s

The fill leaves 10 free entries when the period's transfers begin, because one
marker is on its way when ``rx_ready`` falls. The first period needs 11 entries
in release 1.0 (8 words and three aborts), so the held marker that ends B is
lost. The good packet's descriptor and words are taken into B, which reaches its
length without a last and is counted as ``DROP_FRAME``, and the good packet
never comes out. The second period needs 12 entries and loses the abort that
ends C and the repeat after it, with the same result. In the third the aborts
fit, and the good packet loses its second and third words, so its last comes
early and it is counted as ``DROP_FRAME``. A scratch build with a monitor bound
to the receive FIFO, not kept, showed the 10 free entries and these dropped
writes. The sequence rows read back at the end differ, since the lost packets
never committed.

Passing run with the RTL change
-------------------------------

With both patches (``make eco-src ECO_SRC=build/bench_abort/src``) and the same
kind of configuration copy:

.. code-block:: text

   signoff run build/bench_abort/full/tevel_chip.toml --only design,bench,coverage --out build/bench_abort/so_cov

.. code-block:: text

   BENCH backpressure two aborts: rx_ready fell after 22 aborts with no packet, then 35 transfers, 8 words of skid, 2 packets aborted
   BENCH backpressure three aborts: rx_ready fell after 22 aborts with no packet, then 40 transfers, 8 words of skid, 3 packets aborted
   BENCH backpressure three aborts, then a packet in the skid: rx_ready fell after 22 aborts with no packet, then 33 transfers, 8 words of skid, 3 packets aborted
   BENCH backpressure seed 1: 17 packets out, 9 dropped, 446.5 us
   PASS  bench        17 of 17 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 115 s

The ``backpressure`` run also passed with bench seeds 1 to 12 and Verilator
seeds 1 to 12 in a build of the same sources outside sign-off, and failed on
release 1.0's RTL at every one of them.

.. list-table:: Both runs at commit bab6ec4 (base ea362f7)
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL, bench patch
     - Both patches
   * - bench runs passing
     - 11 of 12 (``backpressure`` fails)
     - 12 of 12
   * - cycles per packet, ``workload``
     - 1,730
     - 1,730
   * - lookup cycles, worst (``LOOKUP_MAX``)
     - 9
     - 9
   * - line and branch coverage
     - not run
     - 99.11% and 98.70%

The ``backpressure`` run now simulates 446.5 us instead of 253.3 us. Sign-off
gave 25.3 s to 31.8 s for all twelve runs together (``rtl_simulation_s``) in
four runs of the check on a shared machine, within its 40 s.

The old bench on the RTL change (``build/bench_abort/so_rtlonly``) also passes,
with the same coverage, so line and branch coverage cannot tell the new case
apart: the ECO's logic is continuous assignments.

The unit bench ``tests/unit/datapath/run.sh``, run in the patched copy, passes
every test with the RTL change and needed no change. Its throughput figures
are 1,720 to 1,745 cycles per packet with the MAC stand-in and 1,680 to 1,705
with the real MAC.

Open and unchecked
------------------

* The case ran on the RTL only. The gate simulations, mutants and the
  four-state simulator were not run with it.
* An abort after a descriptor of illegal length is counted as ``DROP_ABORT`` by
  the reference model, while ``pkt_rx`` counts ``DROP_FRAME`` at the descriptor
  and nothing for the abort. The interface specification does not say which is
  right. No bench case sends it, and it was not simulated.
