Random start state and resets across the crossings
===================================================

The RTL testbench ran every run from an all-zero start, because the sign-off
bench check builds it with ``--x-initial unique`` but passes no
``+verilator+rand+reset`` value. The netlist simulations already start from
random values and from all ones. This record covers the random start, the new
``crossings`` run that sweeps each reset across the transfers between clocks,
one RTL fault that it found, and the receive abort rule.

Random start
------------

With ``+verilator+rand+reset+2`` and Verilator seed 1, ``drops`` sent every
packet with a wrong payload and tag:

.. code-block:: text

   BENCH error at 125071.9 ns: tx: packet 0 differs: 56 words (expected 56), first difference at word 9: b3e0, expected 67e8
   BENCH error at 238449.0 ns: drops: PROTECTED reads 8, expected 1..1

The keystream was wrong from the first block. At ``aes_start`` the key register
held the right key, but a block later it held the next packet's key, and the
counter stepped by 20 a block instead of 1. The clock gates of ``aes_ctr`` ran
every cycle because their scan enable was high. ``scan_en_grp`` comes from the
staggered scan enable registers in ``test_clocks``, which are cleared
asynchronously by ``test_mode`` low and are clocked by the shift clocks. The
shift clocks never toggle in functional mode, and ``test_mode`` was low from
time zero in the testbench, so the RTL simulation never saw a falling edge on
the clear and the registers kept their random start values. In silicon and in
the netlist simulation the low level holds them cleared, so the RTL is right and
the cause was the bench's pin at power-up.

We fixed it in the testbench. ``test_mode`` starts high and falls 0.1 ns into
the run, before the first clock edge, which stands in for the step from unknown
to low that Verilator's two states cannot show (``tb/tevel_tb.sv``). We did not
gate ``scan_en_grp`` with ``test_mode`` in the RTL, because that would add cells
for a fault that only the RTL simulation has and would move the netlist away from
layout r23.

Every bench run now starts from random values, each with its own Verilator seed
(11 to 21) in ``design.json``. The sign-off bench check passes the plusargs as
given, and the netlist simulations append their own seed and start value after
them, so their three random starts and the all-ones start are unchanged.

.. list-table:: Bench runs from the old bench, by start (Verilator seed), errors in brackets
   :header-rows: 1

   * - Run
     - zeros
     - random, seed 1
     - random, seed 2
     - random, seed 3
     - after the fix, all four
   * - basic
     - pass
     - fail (60)
     - pass
     - fail (95)
     - pass
   * - drops
     - pass
     - fail (19)
     - pass
     - fail (26)
     - pass
   * - rollover
     - pass
     - fail (47)
     - pass
     - fail (58)
     - pass
   * - reload
     - pass
     - fail (31)
     - pass
     - fail (34)
     - pass
   * - workload
     - pass
     - fail (27)
     - pass
     - fail (29)
     - pass
   * - capacity
     - pass
     - fail (472)
     - pass
     - fail (525)
     - pass
   * - contention
     - pass
     - fail (158)
     - pass
     - fail (170)
     - pass
   * - resets
     - pass
     - fail (48)
     - pass
     - fail (49)
     - pass
   * - resets, seed 2
     - pass
     - fail (70)
     - pass
     - fail (81)
     - pass
   * - ordering
     - pass
     - fail (215)
     - pass
     - fail (164)
     - pass
   * - backpressure
     - pass
     - fail (11)
     - pass
     - fail (14)
     - pass

Verilator seed 2 happens to give a start in which every run passes.

Resets across the crossings
---------------------------

The ``crossings`` run takes the place of the second ``resets`` run. For each
reset kind (``link_rst_n``, ``ring_rst_n``, ``core_rst_n`` and all three) it
holds the pin low for the 400 ns minimum and moves it in small steps across
three transfers between clocks:

- a receive FIFO word: 24 steps of 1.67 ns with the pin between words 4 and 8
  of a packet that runs back to back, then a packet that starts at the first
  rising edge with ``rx_ready`` high;
