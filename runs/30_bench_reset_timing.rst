Bench reset timing and the 2.1 sign-off
=======================================

Release 2.1's layout r37 passed every sign-off check but ``gatesim`` (run
record 29). Its twelve runs on the synthesized netlist failed from the check's
third random start because the bench judged the transmit link before the
power-up reset had reached it. We fixed that fault and the bench's two other
listed faults, one commit each, showed that the bench is no weaker, and signed
off r37 unchanged. The RTL, constraints, flow and ECO scripts and the limits
are those of ``f669d2f``; ``design.json`` differs only in the workload run's
start.

The three bench faults
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row of ``tb/pending``
     - Cause and fix
     - Seen failing on a bad input
   * - ``bench_tx_before_link_reset`` (and the sign-off item
       ``tevel_chip*:gatesim:synth/*``)
     - The bench top drives the reset pins low at 0.2 ns, and until the
       reset reaches ``link_tx`` its outputs keep their start state. The
       descriptor check ran whether or not the link was in reset, so a start
       state with ``tx_valid`` and ``tx_last`` high failed the run. The top
       now gives the bench the time at which the pins fell, and
       ``watch_transmit_link`` judges nothing until 40 ns after it, the time
       from which the Resets section has the transmit abort showing. From
       then on every cycle is judged as before. ``ring_out`` needed no
       change, because nothing judges it while the power-up ring reset is
       held (``4ee7b24``).
     - A copy of ``link_tx`` whose reset value raises ``tx_valid`` fails all
       12 bench runs, the first error at 41.9 ns: ``tx: last set on
       descriptor 0000``.
   * - ``bench_resets_cut_write_select``
     - The resets test read the old row 300 value before it turned select 3
       into select 0, so a write stopped by a reset was compared with the
       other memory's row. The old value is now read after the change
       (``64926fe``).
     - A copy of ``ctx_loader`` whose ring writes to row 300 land on row 301
       fails resets, capacity and crossings (``ring: memory 6 row 300 reads
       ..., expected ...``).
   * - ``mutant_mbist_ramp_off``
     - The specification gave no length to the memory test, so the draw's
       mutant, whose STATUS bit 3 rises 3 core cycles early, survived. The
       Memory test timing subsection now gives every count at the pins: the
       test starts at edge 4 of the ``BIST_START`` write and takes 5,135
       cycles, a STATUS read shows the bits after its own edge 2, the tag
       clear and the return to traffic take 518, and a receive FIFO read
       reaches ``rx_ready`` at the fourth ``rx_clk`` edge. The bench logs the
       clock edges and takes these counts exactly. Each of memory_faults' six
       BIST passes sends one STATUS read aimed just before or just after the
       end, and a last pass lowers ``mbist_mode`` during the test while a
       21-word packet waits in the receive FIFO, with ``rx_ready`` due at one
       edge (``a4df830``).
     - The draw's mutant fails memory_faults from all 21 bench seeds at
       8.0 ns: ``BIST timing: STATUS ...0d read 5135 core cycles after
       BIST_START, expected bit 3 0 and bit 2 1``. The same match stuck at 1
       for the whole RAMP_OFF state fails from every seed at both periods. The
       bench of ``b96e799`` passes both.

At 8.0 ns, the sign-off period, a ring cycle is exactly 5 core cycles, so
the read before the end lands 5,135 cycles after ``BIST_START``, two before
the end, in every pass and at every clock phase. At 8.51 ns a ring cycle is
4.70 core cycles and the reads land 5,132 or 5,133 and 5,137 or 5,138 cycles
after it, never in the mutant's 3 cycles, so there the mutant passes. A first
version of the check allowed one edge at each crossing and let a test 1 cycle
short or 1 or 2 long pass (design review BR-1). With exact counts, a test 1
cycle long is caught from 19 of 21 seeds at 8.0 ns and 21 at 8.51 ns, 1 cycle
short from 14 and 19, and the RAMP_OFF timer 2 cycles long from all. The
remaining gap is listed as ``bench_bist_length_one_cycle``. The 4 ns crossing
tolerance on the chip is the specification's, not a measurement; every
clock's insertion is at most 3.5 ns, so two of them differ by less.

The cases that failed before
----------------------------

Each case that failed under the bench of ``b96e799`` was run again under the
new bench, on the 2.1 RTL unless the netlist is named:

.. list-table::
   :header-rows: 1

   * - Case
     - Bench of ``b96e799``
     - New bench
   * - memory_faults from Verilator starts 118 and 136
     - FAIL at 12.7 ns, ``tx: last set on descriptor 9d62`` and ``81bf``
     - PASS, at 8.0 and 8.51 ns
   * - resets with ``+seed=1`` from Verilator start 1
     - FAIL at 736,249 ns, ``ring: reset in a write left memory 0 row 300``
     - PASS
   * - workload from Verilator start 15
     - FAIL on the netlists of r35b and r36 (run records 27 and 28)
     - PASS on the RTL, and on r37's final netlist in the power check of the release build's whole sign-off run
   * - gatesim on r37's synthesized netlist, every start
     - 12 of 24 items, each synthesized run failing from the third start
     - 48 of 48 synthesized-netlist runs passed with the transmit and resets
       fixes (``--only gatesim`` on the files of ``f669d2f``'s build);
       whole run of the release build: 24 of 24 items, synthesized and final netlists
   * - the 12 bench runs of release 2.0's RTL (``05ae27a``), with its own
       ``design.json``
     - PASS (release 2.0's sign-off)
     - PASS, 17 of 17 bench items, the memory test timing equal to 2.1's

Mutants
-------

The sign-off draw of the 2.1 RTL, at the default seed, under the bench of
``f669d2f`` (the whole sign-off run of that commit's ``make signoff``) and
under the new bench (the whole sign-off run of ``fc18383``'s ``make signoff``), is tabled mutant by mutant in
``runs/mutants_2_1.rst`` by ``scripts/mutant_table.py``. The two runs drew the
same 50 mutants. Nothing that the old bench killed survives the new one, and
the new bench also kills mutant 97, the memory test end:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of ``f669d2f``
     - New bench
   * - all (at least 85%)
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - control (at least 70%)
     - 16 of 20 (80%)
     - 17 of 20 (85%)

A mutants run of the bench with only the transmit and resets fixes left the
same seven survivors as the old bench, so neither fix lost a kill.

The ECO session's scenes
------------------------

The ECO session of r37 warns that 54,260 nets have no parasitics. We traced
the warning to two scenes that the stage never meant to define, and found
that hold repair acted on them. This is a flow fault, and it stays in r37,
whose layout this release keeps. It goes to the next release.

- ``load_design`` (``flow/eco.tcl``, first line) reads the libraries through
  the flow's own script, which defines one scene for each entry of
  ``CORNERS`` (``flow/config.mk``: ``slow fast``) and reads each corner's
  Liberty into it. Nothing gives these two scenes parasitics.
- The MODES section then makes the six scenes ``shift_slow`` to ``func_fast``
  with the sign-off SPEF. The first ``set_mode shift`` renames the default
  mode, so ``slow`` and ``fast`` become scenes of the shift mode with no wire
  load at all.
- In a scratch session without the two scenes, the warning names 52 nets, so
  54,208 of the 54,260 belong to them. The 52 were not traced.

What each decision of the stage read:

.. list-table::
   :header-rows: 1

   * - Step of ``flow/eco.tcl``
     - Scenes read
     - Effect of the two extra scenes
   * - SRAM clock leads and the latest register (SRAM CLOCK LEADS)
     - ``func_slow`` and ``func_fast``, named in each query
     - none
   * - port register clocks
     - the latest over all scenes, which is a scan scene
     - none: in ``func_slow`` too no register needed a change
   * - design repair
     - all eight
     - 17 cells resized and 60 buffers, against 13 and 53 without them
   * - setup repair
     - all eight
     - none: no endpoint of ``slow`` or ``fast`` is under the margin
   * - hold repair
     - all eight
     - 2,303 hold buffers, against 1,729 without them

Hold repair found 764 endpoints under its margin. 654 of them are in no mode
scene, mostly SRAM data and address pins in the shift mode timed with no
wire, such as ``u_ctx_key1.u_macro/A_DIN[20]``, whose hold path reads
-0.235 ns in ``fast`` and +0.238 ns in ``shift_fast``:

.. code-block:: text

   [WARNING STA-3366] 54260 nets have no parasitics. See report_parasitic_annotation -report_unannotated.
   [INFO RSZ-0046] Found 764 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2303 hold buffers.

So r37 carries about 574 hold buffers that no mode needs, 0.2% of cell area
(3.15% in all, against the 10% limit). Its timing is right regardless: the
sign-off checks time the final layout with their own extraction in every
mode. The comparison session was a repair alone, not rerouted or signed off.
The fix for the next release is to keep the flow's corner scenes out of the
ECO session (read the libraries of the six scenes directly), to stop the
stage on any scene that is not one of them, and to read the port register
clocks in ``func_slow``. The ECO session also times no memory BIST mode;
sign-off times it, and it passes.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``fc18383``
with an empty build folder, synthesis at four threads and the layout flow at
eight. The flow rebuilt r37's final DEF (SHA-256 ``1c08aae2b82cab5e...``),
and every step passed in 80 minutes. Its whole sign-off run under the 125 MHz
limits:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2195 s
   PASS  gatesim      24 of 24 items passed, 2431 s
   PASS  drc          3 of 3 items passed, 3239 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_lookup_cycles=9 bench_cycles_per_packet=1728 synth_cells=36051 ... power_mw=48.051
            period_ns=8 setup_slack_ns=0.21203 hold_slack_ns=0.13299 ...
   SIGNOFF PASS tevel_chip_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Nothing is pending. The workload now starts from Verilator start 15, and the
power reads 48.051 mW (48.053 mW from zeros). The project's steps give r37's
figures of run record 29: insertion 3.370 ns worst (shift_clk2, slow), skew
0.528 ns (core_clk, slow), all 14 SRAMs 31 to 250 ps ahead of their read
registers, utilization 52.65%, hold buffers 3.15%, chains of 1,215 and
1,216 flops with 0 wrong bits, IR drop 0.231% and 0.222% at 1.25 times the
workload and 1.459% and 1.431% in shift, and 12 worst slacks equal to
sign-off's. The last step, ``make power-117``, gave 46.65 mW with the core
clock at 8.51 ns.

.. list-table::
   :header-rows: 1

   * - Run on the release build's files
     - Verdict
     - Time
   * - ``signoff run signoff/tevel_chip_125.toml`` (in ``make signoff``,
       with ``--record``)
     - SIGNOFF PASS, 29 passed
     - 54 minutes
   * - ``signoff run signoff/tevel_chip_125.toml --release``
     - SIGNOFF PASS, 30 passed, the record 17 of 17
     - 50 minutes
   * - ``signoff run signoff/tevel_chip.toml --record`` (the 117.5 MHz
       limits)
     - SIGNOFF PASS, 29 passed
     - 45 minutes

The 117.5 MHz run's record replaces release 2.0's rows for ``tevel_chip`` in
``runs/signoff.csv``. Its figures equal the 125 MHz run's, because both grades
share the SDC's 8.0 ns period and differ only in the limits.

A first clean build gave ``--record`` and ``--release`` to one run, which the
command refuses (``CI and releases compare figures with the record; write it
in a run of your own``), so the release run comes after the record. That build
also showed that the power check still named the workload run by its old
plusargs, which ``b705332`` corrects.

Not checked
-----------

- The new bench was not run at 8.51 ns on the netlists, and the memory test
  timing check was not run on a netlist with a mutant.
- The mutant draw was run at its default seed only.
- The ECO fix was tried as a repair alone in a scratch session, not routed
  or signed off.
- The 52 nets that lack parasitics in the mode scenes too were not traced.
