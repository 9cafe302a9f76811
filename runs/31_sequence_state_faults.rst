Sequence state faults, the IR case at the traffic peak and layout r39
=====================================================================

Two faults in ``seq_unit`` lost the commit of a packet that had been
accepted and sent, so a replay of it was accepted later. We added a directed
test for each to the chip bench, saw both fail on the RTL of release 2.1,
mended the RTL, and measured the functional IR case again on the workload's
traffic interval instead of the whole run. The new RTL needed a new layout.
Its first build, r38, missed the core_clk skew limit by 8 ps, which a new
step of the ECO stage mends. Layout r39 is release 2.2.

The two faults
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Fault
     - Cause and fix
     - Directed test, failing on the 2.1 RTL
   * - An older commit entry of a context stands in for its newer committed
       state
     - Each slot keeps its commit entry valid after the write, and the
       committed base at lookup cycle 7 takes a valid entry of the context
       before the memory words. Nothing voided the other slot's entry of the
       same context when a newer commit of that context was made, so once a
       packet without a commit (a tag failure, a miss, a replay, a stale
       packet) shifted the slot order and another context's commit replaced
       the newer entry, the older one won. A commit now voids the other
       slot's entry of its context. That entry's waiting write, if any, is
       older and still goes first, and at most one entry of a context is
       valid, so the base takes it without a tie break (``b0de5c5``).
     - ``buffer_shift_replays`` in the rollover run: a protect stream X at
       ROC 0 with an unprotect stream Y whose packet fails its tag, then X
       ``309B`` to ``30A3``; the same with unprotect X; X at ROC
       ``FFFF_FFFF`` with another context's commit before a late packet; and
       a random mix of 48 packets. Seed 4 gives 11 errors, among them
       ``ring: memory 10 row 8 reads 0000000007fffdff, expected
       0000000007ffffff`` (bit 1 lost), ``tx: packet 90 came out, expected
       DROP_REPLAY`` and ``memory 9 row 10 reads ffffffff04783d4d, expected
       ffffffff04813d4d`` (s_l stepped back from 0481 to 0478).
   * - A key, salt or hash row write at the tag decision drops the commit of
       a packet that is still sent
     - ``pkt_ctrl`` decides pass or stale from the registered stale flag, one
       cycle before the tag pass reaches ``seq_unit``. A ring write in the
       decision's cycle set the flag a cycle later, and the commit was then
       refused for a packet already decided to pass. A write in the tag
       pass cycle, or while the commit waited, dropped it as well, for any
       context row. The stale flag now shows a ring write of its own cycle,
       so the decision and the commit agree, and only a sequence row write
       (select 9 or 10, the new ``ring_seq_write``) drops a decided commit
       or a waiting one (``112bb3c``).
     - ``ordering_decision_sweeps`` in the ordering run (8.51 ns): a
       ``key0`` write of its own content swept a core cycle at a time across
       an unprotect packet's tag decision, then the salt and hash rows, the
       sequence rows and the tag row. Seed 10 gives 10 errors: ``key0`` at
       offsets 224 to 227 (``outcomes ssssssssssssssssssssssssssuuuucccc...``,
       u a packet sent without its commit), salt and hash at 224 to 226.

After the mends both runs pass from their sign-off seeds and from the seeds
that failed before (rollover 21 to 25, ordering 31 and 32), and so does every
other run. In the sign-off run's sweeps ``key0``, the salt rows and the hash
rows are stale up to offset 224 and committed from 225, ``seq0`` loses the
commit at 225 to 227 and ``seq1`` at 225 and 226, and a tag row write leaves
every packet committed:

.. code-block:: text

   decision sweep on memory 0 (1 rows) at core offsets 198 to 242: last stale 224, first committed 225, outcomes ssssssssssssssssssssssssssscccccccccccccccccc
   decision sweep on memory 9 (1 rows) at core offsets 221 to 228: last stale 224, first committed 228, outcomes ssssuuuc
   decision sweep on memory 10 (1 rows) at core offsets 221 to 228: last stale 224, first committed 227, outcomes ssssuucc

Lookup stays
at 9 cycles and the workload at 1,728 core cycles a packet. The unit bench
``tb_seq_unit`` gained a case for each fault, which fails on the 2.1 RTL
(the ``309A`` replay accepted, ``309B`` committing window ``7FFFD``), and
``tb_ctx_loader`` and ``tb_ctx_lookup`` follow the new port. The unit
mutant list gained four mutants on the new terms, all killed.