- a transmit FIFO word: 24 steps of 1.67 ns with the pin between words 5 and 9
  of a packet being sent while a second packet waits in the core, then a new
  packet;
- a ring write to a key row and its acknowledge: 66 steps of 8 ns from 160 ns
  before the frame's last symbol, then a read of the row as the first request,
  after the 4 idle cycles where the ring was reset. For a ring reset alone a
  packet of the same context is in flight past its lookup.

A link reset alone takes 14 coarse ring steps and a ring reset alone 4 coarse
link steps, since those transfers do not pass the reset. The run checks the
outcome that the interface specification gives: the packet at the link cut and
never sent, the waiting packet sent after a link reset and dropped after a core
reset, a ring write either landed whole or not at all, status 10 or a normal
answer for a core reset and no answer where the ring is reset, and the first
access answered. The ``resets`` run and the new one also hold ``rx_ready`` low
and the transmit abort from 40 ns after the pin to 20 ns after the release, and
``ring_out`` idle from 160 ns to 80 ns after, and the ring host now keeps
``ring_in`` idle for the 4 cycles that the specification asks. Before, it sent in
the first cycle and repeated the requests that went unanswered.

Ring write landing across a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL before the fix:

.. code-block:: text

   BENCH error at 803889.0 ns: crossings: ring write landed across a ring reset at step 26, but packet 169 on its context was sent
   BENCH error at 811129.0 ns: crossings: ring write landed across a ring reset at step 27, but packet 170 on its context was sent
   BENCH crossings at 1017.9 us: ring reset, receive 4 steps (0 cut), transmit 4 steps (0 cut), ring 56 steps (30 landed, 0 aborted)

A ring reset reaches ``ctx_loader`` through the handshake reset about three core
cycles after the pin, long before it reaches the ring side. When it came in the
cycle in which ``ctx_lookup`` had registered the key row write, or the one
after, the write still reached the SRAM, but the reset had already cleared the
loader's captured op and select. ``mem_we`` was then low at the acknowledge, so
neither ``ctx_lookup``'s ring notice nor the loader's ``ring_ctx_write`` to
``seq_unit`` saw a write, and the packet in flight on that context was sent with
the old key instead of going stale. A host that reloads the sequence rows in the
same way would also see the packet's commit overwrite them.

The fix in ``rtl/ctx_loader.sv``: the captured op, address and write data are
cleared only by the core reset, which also clears ``ctx_lookup``, and
``ring_ctx_write`` follows the acknowledge without the loader's state, so a write
that lands after a ring reset is still reported with its own select and row. The
unit mutant that clears the statistics on the handshake reset was anchored anew
at the counter clear, and ``tb_ctx_loader`` still fails on it.

.. list-table:: crossings (+verilator+seed+19), ring reset alone, in the first version of the run with 56 ring steps
   :header-rows: 1

   * - RTL
     - writes landed
     - packets sent although their context was written
     - result
   * - before
     - 30
     - 2 (steps 26 and 27)
     - fail
   * - after
     - 30
     - 0
     - pass

With the fix the run passes with 66 ring steps, and so do the other ten runs,
each from its random start. ``crossings`` also passes from random starts with
Verilator seeds 5, 6 and 7 and from zeros with bench seeds 2 and 3.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new or tightened check was run once against a copy with one change:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - Failing run and first line
   * - ``ctx_loader`` before the fix
     - crossings: ring write landed across a ring reset at step 26, but packet
       169 on its context was sent
   * - ``pkt_ctrl`` reset by the link side's FIFO reset
     - crossings: tx: packet 52 never came out (the packet waiting in the core
       through a link reset)
   * - ring handshake also reset by ``link_rst_n``
     - crossings: ring write across a link reset answered 1 with status 2
   * - link side not reset by ``core_rst_n``
     - crossings and resets: rx: rx_ready 1 during reset
   * - six stages in every ``reset_sync``
     - crossings and resets: rx: rx_ready 1 during reset (the assertion takes
       60 ns, over the 40 ns allowed)
   * - bench host without the 4 idle ring cycles
     - crossings and resets: ring: no answer to the first request after the
       reset
   * - bench reset shortened to 60 ns
     - resets: ring: reset in a write left memory 0 row 300 at f8c02b0bafee3295
       (old faf6a37b01859941, new 416488c18649d5b4)

