Bench seeds and mutant survivors
================================

Every sign-off bench run used bench seed 1 until now. The seed sets the traffic
of the bench's own generator and the start offsets of the three clocks
(``tb/tevel_tb.sv``), so every run, and every gate-level run that repeats it,
saw the crossings at one phase. Only the Verilator seeds (11 to 21) differed,
which choose the random start state. ``memory_faults`` had neither seed.

We gave every run but ``workload`` its own ``+seed`` in ``design.json``. The
bench allows twelve runs and has twelve, so no run was repeated with a second
seed. The Verilator seeds and ``+verilator+rand+reset+2`` stay as they were, and
``memory_faults`` still names no start, for the reason under the ring mutant
below. The RTL and the locked bench are unchanged.

Seeds
-----

``workload`` keeps seed 1. It gives the throughput figure, and
``[power] workload`` names it by its run name, so a new seed would move the
recorded figure and leave the power run without a match. Seed 8 for ``resets``
is even, so the run takes the bench's fixed order of six resets (core, link,
all, ring, link, core) instead of a shuffle of four, for 0.22 ms more simulated
time. ``capacity`` got a seed whose run is shorter than seed 1's, because its
gate-level run was close to the time-out.

Clock offsets are the delays before each clock starts to toggle, which
``tevel_tb.sv`` derives from the seed (``core_clk``, ``rx_clk``, ``ring_clk``).
Wall times are each run's own figure in the sign-off logs. The machine carried
other work, so the same run can differ by a third between two sign-off runs, and
the simulated time is the steadier measure.

.. list-table:: Sign-off bench runs, before (``build/h1/so_bench_before``) and after (``build/h1/so_bench``)
   :header-rows: 1

   * - Run
     - Verilator seed
     - ``+seed``
     - Clock offsets (ns)
     - Simulated (us)
     - Wall before (s)
     - Wall after (s)
   * - basic
     - 11
     - 1 to 2
     - 1.59, 2.67, 15.1
     - 1,449.5 to 1,448.7
     - 2.31
     - 2.01
   * - drops
     - 12
     - 1 to 3
     - 2.20, 3.44, 2.9
     - 289.4 to 289.1
     - 0.53
     - 0.57
   * - rollover
     - 13
     - 1 to 4
     - 2.81, 4.21, 9.0
     - 731.2 to 730.3
     - 1.37
     - 1.48
   * - reload
     - 14
     - 1 to 5
     - 3.42, 1.13, 15.1
     - 830.1 to 837.7
     - 1.56
     - 0.88
   * - workload
     - 15
     - 1
     - 0.98, 1.90, 9.0
     - 805.1
     - 1.66
     - 1.68
   * - capacity
     - 16
     - 1 to 6
     - 4.03, 1.90, 2.9
     - 7,168.5 to 7,149.4
     - 11.85
     - 10.47
   * - contention
     - 17
     - 1 to 7
     - 0.37, 2.67, 9.0
     - 1,027.2 to 1,033.0
     - 2.29
     - 2.09
   * - resets
     - 18
     - 1 to 8
     - 0.98, 3.44, 15.1
     - 854.9 to 1,079.4
     - 1.17
     - 1.96
   * - crossings
     - 19
     - 1 to 9
     - 1.59, 4.21, 2.9
     - 3,085.2 to 3,086.2
     - 6.13
     - 5.96
   * - ordering
     - 20
     - 1 to 10
     - 2.20, 1.13, 9.0
     - 3,870.7 to 3,872.9
     - 6.14
     - 7.35
   * - backpressure
     - 21
     - 1 to 11
     - 2.81, 1.90, 15.1
     - 647.2
     - 1.14
     - 0.73
   * - memory_faults
     - none
     - 1 to 12
     - 3.42, 2.67, 2.9
     - 326.0
     - 0.87
     - 0.60
   * - all twelve (``rtl_simulation_s``)
     -
     -
     -
     - 21,085 to 21,305
     - 36.6
     - 35.7

Seed 1 put all three clocks at one phase. The new list covers all seven
``core_clk`` offsets, all five ``rx_clk`` offsets and all three ``ring_clk``
offsets that the bench can make.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 81 s
   figures: bench_lookup_cycles=9 bench_cycles_per_packet=1728

Throughput stays 1,728 cycles a packet (at most 1,800) and every run measures a
lookup of 9 cycles (at most 9). Coverage is unchanged at 99.33% of lines and
99.09% of branches.

Before choosing, we ran every test with bench seeds 1 to 12 on a direct build of
the RTL, each with its own Verilator seed. All 144 runs passed, and all report a
lookup of 9 cycles. The throughput figure depends on the seed, because the
clock phases and the streams' header shapes move the packet spacing.

