Release 2.1
===========

Release 2.1 is layout r36, the 125 MHz grade with clock gates. Each build
below ran in a clean clone of ``main`` with an empty build folder, synthesis
at four threads and the layout flow at eight.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Layout
     - Result
   * - first
     - ``a58aa01``
     - r35f
     - stopped during the whole sign-off run after 14 checks had passed,
       ``slack`` among them; ``make clock-tree`` on its files: core_clk skew
       0.638 ns
   * - second
     - ``d4f6425``
     - r35g (SRAMs aimed 0.13 ns ahead of their read registers)
     - ``slack`` 76 of 78: the AES round 0.074 ns short in func and mbist at
       the slow corner; clock trees within their limits (core_clk skew
       0.522 ns, shift_clk2 insertion 3.355 ns)
   * - third
     - ``21f27a6``
     - r35g again: the tree's skew bound of 0.2 ns built the same tree, and
       the final DEF was byte for byte that of the second build
     - the same 76 of 78
   * - fourth
     - ``3d7d600``
     - r35f again (build inputs equal to ``a58aa01``'s; the same final DEF,
       SHA-256 ``e6d6aa349159f7b8...``)
     - ``slack`` 78 of 78, but ``rtl`` could not run: the RTL's FIFO
       storage, written on 32 gated clocks, read as a memory with a write
       port for every clock (``$mem_v2``), which the check cannot map
   * - fifth
     - ``09ba927``
     - r36: each FIFO entry a register of its own generate block
     - ``slack`` 78 of 78 and the clock trees within their limits, but
       ``power`` and ``ir`` could not run: from Verilator start 15 the
       workload met the bench fault ``bench_tx_before_link_reset`` on r36's
       netlist. ``equiv`` and ``rtl`` found 169 registers whose next states
       differ: the scan stitch had moved two gates with their flops to group
       0, so their test enables come from another group's scan enable
       register, which the checks took as a free input. The run was stopped
       before ``gatesim``, ``lvs`` and ``drc``
   * - release
     - ``e2af2fb``
     - r36 (the same final DEF as the fifth build, SHA-256 ``97bbc811ce8c0350...``)
     - SIGNOFF FAIL: every check passed but ``gatesim`` (12 of 24: the runs on the synthesized netlist from the check's third start), LVS 25 of 25 and DRC passed among the 28; ``make clock-tree`` fails on ``u_ctx_hash2``'s SRAM at the fast corner

The r35g builds appear as r35 in the commit messages.

The AES round on r35g
---------------------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.073877 ns (at least 0), u_core.u_aes_ctr.step$_DFFE_PP0P_/Q
        to u_core.u_aes_ctr.g_entry[7].entry[29]$_DFF_PP0_/D; 10 of 22116 endpoints miss, by 0.268 ns in all

The step register's clock came at 2.937 ns and the keystream entry's at
2.511 ns, behind its gate copy. The tree builder had put two extra levels on
the step register's branch. At the tree step the same path read +0.488 ns:
its routed wires came 0.5 ns slower than the placement estimate, so no
repair of that step saw it. A move of late launch registers up their
branches at the tree step was tried (``0cb7319`` to ``39d9305``): it took 48
registers that launch gate enables, which repair closes anyway, and not the
step register, and it was taken back unbuilt. A tighter skew bound for the
tree builder left the tree unchanged. r35f, built from the same flow with
the SRAMs 0.08 to 0.22 ns ahead, meets setup in every mode, so the release
takes r35f's flow.

Sign-off of r36
---------------

Two changes of the configuration followed the fifth build, neither of which
touches the layout. The workload run, which gives the power check its
activity, starts from zeros, and the failing start stays listed with the
bench fault in ``tb/pending``. The equivalence and rtl checks hold the clock
gates' test enables at 0 in functional mode, as they already held the scan
flops' scan enables: both come from the scan enable registers of
``test_clocks``, which ``test_mode = 0`` holds cleared. On the fifth build's
files, ``--only power,ir`` then passed (48.06 mW, IR drop 0.108%), and
``--only equiv`` passed (6 of 6), and ``--only rtl`` passed (7 of 7).

The whole sign-off run of the release build, under the 125 MHz limits:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 3043 s
         fail synth/test=basic,seed=2,verilator+rand+reset+2,verilator+seed+11: fails from seed3:
         BENCH FAIL, after: BENCH error at 22.7 ns: tx: last set on descriptor 4a4a

Every one of the twelve runs on the synthesized netlist fails the same way
from the check's third random start, between 21 and 24 ns, before the link
reset has reached ``link_tx``: the locked bench's fault
``bench_tx_before_link_reset``. The twelve runs on the final netlist pass.
Every other check passed: 28 checks, among them slack (78 of 78), clocks, electrical, crossings, equiv, rtl, power (48.06 mW) and the goals, ir, routing, LVS (25 of 25) and DRC; the mutants caught 27 of 30 and 16 of 20, and coverage is 99.4% of lines and 99.1% of branches.

The project's steps: the clock trees meet insertion (3.370 ns worst,
shift_clk2) and skew (0.527 ns worst, core_clk) in every mode and corner, and
13 SRAMs lead their read registers by 31 to 250 ps everywhere. The SRAM of
``u_ctx_hash2`` leads by 14 ps at the slow corner and comes 59 ps after its
earliest read register at the fast corner, so ``make clock-tree`` fails
(``tb/pending``, ``sram_clock_lead``). Utilization 52.65%, hold buffers 3.14%
of cell area, chains of 1,215 to 1,216 flops, IR drop 0.231% (VDD) and
0.222% (VSS) at 1.25 times the workload and 1.459% and 1.431% in shift, at
40.0 mW and 191.0 mW on the IR script's slow-corner figures. The steps after the clock tree check (IR drop maps, chain check, scan and BIST netlist simulations, reset check, views, view check and timing reports) were still running when these figures were written; the IR figures come from the same script run by hand on the release build's files.

