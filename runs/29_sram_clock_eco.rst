SRAM clocks at both corners
===========================

Layout r37 is r36 with the ECO stage's new step that sets each SRAM's clock
ahead of its read registers at both corners. Every build below ran in a clean
clone of ``main`` with an empty build folder, synthesis at four threads and
the layout flow at eight.

The cause on r36
----------------

On r36, ``make clock-tree`` found the SRAM of ``u_ctx_hash2`` 14 ps ahead of
its earliest read register at the slow corner and 59 ps after it at the fast
corner (run record 28). The tree step had set the lead from placement
estimates at the slow corner alone: 0.200 ns, with one delay buffer. With the
sign-off extraction of the routed database, stage by stage (no derates):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow corner
     - Fast corner
   * - the leaf buffer above the read registers' gate (output)
     - 2.246 ns
     - 1.057 ns
   * - the SRAM's clock buffer and wire
     - +0.173 ns
     - +0.070 ns
   * - the SRAM's delay buffer (``sg13g2_buf_2``) and wire
     - +0.165 ns
     - +0.063 ns
   * - SRAM clock pin
     - 2.587 ns
     - 1.193 ns
   * - the read registers' gate copy and four inverters, to the earliest
       read register (``rdata[26]``)
     - +0.383 ns
     - +0.088 ns
   * - earliest read register
     - 2.629 ns
     - 1.145 ns