The sequence row sweeps accept a lost commit at up to three adjacent
offsets, one more than the tag pass cycle and the cycle after, because the
receive crossing moves the tag pass by one core cycle with the clock phase
and the bench cannot tell the phases apart from the pins
(``bench_decision_sequence_rows`` in ``tb/pending``). The Murphi pipeline
model reads the committed state at the lookup's memory read and has no
commit entries, so it could not show the first fault.

``reset_skew_tb`` had failed every case since the chip bench began to wait
for the reset pins' fall time (``4ee7b24``), because its own top gave none:
``power-up: the bench top gave no time for the reset pins``. It now gives it,
and both periods pass.

Functional IR drop at the traffic peak
--------------------------------------

The workload run loads eight contexts over the ring before its 24 packets,
and the whole run is 805 us, of which 464 us come before the fifth packet
leaves. The IR drop script scaled the activity of the sign-off power run, so
its 1.25 times was 1.25 times that diluted average. The bench now prints the
start of the fifth packet sent and of the last (``traffic_from_ns``,
``traffic_to_ns``), and ``make power-traffic`` runs the sign-off power check
alone on that interval under ``signoff/tevel_chip_125_traffic.toml``. The IR
drop script takes its activity and names the interval. The grades' own power
runs keep the whole workload, on which release 2.1's power goal was set. On
r37 (rebuilt from ``f4def83``, final DEF SHA-256 ``1c08aae2...``):

.. list-table::
   :header-rows: 1

   * - r37, 125 MHz
     - Whole run (805 us)
     - Traffic interval (464.3 to 726.9 us)
   * - Power, typical corner (sign-off power check)
     - 48.05 mW
     - 73.35 mW (pads 34.08 mW)
   * - Power, slow corner (IR drop script)
     - 40.0 mW
     - 61.3 mW
   * - IR drop at 1.25 times, VDD
     - 0.231%
     - 0.309%
   * - IR drop at 1.25 times, VSS
     - 0.222%
     - 0.345%
   * - Sign-off IR check at the power run's power
     - not recorded
     - 0.152% (1.82 mV)

The worst points of the traffic interval lie at the core-side pins of the
``tx_data`` pads (``u_pad_tx_data_7`` on VDD, ``u_pad_tx_data_9`` on VSS).
The IR script fails when the activity comes without the report of its power
run (seen on a copy of the activity file in a folder of its own: ``FAIL  no
report of the power run beside ...``).

Layouts r38 and r39
-------------------

Synthesis of the mended RTL gave 36,287 cells by sign-off's count (release
2.1: 36,051). Layout r38, built by ``make gds`` of ``112bb3c`` with the
flow of release 2.1, met setup (+0.210 ns, the ``rx_ready`` output) and hold
(+0.110 ns) at sign-off, with electrical and clock checks passing, but
``make clock-tree`` failed on core_clk's skew in func and mbist at the slow
corner:

.. code-block:: text

   PASS  core_clk ^ insertion 3.086 ns (at most 3.5) at u_core.u_hmac_ctrl.u_sha1.schedule[2][10]$_DFF_PP0_/CLK
   FAIL  core_clk ^ skew 0.608 ns (at most 0.6), earliest 2.478 ns at u_core.u_ctx_salt0.u_macro/A_CLK

The tree step puts each SRAM's clock 80 ps to 0.22 ns ahead of its read
registers from placement estimates. Routed, ``u_ctx_salt0`` led by 0.272 ns
at the slow corner and became the earliest sink, 8 ps beyond the limit.
The ECO stage measured every lead with the sign-off extraction, but it only
ever moved an SRAM clock later when the lead was too small. It now also puts a buffer beside the clock pins of an
SRAM clocked earlier than the skew limit less 50 ps allows, and takes it back
if the lead would fall under 30 ps at either corner (``54af772``). On r38's
routed database it delayed ``u_ctx_salt0`` (leads 0.272 and 0.090 ns to
0.142 and 0.040 ns) and ``u_ctx_hash2`` (0.263 and 0.119 ns to 0.122 and
0.066 ns). That is layout r39. The read paths of the two SRAMs lost about
0.1 ns of setup slack:

.. list-table::
   :header-rows: 1

   * - Worst read path, func, slow
     - r38
     - r39
   * - ``u_ctx_salt0``
     - +0.504 ns
     - +0.396 ns
   * - ``u_ctx_hash2``
     - +0.489 ns
     - +0.390 ns
   * - core_clk skew, slow
     - 0.608 ns
     - 0.504 ns