.. list-table:: ``workload`` by bench seed, cycles a packet
   :header-rows: 1

   * - Seeds
     - 11, 6
     - 8
     - 3, 5
     - 10, 4, 7
     - 1, 2, 12
     - 9
   * - Cycles
     - 1,591 to 1,592
     - 1,631
     - 1,641
     - 1,680 to 1,681
     - 1,728
     - 1,768

The worst seed of the twelve leaves 32 cycles (1.8%) to the limit.

The old and the new list were also run on the RTL from Verilator starts 1, 2
and 3 and from all ones, given after each run's own plusargs as the gate-level
check gives them. All 48 new runs passed. The old list failed once (below, under
bench faults).

Ring handshake reset mutant
---------------------------

The mutant of run record 19 ties stage 0 of ``u_handshake_core_reset``
(``rtl/reset_sync.sv:14``) high. We built it from a copy of the RTL in which
``srtp_core.sv`` instantiates a copy of ``reset_sync`` with that stage at 1
(``build/h1/rtl_ringmut``), and ran it with every run of the new list under
four kinds of start. Sign-off's mutant check gives ``+verilator+seed+1
+verilator+rand+reset+1`` ahead of each run's own plusargs, so a run with its
own Verilator seed starts from that seed, and ``memory_faults`` starts from all
ones. The bench check gives only ``+verilator+seed+1``, so ``memory_faults``
starts from zeros there.

.. list-table:: Ring mutant, each run of the new list (fail is caught)
   :header-rows: 1

   * - Run
     - As the mutant check starts it
     - As the bench check starts it
     - All ones
     - Verilator starts 1, 2, 3
   * - the other ten runs
     - pass
     - pass
     - fail
     - pass
   * - contention (Verilator seed 17)
     - fail
     - fail
     - fail
     - pass
   * - memory_faults
     - fail (all ones)
     - pass (zeros)
     - fail
     - pass

The catch does not depend on the bench seed. ``contention`` fails under
Verilator seed 17 with bench seeds 1 to 11 and 13 to 15, ``memory_faults``
fails from all ones with bench seeds 1 to 13, and the other runs pass under
their own start with bench seeds 1, 13, 14 and 15 as with their new seeds. From
40 random starts (Verilator seeds 101 to 140) ``memory_faults`` caught the
mutant 8 times. Two more starts failed through a bench fault (below), and fail
on the RTL too.

.. code-block:: text

   26,all,caught,"test=memory_faults,seed=12","rtl/reset_sync.sv:14: u_core.u_handshake_core_reset.stage[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 3)"

   contention:    BENCH error at 39129.0 ns: ring: no response to op 3 at address 0000
   memory_faults: BENCH error at 324242.9 ns: ring: no response to op 2 at address a025

The catch still rests on the start state alone, through two runs. The mutant
check's all-ones start of ``memory_faults`` and the random start that Verilator
seed 17 happens to give ``contention`` both leave ``ctx_loader`` unreset with a
stray memory request. No traffic or clock phase of the bench exposes the mutant.
If ``memory_faults`` were given a Verilator seed, only ``contention`` would
still catch it, by chance of its start. For that reason ``memory_faults`` keeps
no start of its own.

Mutant check
------------

``signoff run signoff/tevel_chip_125.toml --only bench,coverage,mutants --out
build/h1/so_mut`` with the new list, on the draw's default seed, took 693 s for
the mutants. It drew the same mutants as release 1.1.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all modules
     - 27 of 30 (90%)
     - 26 of 30 (85%)
     - 17, 20, 29
   * - control logic
     - 16 of 20 (80%), 1 proved equivalent (``seq_unit.sv:418``)
     - 14 of 20 (70%)
     - 92, 94, 99, 110