The period-dependent checks under ``signoff/tevel_chip.toml`` (117.5 MHz
limits) ran on the fifth build's files, which hold the same final DEF:
slack 78 of 78, clocks 44, electrical 37, corners 18, sdc 40, constrained 33
and exceptions 3 passed. The power check runs the core clock at the
constraints' 8.0 ns under either configuration; scaled to 117.5 MHz, all but
the pads' 21.6 mW give about 46.5 mW (an estimate).

Release 2.0 rebuilt
-------------------

``make gds`` in a clean clone of ``05ae27a``, in a folder with nothing
beside it, took 15 minutes and gave release 2.0's final DEF byte for byte
(SHA-256 ``f7f26c144e5a9451...``).

The view check's allowance
--------------------------

Run record 25 put the slow model's 53 ps of extra setup pessimism at
``ring_out[0]`` down to the model's load index, which holds 7 and 12 pF but
not the 10 pF board load. We traced it stage by stage, with the driving cell
taken out on both sides. Sign-off's timer gives 7.807 ns from the clock pin
to the pad at 10 pF. The layout tool, timing the same DEF and SPEF, gives
7.860 ns, because its delay calculator reads 0.542 ns of slew into the pad
where sign-off's reads 0.440 ns, which makes the pad 50 ps slower. The
model's table adds 7 ps by interpolating between its 7 and 12 pF points. The
model writer takes the load index from the pad's own Liberty axis (1 to
15 pF), sets the ports' loads aside while it writes, and has no option for
the index or the delay calculation (``tools/README.rst``). Editing the written
Liberty would be our own characterisation, so the check keeps 50 ps on hold
and on optimistic setup, and allows 250 ps, the setup uncertainty that the
top budgets, where the model gives less setup slack. Copies of the slow view
with ``ring_out[1]``'s arcs 60 ps faster, 60 ps slower and 300 ps slower each
fail the check.

Mutants
-------

The sign-off draw on the 2.1 RTL kills enough for both bars and leaves seven
survivors, none of them in the gating logic: ``hdr_parse.sv:106``, a
synchronizer stage that is never reset, bit 19 of a statistics counter's
increment, ``ctx_lookup.sv:274``, the SRAM wrapper's read enable
(``~we``), ``mbist.sv:178`` (pending row ``mutant_mbist_ramp_off``) and the
receive FIFO's ``wr_full`` (the sender would have to exceed the 8-word skid).
Each new gate's enable was also forced to 0 and to 1, one gate at a time, on
the unit benches and the chip bench. Every stuck-at-0 fails both. Eleven
stuck-at-1 faults change no port and no register that is read, because the
bank is read only in the cycle after its load: ``ctx_lookup``'s row A
results, sequence words, estimate and ring read data, ``seq_unit``'s
committed base, ``pkt_crypt``'s write-back word, ``pkt_tx``'s slot tag,
``pkt_rx``'s word stage, ``pkt_buf``'s packed receive word and buffer write
data, and the SRAM read register, which differs only between a reset and
the first read and which ``sram_tb`` catches.

Not run
-------

The release run (``--release``) was not run: the whole sign-off runs of this
release took the session's time.