Sign-off of r39
---------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``54af772``
with an empty build folder and an empty home folder. It built r39 (final DEF
SHA-256 ``cb621cb4be69f9a1``, equal to the trial's) and its whole sign-off
run under ``signoff/tevel_chip_125.toml`` ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5693 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tevel_chip_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The density deck took most of the run's 95 minutes. Every later step of
``make signoff`` passed: the traffic power (73.04 mW over 262.7 us), die and
utilization, hold buffers, TopMetal2 spacing, clock trees, IR drop, the
chain check, the scan, memory test and reset simulations on the final
netlist, the views and their check, the timing reports (the 12 worst slacks
equal sign-off's), the power tables and the power at 117.5 MHz (46.08 mW).
The whole run took 157 minutes, the 117.5 MHz whole run sharing the machine
for its last 45. On the same build's files, ``signoff run signoff/tevel_chip.toml --record`` (the 117.5 MHz limits) ended SIGNOFF PASS, 29 passed, in 113 minutes, and renewed its rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (release 2.1)
     - r39 (release 2.2)
   * - cells after synthesis (sign-off size)
     - 36,051
     - 36,287
   * - setup, slow corner, worst
     - +0.212 ns
     - +0.210 ns (the ``rx_ready`` output; core paths from +0.325 ns, the
       AES round)
   * - hold, worst
     - +0.133 ns
     - +0.111 ns (func and mbist, fast)
   * - clock insertion, worst
     - 3.370 ns (shift_clk2)
     - 3.499 ns (shift_clk2); core_clk 3.085 ns
   * - clock skew, worst
     - 0.528 ns (core_clk)
     - 0.538 ns (shift_clk3); core_clk 0.504 ns
   * - SRAM lead over read registers
     - 31 to 250 ps
     - 25 to 226 ps
   * - hold buffers
     - 3.15%
     - 3.26% (3,729 cells)
   * - core utilization
     - 52.65%
     - 52.57%
   * - power, whole workload, typical, 125 MHz
     - 48.05 mW
     - 47.45 mW
   * - power, traffic interval, typical, 125 MHz
     - 73.35 mW
     - 73.04 mW
   * - power at 117.5 MHz (``make power-117``)
     - 46.65 mW
     - 46.08 mW
   * - IR drop, 1.25 times the traffic interval (slow corner, 61.3 and
       61.0 mW)
     - VDD 0.309%, VSS 0.345%
     - VDD 0.309%, VSS 0.345%
   * - IR drop, shift (191.0 and 219.0 mW)
     - VDD 1.459%, VSS 1.431%
     - VDD 1.694%, VSS 1.836%
   * - chains
     - 1,215 to 1,216
     - 1,215 to 1,216
   * - gates open in the scan capture
     - 232 of 680
     - 296 of 680
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (the same six survivors)
   * - coverage, lines and branches
     - 99.4%, 99.1%
     - 99.4%, 99.1%

The shift IR case rose from 191.0 to 219.0 mW. Repeating the script's setup
for both layouts and summing instance power by unit puts all of the rise in
``u_aes_ctr``: its flops draw 12.5 mW more (all internal power, from the
activity at their D pins) and the cells of their D pins' cones 16.2 mW more,
13.0 mW of it in repair buffers, which the new synthesis and repair nearly
doubled there (484 to 941). Every other unit changes by less than 0.05 mW,
and the clock trees by -0.5 mW. The case sets the flop outputs to 0.5 a
shift cycle and lets the timer carry that activity through the logic, taking
every input as independent. Through the AES round's reconverging XOR paths
that adds up to 40 to 680 toggles a shift cycle on about 1,400 nets, where
the logic settles once a shift edge. The shift figures of both layouts rest
on that overestimate, and it moves with the cell mix of each synthesis. The
worst VSS point of r39 (``rebuffer24005``) is one of those buffers.

Not run or not covered
----------------------

* ``signoff run signoff/tevel_chip_125.toml --release`` was not run on r39.
  Each whole run took over 90 minutes here, most of them in the density
  deck, and the two whole runs above came first.
* The Murphi pipeline model was not extended with the commit entries.
* The sequence row sweeps keep their allowance of a third offset
  (``bench_decision_sequence_rows``).
* The shift IR figure rests on propagated activity, as above, and no
  simulation of a shift pattern gives the real activity.
* The ECO session's extra scenes (run record 30) remain.