.. list-table:: Survivors
   :header-rows: 1
   :widths: 6 26 12 56

   * - No.
     - Place and change
     - Verdict
     - Reason, or the case that exposes it
   * - 17
     - ``hdr_parse.sv:106``, ``end_byte[0]`` stuck at 1 in the extension bound
     - unreachable
     - ``word_base`` is 12 plus 4 times the CSRC count, so the left side is a
       multiple of 4. For an even x, x > e and x > (e OR 1) agree. All 16
       ``word_base`` values against all 2,048 ``end_byte`` values give no
       difference.
   * - 20
     - ``sync_cell.sv:14``, stage of ``u_rx_fifo`` read pointer bit 5
       synchronizer without reset
     - unreachable
     - Every reset that reaches the write side also resets the read side
       (``link_core_rst_in_n`` feeds ``u_link_reset`` and
       ``u_fifo_core_reset``), so ``rd_gray`` is zero three core cycles after
       the pin, and the two stages take that zero within two ``rx_clk`` edges.
       A reset is held for 400 ns with every clock running. Only a shorter pulse
       or a stopped ``rx_clk`` could leave a one behind.
   * - 29
     - ``ctx_lookup.sv:468``, ``!ring_cancel`` stuck at 1 in
       ``ring_ctx_read_pipe``
     - unreachable, proved
     - A cancelled ring read puts an entry in the pipe that reaches stage 1 two
       cycles after the cancel. ``ring_ctx_go`` needs ``!ring_ctx_issued``, so
       the read is issued again no earlier than that cycle, and the state leaves
       ``RING_WAIT`` for ``RING_BUSY`` only at its end. Only ``RING_BUSY`` reads
       the pipe, and a write puts nothing in it.
   * - 92
     - ``ctx_lookup.sv:249``, ``|stage[7:5]`` stuck at 0 in ``first_stale``
     - unreachable, proved
     - A ring write notice in cycle c needs ``ring_ctx_go`` in cycle c minus 2,
       which ``lookup_next`` (``stage[3] | stage[4]``) blocks, so no notice
       comes in cycles 5 or 6 of a lookup. A notice in cycle 7 reaches
       ``est_stale`` through its own term, and the flags set then are cleared at
       the next lookup's cycle 3 before they are read. With lookups at least 6
       cycles apart, ``first_stale`` and ``second_stale`` are zero whenever they
       are read.
   * - 94
     - ``sram_512x64.sv:41``, ``we`` stuck at 0 in ``A_REN`` of
       ``u_ctx_hash2``
     - unreachable
     - The macro then also returns the written word on a write. Every user of
       ``ctx_rdata`` takes it exactly two edges after its own read (the bus at
       cycles 6 and 7 from the reads of cycles 4 and 5, and a ring read from the
       pipe), and the lookup owns cycles 4 and 5, so no write comes between a
       read and its use.
   * - 99
     - ``mbist.sv:178``, ``timer == 0`` stuck at 1 in ``RAMP_OFF``
     - reachable, timing only
     - The test ends 3 core cycles (24 ns) early. ``STATUS`` bits 1 and 3 rise
       and bit 2 falls early, a ``BIST_START`` in those cycles is taken instead
       of refused, and after ``mbist_mode`` falls during a test the tag clear
       and the return to traffic come early. The enables stay low for a cycle on
       each side of the ``A_BIST_EN`` change, which the macro models check. The
       specification does not give the test's length to the cycle, so no bench
       written from it can fail the mutant. Listed in ``tb/pending``.
   * - 110
     - ``cdc_fifo.sv:114``, ``wr_full`` stuck at 0 in ``wr_push`` of the
       receive FIFO
     - unreachable
     - ``rx_ready`` is launched high only while 12 or more entries are free.
       From the last such edge the FIFO takes at most 11 words, the two
       already in the input registers and the 9 that the pins give at the
       falling edge and the 8 edges of the skid. An abort takes an entry of
       its own only while ``rx_ready`` is high, so it adds none. One entry
       stays free. While the sides are not linked the pointer is held at zero,
       so an entry written then is never read. Only a sender that breaks the
       8-word skid fills the FIFO.

Seen by simulation
~~~~~~~~~~~~~~~~~~

We confirmed the two verdicts that rest on a case with a testbench of our own in
``build/h1/drv``, not committed. It is a copy of ``tevel_tb.sv`` that runs a
subclass of the bench with two directed tests, and it traces the transmit words
and the edges of ``rx_ready``. Each test ran on the RTL and on a copy with the
mutant.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL
     - Mutant
   * - 110, sender stops 8 words after ``rx_ready`` falls, transmit link held
       low for 200 us
     - 6 packets out, 1,836 words
     - the same words
   * - 110, sender goes on for 32 words
     - 5 out, 1 dropped, 1,530 words
     - 2 out, 2 dropped, 612 words
   * - 99, ``mbist_mode`` falls during the test with a packet waiting in the
       receive FIFO
     - ``rx_ready`` rises at 146,416.9 ns
     - ``rx_ready`` rises at 146,396.9 ns

For five of the unreachable ones we also ran all twelve runs of the new list on the
RTL with monitors on the signals that the reasons name, counted from the first
reset on.

.. list-table:: Monitor counts over the twelve runs
   :header-rows: 1

   * - Survivor
     - Exercised
     - Seen against the reason
   * - 20
     - 314 write side releases after a reset
     - 0 with ``rd_gray[5]`` high in the two edges before
   * - 29
     - 0 cancelled ring accesses
     - no case, so the proof below stands for it
   * - 92
     - 2,219 ring write notices, 5 in cycle 7 of a lookup
     - 0 in cycles 5 or 6
   * - 94
     - 83 writes to ``u_ctx_hash2``, 1,760 of its words used
     - 0 used from a write
   * - 110
     - 92,880 pushes, fewest free entries 1
     - 0 pushes while full

