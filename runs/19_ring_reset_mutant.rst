Ring reset in mid-request and the handshake reset mutant
========================================================

Sign-off's mutant check on release 1.0 left four survivors in the draw over all
modules (run record 11). One of them, stage 0 of ``u_handshake_core_reset``
stuck at 1 (``rtl/reset_sync.sv:14``), had been caught by the backpressure run
before the random start and the ``crossings`` run came in, and it was open
whether a ring reset in mid-request exposes it. This record adds that case to
the ``crossings`` run, finds what really hid the mutant, and changes the
bench's power-up so that the mutant check catches it. The RTL is unchanged.
Both bench changes are in ``eco/ring_reset_bench.patch``.

What the mutant does
--------------------

With stage 0 stuck at 1, ``handshake_core_rst_n`` is high from the second
``core_clk`` edge on, so neither a ring reset nor a core reset reaches
``ctx_loader``'s request sequence and request synchronizer again. The captured
op, address and write data still clear on the core reset.

After a clean power-up reset the only effect is that a request which the reset
would have dropped in the core runs to completion. The interface specification
allows both outcomes for a ring reset ("either completed in the core or not
started"), and the response is cut off in both designs. The sweeps show the
mutant taking more requests and nothing else. The mutant here is a copy of
``srtp_core.sv`` whose ``u_handshake_core_reset`` has stage 0 tied high.

.. list-table:: ``crossings`` (Verilator seed 19), ring reset alone
   :header-rows: 1

   * - RTL
     - ring write sweep, writes landed of 66
     - request sweep, clears taken of 16
     - request sweep, writes landed of 16
     - result
   * - as released
     - 30
     - 10
     - 10
     - pass
   * - mutant
     - 43
     - 12
     - 12
     - pass

For a core reset the mutant keeps the request sequence running with cleared
fields, which turns the request into a read of ``ID`` or of select 0 row 0. The
ring side answers only after the acknowledge has risen and fallen again through
its synchronizer, and its own reset comes three ``ring_clk`` cycles after the
pin, before that, so the host still sees status 10. We found no input that the
specification allows which tells the mutant apart once ``ctx_loader`` has been
reset once. This rests on the RTL and the sweeps, and was not proved.

The start state can. In the chip ``test_mode`` is low from power-up. If stages
1 and 2 of the synchronizer start high, ``ctx_loader`` is never reset, and its
state and ``mem_req`` start as they come. From all ones it sits in ``RESPOND``
with ``mem_req`` high. ``ctx_lookup`` serves that stray request once and then
waits in ``RING_DONE`` for ``mem_req`` to fall, which never happens, so every
later ring memory request goes unanswered while register requests still work.
``MEMORY`` with ``mem_req`` low hangs every request instead. About one random
start in eight gives one of the two (both stages high, and the state and
``mem_req`` out of step).

Why no run caught it
--------------------

Since run record 10, ``test_mode`` starts high and falls 0.1 ns into the run.
While it is high every ``reset_sync`` passes its pin straight through, and the
reset pins were low from time zero, so every domain was cleared at time zero
without its synchronizer. The mutant's ``ctx_loader`` always started clean. A
probe in a copy of the bench showed ``ctx_loader`` in ``IDLE`` with ``mem_req``
low at 0.05 ns from Verilator seeds 1 to 3 and from all ones.

Before that change ``test_mode`` was low from time zero and the mutant check
ran every run from all ones, which is how the backpressure run caught the
mutant on 8ab97ca:

.. code-block:: text

   BENCH error at 39129.0 ns: ring: no response to op 3 at address 0000
   BENCH error at 48849.0 ns: ring: no response to op 3 at address 1000

Bench changes
-------------

Power-up (``tb/tevel_tb.sv``). The reset pins start high and fall 0.1 ns after
``test_mode``, so the bypass passes no reset and each domain leaves its start
state only through its own synchronizer, as on the chip. ``test_mode`` still
falls before the first clock edge, which keeps the clear of the test-clock
registers from run record 10.

Ring reset in mid-request (``crossings``, ring reset alone). After the ring write
sweep, the run sends four kinds of request in turn: a read of ``PROTECTED``, a
``CONTROL`` write that clears the statistics (after one protect and one
unprotect packet, so that both counters are non-zero), and a read and a write of
row 300 of selects 0 to 2, which no stream uses. Each kind gets 16 pin times in
steps of 43 ns from 120 ns before the frame's last symbol, so the reset reaches
the ring from that symbol to after the response has started.
The pin is held for the 400 ns minimum, and the next request is sent in the
first cycle after the 4 idle cycles. The run checks that:

- the first request after the release is answered with status 00;
- ``PROTECTED`` keeps its count across a cut read;
- a cut ``CONTROL`` write clears both counters or neither;
- a cut read leaves its row as it was, and a cut write leaves the old or the new
  row, whole;
- ``LOOKUP_MAX`` does not fall across the ring resets;
- the sweep sees both outcomes for the ``CONTROL`` write and the row write.

The case adds 0.57 ms of simulated time to ``crossings`` (2.56 to 3.12 ms).

Results
-------

``signoff run ... --only design,bench`` passes on the ECO sources with this patch
alone (``build/ring_reset/so_bench``) and with both bench patches
(``build/ring_reset/so_bench_all``), 17 of 17 items each. All twelve runs also
pass in a direct build of the RTL from all ones and from Verilator seeds 1, 2
and 3 given after each run's own seed, as the netlist simulation gives them.

The mutant check, ``--only mutants``, on the ECO RTL (``eco/rx_abort_rtl.patch``
applied):

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
   * - ``build/ring_reset/so_mut_before``
     - release 1.0
     - 26 of 30 (86.7%)
     - 16 of 20 (80%), 1 proved equivalent
   * - ``build/ring_reset/so_mut``
     - with ``eco/ring_reset_bench.patch``
     - 27 of 30 (90%)
     - 16 of 20 (80%), 1 proved equivalent
   * - ``build/ring_reset/so_mut_all``
     - with both bench patches (``eco/rx_abort_bench.patch`` of dea4f90)
     - 27 of 30 (90%)
     - 16 of 20 (80%), 1 proved equivalent

.. code-block:: text

   26,all,caught,test=memory_faults,"rtl/reset_sync.sv:14: u_core.u_handshake_core_reset.stage[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 3)"

   BENCH memory BIST with no fault: fail 0, failing memories 00000000000000
   BENCH error at 347009.0 ns: ring: no response to op 2 at address a025
   BENCH error at 347009.0 ns: ring: memory 10 row 37 reads 0000000000000000, expected 5555555555555555

``memory_faults`` names no start of its own, so the mutant check runs it from
all ones, where the mutant hangs the first ring memory read after the memory
test. In a direct build with a copy of the mutant, every run fails from all
ones, and ``contention`` also fails from its own random start (seed 17). The
other ten seeded runs pass from their starts, as expected for one start in
eight.

The ring reset case does not catch the mutant, for the reason above.

Seen to fail
------------

Copies of the RTL in the work folder, never committed, with the ``crossings``
run (Verilator seed 19):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - statistics counters cleared by the handshake reset
     - "PROTECTED reads 0 after a ring reset, expected 12..12" and "the ring
       reset sweep did not cross the register and memory requests"
   * - ``CONTROL`` clears ``PROTECTED`` only
     - "CONTROL across a ring reset left PROTECTED 0 and UNPROTECTED 77"
   * - ``LOOKUP_MAX`` reads 0 from a handshake reset until the next lookup
     - "LOOKUP_MAX fell from 9 to 0 across ring resets"
   * - ``ring_if`` keeps ``pending`` through a ring reset
     - "first request after a ring reset in request 0 answered 0 with status 0"
   * - ring writes to row 300 drop their low 32 bits
     - "memory 0 row 300 reads 32858bc500000000 after a ring reset in a read"
       and "... in a write (old 32858bc5a279c2a0, new 6f4551a09c3790e7)"
   * - the mutant, from all ones
     - every run fails, "no response to op 2"

What stays open
---------------

* The catch rests on the start state, through the one run that names no start.
  If ``memory_faults`` is given a random seed in ``design.json``, the mutant is
  caught only where a start happens to expose it.
* Survivors over all modules, with the reasons of run record 11:
  ``hdr_parse.sv:106`` (bit 0 of ``end_byte`` in the extension bound, whose
  left side is even), ``sync_cell.sv:14`` (one stage of the receive FIFO's read
  pointer synchronizer without reset, flushed within the 400 ns reset) and
  ``ctx_lookup.sv:468`` (``!ring_cancel`` stuck at 1, whose pipe entry only
  ``RING_BUSY`` reads).
* Survivors in control logic, not analysed here: ``ctx_lookup.sv:249``
  (``|stage[7:5]`` stuck at 0 in ``first_stale``), ``sram_512x64.sv:41``
  (``we`` stuck at 0 in ``u_ctx_hash2``'s read enable), ``mbist.sv:178`` (the
  timer match stuck at 1 in ``bist_done``) and ``cdc_fifo.sv:114``
  (``wr_full`` stuck at 0 in the receive FIFO's push). The last one is new in
  the ECO RTL's draw, where it replaces a caught mutant of the release draw.
* The netlist simulation with the new power-up was run on release 1.0's
  netlists only, not on the ECO's. There, sign-off's gate simulation
  (``--only gatesim``, ``build/ring_reset/so_gatesim``) passed 23 of 24 items.
  ``capacity`` on the final netlist gave no verdict within the check's 20
  minutes while the machine was loaded by other runs. Its four commands, run
  again by hand on a quiet machine, passed from all three random starts and
  from all ones in 945 to 961 s. The release run took 1,130 to 1,159 s for the
  same run, close to the limit, so a loaded machine can fail it with no fault.
