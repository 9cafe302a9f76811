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
* An abort after a descriptor of illegal length was counted differently by the
  reference model and by ``pkt_rx``. The section below settles it.

One-word packets and aborts while discarding
--------------------------------------------

Two more cases cover the merged entry and the discard state. A one-word
packet right after a held abort is written as a merged entry with data bit 0
set, and with descriptor 0 it would equal a lone abort {1, 1, 0} without that
bit. An abort that arrives while
``pkt_rx`` discards words (state ``DISCARD``, after a descriptor of illegal
length or after a packet that reached its length without a last) counts nothing
in the RTL, because the packet was already counted as ``DROP_FRAME``. The
reference model counted it as ``DROP_ABORT``. The first-cause order under
"Drop reasons" puts ``DROP_FRAME`` first, so the bench and the model now
follow it. The patch was extended in commit ``eaedb31``:

* The bench's framing counts a packet that an abort ends as ``DROP_FRAME`` when
  its length is illegal or all the words of its length arrived without a last,
  and every one-word packet as ``DROP_FRAME``.
* The reference model counts the abort after an illegal length as ``FRAME``.
  Two model tests are added. The old model fails the discard test
  (``got ['ABORT', 'ABORT', ...], expected ['FRAME', 'FRAME', ...]``).
* The ``backpressure`` run gains three parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Transfers
     - Expected
   * - aborts while discarding, ``rx_ready`` high throughout
     - protect length 11 with 2 words, abort, unprotect length 2,047 alone,
       abort, protect packet of 12 bytes without its last, marker held for 2
       cycles, good packet
     - 3 ``DROP_FRAME``, good packet out
   * - fourth period of ``rx_ready`` low
     - A (3 words), abort, one-word packet 0x0000, B (2 words), marker held for
       2 cycles, one-word packet 0x9029, good packet
     - 2 ``DROP_ABORT``, 2 ``DROP_FRAME``, good packet out
   * - fifth period of ``rx_ready`` low
     - protect length 11 with 2 words, abort, unprotect length 2,047 alone,
       marker held for 2 cycles, good packet
     - 2 ``DROP_FRAME``, no ``DROP_ABORT``, good packet out

In both periods every abort is held and written with the next word, and the
8-word skid is used up. The odd descriptor 0x9029 already has bit 0 set, so the
merged entry's bit 0 matters only for the first one-word packet.

Results
~~~~~~~

All patches, with a copy of the configuration naming ``build/bench2/src``:

.. code-block:: text

   make eco-src ECO_SRC=build/bench2/src
   signoff run build/bench2/tevel_chip.toml --only design,bench,coverage --out build/bench2/so_cov

.. code-block:: text

   BENCH backpressure aborts while discarding: 41 transfers with rx_ready high, 4 packets
   BENCH backpressure one-word packets after held aborts: rx_ready fell after 22 aborts with no packet, then 31 transfers, 8 words of skid, 2 packets aborted
   BENCH backpressure held aborts while discarding: rx_ready fell after 22 aborts with no packet, then 33 transfers, 8 words of skid, 0 packets aborted
   BENCH backpressure seed 1: 24 packets out, 18 dropped, 649.9 us
   PASS  bench        17 of 17 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 113 s

The other runs used a Verilator build of the same bench outside sign-off.
Release 1.0's RTL used
``ECO_PATCHES=eco/rx_abort_bench.patch``. The two RTL copies were scratch edits
of ``build/bench2/src_mut_*``, not kept.

.. list-table:: ``backpressure``, bench and Verilator seeds 1 to 12
   :header-rows: 1

   * - RTL
     - Result
     - First error of the new parts, seed 1
   * - with the RTL change
     - 12 of 12 pass
     - none
   * - release 1.0, new parts alone
     - 12 of 12 pass
     - none
   * - merged entry without bit 0 set
     - 0 of 12 pass
     - ``one-word packets after held aborts: DROP_FRAME reads 4, expected 5..5``
   * - abort counted in ``DISCARD``
     - 0 of 12 pass
     - ``aborts while discarding: DROP_ABORT reads 4, expected 1..1``

Release 1.0's RTL fails the whole ``backpressure`` run, because the three
earlier periods still lose aborts and the counters carry the loss. Its counter
errors in the fourth and fifth periods keep the offsets left by the third
(``DROP_FRAME`` 3 over, ``DROP_ABORT`` 2 under), and no new part has a wrong
packet outcome. With the earlier periods cut from a scratch copy of the bench,
the new parts pass on release 1.0's RTL. That RTL writes each abort as an
entry of its own, and the 8 words and 2 aborts of each new period fit in the 10
free entries, so it loses neither one-word packet. Descriptor 0 fails only where
the merged entry does not set bit 0.

.. list-table:: Sign-off bench and coverage, all patches
   :header-rows: 1

   * - Figure
     - Commit bab6ec4
     - Commit eaedb31
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - ``backpressure`` simulated time
     - 446.5 us
     - 649.9 us
   * - ``rtl_simulation_s``
     - 25.3 to 31.8 s
     - 22.7 s
   * - cycles per packet, ``workload``
     - 1,730
     - 1,730
   * - lookup cycles, worst
     - 9
     - 9
   * - line and branch coverage
     - 99.11% and 98.70%
     - 99.11% and 98.70%

The model tests (``python3 tests/model/test_model.py``, as ``make model-test``
runs them, in the patched copy) pass 40 of 40, and all 324 checks fail on
altered expected values. The ``drops`` run passed with seeds
1 to 12. The gate simulations, mutants and the four-state simulator were not
run with the new parts. The interface specification does not yet say in words
that an abort during a discard counts nothing.
