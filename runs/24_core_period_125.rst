Core clock at 8.0 ns
====================

Release 2.0 runs the core at 8.0 ns (125 MHz) with release 1.1's RTL, die,
pad ring, macro strips and power grid. The period now stands once, in
``design.json``, and every SDC reads it there. Runs r33 and r34 built the full
layout at 8.0 ns from commit 196e40f and bb12f32, each with synthesis at four
threads and the layout flow at eight.

Trial synthesis and placement
-----------------------------

Synthesis at 8.0 ns with ``AES_SBOX_COLUMNS`` at 8 gave 46,445 cells with the
signal pads, against 46,287 at 8.51 ns. A first attempt ran with no core clock
at all, because synthesis may read only below certain folders and the SDC could
not open ``design.json``. It only warned (SDC-002) and went on, so synthesis
now refuses its netlist on any such warning and may read below the project's
root.

The placed design was timed at the slow corner with scan flops, clock gates,
5% OCV and 250 ps of uncertainty, clocks still ideal. The worst 20 core_clk
endpoints are all SRAM reads into the registers beside the macros:

.. code-block:: text

   u_core.u_ctx_salt0.rdata[27]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.41    7.18    0.23 (MET)
   u_core.u_ctx_salt1.rdata[34]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.41    7.16    0.24 (MET)
   u_core.u_ctx_key0.rdata[13]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)     7.41    7.16    0.25 (MET)
   u_core.u_ctx_hash3.rdata[36]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.35    7.06    0.28 (MET)

The AES round (``u_aes_ctr.step`` to the state register) kept 0.334 ns. The
whole placed design had +0.233 ns, well within 5% of the period, so no path
was long in the RTL, and release 2.0 keeps release 1.1's RTL. Its freeze
commit is 99686af, which folds release 1.1's patches into ``rtl/``.

First layout (r33)
------------------

r33 routed with 2 tracks of overflow on 2 gcell edges (edges with free
tracks) and no router violation. Sign-off's slack check failed in shift mode:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.053654 ns (at least 0), rx_data[2] to
     u_core.u_ctx_seq0.rdata[7]$_DFF_PP0_/SCD; 2 of 21425 endpoints miss
   pass setup/func/slow_1p08V_125C: 0.002169 ns (at least 0), rx_data[5] to
     u_core.u_ctx_hash2.rdata[7]$_DFF_PP0_/SCD

Both paths run from a receive pin to the scan input of a chain's first flop.
In func and mbist they fell under the core-period bound of the link crossing,
which left no room for the delay that hold in shift needs on the same wire at
the fast corner, and the routed repair round could not add it. The scan
enables are held low in func and mbist, so these wires carry no data there.
They are now held to one ``rx_clk`` period, like the ``tx_ready`` wire.
Every path from ``rx_data`` into ``core_clk`` on the layout ends at such an
SCD pin (seven endpoints, ``report_checks -from rx_data -to core_clk``).

Second layout (r34)
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r33
     - r34
   * - Setup, worst of every mode (ns)
     - +0.002
     - +0.061 (func, SRAM read ``u_ctx_key0`` to ``rdata[11]``)
   * - Hold, worst of every mode (ns)
     - -0.054
     - +0.137 (shift and func, fast)
   * - Sign-off slack items
     - 76 of 78
     - 78 of 78
   * - Clock items
     - 44 of 44
     - 44 of 44

On r34 the chain check first failed on chain 1, which ends on
``u_pkt_buf1.check_local``. Its data comes from ``u_mbist.bist_check`` in
another scan group, and the check compared the groups' clock mux inputs, which
are separate leaves of ``core_clk``. It now compares the clocks at their
shared root and passes, and still takes the receive FIFO's pointer
synchronizer and the ``tx_ready`` synchronizer for first stages.

The SRAM reads are now the closest paths, as the design review expected
(CR-3). Nothing in the flow puts a macro's clock ahead of its read registers;
the timing repair after the tree and the routed round hold them on sign-off's
extraction.

On r34 the project's checks gave a 3,140 um die at 52.56% core utilization,
hold buffers at 2.68% of cell area, TopMetal2 spacing clean and 8 chains of
1,213 to 1,214 flops (0.08%). The pad order and positions in
``doc/pinout.csv`` equal release 1.1's; only the core clock's description
changed.