Two more releases in ``backpressure`` and ``capacity``, at 16.9 and 26.9 ns,
come from the random start of ``u_link_reset`` itself, before the power-up
reset has passed through it. The fewest free entries is 1, as the count in the
table of survivors gives, so the 12-entry threshold leaves exactly one entry.
No run of the bench produces a cancelled ring access, so the case of mutant 29
is never exercised.

For mutants 29 and 92 we proved the reason. A model with two copies of
``ctx_lookup``, one with the mutant, shares every input and compares every
output in every cycle after a reset in the first cycle. It assumes what
``pkt_ctrl`` and ``ctx_loader`` guarantee: at most one ``lk_start`` in 6
cycles, and request fields that change only with a rising ``mem_req`` after
6 cycles low. PDR proved both models (88 s for 29, 81 s for 92). The same
model finds a difference within 9 cycles when the stale flags also take cycle 4,
and within 3 cycles when ``ring_cancel`` is tied low, so the assumptions leave
both cases open to the inputs. The models are in ``build/h1/formal``.

Bench faults
------------

Two faults of the locked bench show only from some random starts. Both are
listed in ``tb/pending`` for the next bench.

``resets`` takes the old value of a row before it turns select 3 into select 0,
so a ring write to select 0 that a reset stops is compared with the select 3
row. Seen on the old list from Verilator start 1:

.. code-block:: text

   BENCH error at 736249.0 ns: ring: reset in a write left memory 0 row 300 at 165bf15346dfcb1c (old 5b557683b7901e6a, new e88eed94325ce2b6)

In a copy of the bench that takes the old value after the change, the same
start passes, and the row holds 165bf15346dfcb1c, its old select 0 value, so the
RTL was right.

The transmit link is judged from the first falling ``rx_clk`` edge, before the
link reset has reached ``link_tx``. From Verilator starts 118 and 136,
``memory_faults`` fails at 11.9 ns with seed 1 and at 12.7 ns with seed 12 (tx:
last set on descriptor), with the same random values in the transmit registers.
Every run starts the same way, so any of them can meet this from some start.

Neither fault shows in the new list from the sign-off starts, from Verilator
starts 1 to 3 or from all ones on the RTL. The gate-level runs take their own
starts on the netlists, which we did not run.

Commands
--------

.. code-block:: sh

   signoff run signoff/tevel_chip_125.toml --only design,bench,coverage --out build/h1/so_bench_before
   signoff run signoff/tevel_chip_125.toml --only design,bench,coverage --out build/h1/so_bench
   signoff run signoff/tevel_chip_125.toml --only bench,coverage,mutants --out build/h1/so_mut
   signoff lock

The direct builds use sign-off's Verilator options from
``build/h1/so_bench/bench/build.log.cmd``, with the RTL copy in place of
``rtl/``. The mutant run below repeats the plusargs of
``mutants/runs/26.log.cmd`` on a copy, and a directed run names its test and,
for the overrun, the words beyond the skid:

.. code-block:: sh

   build/h1/vl_ringmut/bench +verilator+seed+1 +verilator+rand+reset+1 +test=contention +seed=7 +verilator+rand+reset+2 +verilator+seed+17 +period_ns=8
   build/h1/vl_dir_fifomut/bench +test=overrun +extra=24 +seed=1 +verilator+rand+reset+2 +verilator+seed+5 +period_ns=8

Not run
-------

* The gate-level check (``--only gatesim``) with the new seeds. It needs the
  flow's netlists, and its ``capacity`` run takes close to 20 minutes. The
  new seeds change the traffic and phases that the netlist runs see, and the
  two bench faults above depend on the start.
* ``--only mutants`` with other draw seeds.
* A proof for mutants 20, 94 and 110. Their verdicts rest on the RTL, the
  monitors and the directed runs.

Two runs at the slower grade's period
-------------------------------------

At 8.0 ns the core clock is exactly 4 to 5 of the link clock and 1 to 5 of
the ring clock, so within one run the clocks keep their phases. The ring
reset sweep of ``crossings`` steps by 8.0 ns and the resolution sweep of
``ordering`` shifts its passes by 20 and 40 ns, which at 8.0 ns land each
reset and each pass at the same point of a core cycle (design review CR-5).
These two runs now give ``+period_ns=8.51`` ahead of the one that sign-off
adds, so they run at the 117.5 MHz grade's period, which the same layout
serves, and their phases drift as in release 1.1. The bench takes the first
``+period_ns`` it is given; the sign-off log of ``crossings`` reports
``SIGNOFF clock core_clk 8.510000``. The other ten runs, ``workload`` among
them, run at 8.0 ns. All twelve pass (``signoff run
signoff/tevel_chip_125.toml --only design,bench``).