The ``crossings`` run passes with resets of 100 ns and of 60 ns, and ``resets``
passes at 100 ns, so the 400 ns minimum has margin. We did not trace the 60 ns
failure further.

Receive abort with rx_ready low
-------------------------------

The far end may send an abort while ``rx_ready`` is low, and the chip keeps one
receive FIFO entry for it: ``rx_ready`` falls at 11 free entries, two words are
already on their way, and the 8 words of skid leave one. The ``backpressure``
run stops the far end in a packet after its full skid with the transmit link
held, and its abort and four repeated markers meet a full FIFO. With a far end
that sends a ninth word, the abort finds the FIFO full and is lost:

.. code-block:: text

   BENCH error at 149421.9 ns: tx: packet 5 never came out, the next one did
   BENCH error at 204249.0 ns: backpressure: DROP_FRAME reads 1, expected 0..0
   BENCH error at 230849.0 ns: backpressure: DROP_ABORT reads 0, expected 1..1

The chip then takes the next descriptor as a word of the cut packet and drops
both. The natural rule, an abort accepted in any cycle because it carries no
word, therefore holds only for one abort in each period of ``rx_ready`` low. The
interface specification now says so, and counts the 8 words of skid at the chip's
pins, so an FPGA that samples ``rx_ready`` on its own rising edge has 7 words
left after it sees the fall. We left ``READY_FREE`` at 12: the bench's far end
and the reference model's link framing follow the stated rule.

Open and unchecked
------------------

- Layout r23 and its netlists predate the ``ctx_loader`` change, so equivalence
  and the netlist simulations of r23 no longer compare with the RTL. The change
  moves 82 flops of the loader from the handshake reset to the core reset and
  drops one term of ``ring_ctx_write``, and needs a new synthesis or an ECO.
- The sweeps run at one bench seed, so the clock offsets at the start are fixed.
  The periods of 8.51, 10 and 40 ns drift against each other across the run, and
  the steps are shorter than a core cycle, but the phases are not swept on
  purpose.
- The abort limit is a finding against the natural rule, not fixed in the RTL.
  A FIFO threshold of 13 free entries, or a held abort flag beside the write
  side, would accept a second abort.
- The ``crossings`` run takes 2.6 ms of simulated time, 4.4 s to 8.7 s of run
  time in the sign-off bench checks below, depending on the load. The whole
  RTL simulation there took 29 s and 36 s, close to the 40 s that the check
  asks for, and ``capacity`` alone 13 to 15 s.

Sign-off bench check
--------------------

``signoff run signoff/tevel_chip.toml --only bench,coverage --out
build/tb_reset/so_bench`` at the end of this work, with the twelve runs of
``design.json`` (``memory_faults`` among them) and the SRAM models that the
sign-off configuration names:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 113 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   figures: bench_lookup_cycles=9 bench_cycles_per_packet=1730
   SIGNOFF PARTIAL tevel_chip (not signed off): 2 passed

An earlier run of the same command, before the configuration named those
models, failed only on ``memory_faults`` (0 of the 14 SRAMs run on the fault
models), with the eleven runs of this record passing.

.. list-table:: Bench check figures
   :header-rows: 1

   * - Figure
     - before (ten runs from zeros, two of them ``resets``)
     - after (random starts, ``crossings`` in place of the second ``resets``)
   * - line coverage
     - 98.05%
     - 99.11%
   * - branch coverage
     - 97.14%
     - 98.70%
   * - RTL simulation time
     - 21.1 s
     - 35.8 s
   * - cycles per packet, lookup cycles
     - 1,730, 9
     - 1,730, 9

The before column is the bench check at RTL freeze, which had no
``backpressure`` run yet. The machine ran another sign-off job during the after
run.