The gate branch of the read registers takes 4.3 times as long at the slow
corner as at the fast one, the SRAM's buffers 2.5 times. A lead set at the
slow corner therefore shrinks at the fast one, and by most where the read
registers hang on a gate copy close to the leaf. Taking the delay buffer out
alone left the SRAM 14 ps ahead at the fast corner, and a stronger clock
buffer in its place gained 15 ps more (both read before rerouting, with the
net's old extracted wire). Moving the SRAM to the next net up would have put
its slow-corner clock about 0.65 ns ahead of the latest core_clk register
(an estimate from the stage delays), over the 0.6 ns skew limit, since the
SRAM clock pins count as sinks.

The ECO step
------------

``flow/eco.tcl`` (section SRAM CLOCK LEADS) measures each SRAM and its read
registers in the functional mode's slow and fast scenes with the sign-off
extraction of the routed layout. Where the SRAM leads by less than 30 ps in
either, it takes out the delay buffers beside the SRAM's clock pins, the
nearest first, and then puts a buffer on the output of the gate whose branch
clocks the earliest read register, at most three such buffers. A step is
taken back if it brings the SRAM's slow-corner clock within 0.55 ns of the
latest core_clk register, or makes a read register the latest. On r36's
routed database (derated figures, as the stage reads them):

.. code-block:: text

   [INFO FLW-0210] Latest register clock 3.096 ns; SRAM clocks no earlier than 2.518 ns at the slow corner.
   [INFO FLW-0211] u_core.u_ctx_hash2.u_macro leads its read registers by 0.044 ns (slow) and -0.051 ns (fast);
                   without u_core.u_ctx_hash2.u_macro_clock_delay1, u_core.u_ctx_hash2.u_read_gate.u_cell_copy1
                   delayed: now 0.247 ns and 0.034 ns
   [INFO FLW-0213] 2 SRAM clock steps.

The other 13 SRAMs led by 30 ps or more in both scenes and were left as they
were. The read registers behind the delayed gate copy had 1.05 ns of setup
slack onward at the slow corner. The stage's repair then ran as before, and
the routed result, extracted by the sign-off command:

.. code-block:: text

   PASS  SRAM u_core.u_ctx_hash2.u_macro core_clk ^ clocked at 2.452 ns, 59 read registers from 2.672 ns (-0.220 ns)   func, slow
   PASS  SRAM u_core.u_ctx_hash2.u_macro core_clk ^ clocked at 1.142 ns, 59 read registers from 1.179 ns (-0.037 ns)   func, fast
   PASS  core_clk ^ skew 0.528 ns (at most 0.6), earliest 2.423 ns at u_core.u_ctx_hash2.u_macro/A_CLK                 func, slow

All 14 SRAMs now lead their read registers by 31 to 250 ps in every mode and
corner, and ``make clock-tree`` passes. Setup (+0.212 ns) and hold
(+0.133 ns) are r36's.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Result
   * - first
     - ``d40a22d``
     - r37; final DEF SHA-256 ``1c08aae2b82cab5e...``, equal to the DEF of
       the same ECO run on r36's database. The flow through routing gave
       r36's routed database byte for byte. Whole sign-off run: SIGNOFF FAIL,
       28 passed, ``gatesim`` 12 of 24 (the locked bench fault on the
       synthesized netlist, as on r36), since the pending row for it was keyed
       ``gatesim:synth``, which names no sign-off item. Every project step
       passed but ``scan-sim``, which stopped on its bench's limit of 512
       clock gates: the layout has 680, gate copies included. 104 minutes
   * - release
     - ``f669d2f``
     - r37, the same final DEF. ``make signoff SIGNOFF_ARGS=--record``
       passed every step in 109 minutes. Whole sign-off run: SIGNOFF OPEN,
       28 passed, ``gatesim`` open (12 of 24, the pending item); the project
       steps all passed

``d2a2719`` keys the pending row ``tevel_chip*:gatesim:synth/*``, and
``f669d2f`` lets the scan bench hold 1,024 gates. On r37's files the scan
simulation then compared 9,724 captured bits with 0 wrong, 232 of the 680
gates open in capture.

The 117.5 MHz grade
-------------------

On the first build's files, the period-dependent checks under
``signoff/tevel_chip.toml`` passed: slack 78 of 78, clocks 44, electrical 37,
corners 18, sdc 40, constrained 33, exceptions 3, parasitics 3.

The power check runs the clock with the most registers at the SDC's period,
which ``design.json`` gives as 8.0 ns for both grades. To measure the
117.5 MHz grade, ``signoff run signoff/tevel_chip.toml --only power`` ran in a
scratch copy of ``d40a22d`` whose ``design.json`` sets core_clk to 8.51 ns,
on the first build's layout: 46.65 mW (125 MHz: 48.05 mW). The copy was not
committed; the period of record stays 8.0 ns.

Sign-off of r37
---------------

The whole sign-off run of the release build, under the 125 MHz limits:

.. code-block:: text

   OPEN  gatesim      12 of 24 items passed, 3267 s
   PASS  drc          3 of 3 items passed, 4913 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_lookup_cycles=9 bench_cycles_per_packet=1728 synth_cells=36051 ... power_mw=48.053
            period_ns=8 setup_slack_ns=0.21203 hold_slack_ns=0.13299 ...
   SIGNOFF OPEN tevel_chip_125 (not signed off): 28 passed; open: gatesim; not applicable: frozen,
            rebuilt, levels, faults, record

Slack 78 of 78 (+0.212 ns worst, the rx_ready output), hold +0.133 ns,
LVS 25 of 25, DRC clean, mutants 27 of 30 and 16 of 20, coverage 99.35% of
lines and 99.13% of branches. The project's steps: insertion 3.370 ns worst
(shift_clk2, slow), core_clk 2.951 ns, skew 0.528 ns worst (core_clk,
slow), all 14 SRAMs 31 to 250 ps ahead of their read registers in every mode
and corner, utilization 52.65%, hold buffers 3.15% of cell area, chains of
1,215 to 1,216 flops with 0 wrong of 9,724 captured bits, memory BIST passing
on the 14 good memories and flagging each of four faults, IR drop 0.231%
(VDD) and 0.222% (VSS) at 1.25 times the workload and 1.459% and 1.431% in
shift, views and their check, and the timing reports (12 worst slacks equal
to sign-off's). The power table of r37 is ``runs/power_r37.txt``; it differs
from r36's only in the logic class (three more cells, 3 uW less) and
in two more fill cells.

The release run
---------------

``signoff run signoff/tevel_chip_125.toml --release`` on the release build's
files, after its ``make signoff``, took 81 minutes:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 3030 s
         fail synth/test=basic,seed=2,verilator+rand+reset+2,verilator+seed+11: fails from seed3:
         BENCH FAIL, after: BENCH error at 22.7 ns: tx: last set on descriptor 4a4a
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tevel_chip_125 (not signed off): 29 passed; failed: gatesim; not applicable: frozen,
         rebuilt, levels, faults

The release bars take no pending row, so the open ``gatesim`` item fails
there. Every other check passed, and the run's 17 main figures lie within 2%
of ``runs/signoff.csv``.
