Release 2.1 layouts: clock gates, the tree and the SRAM clocks
==============================================================

Release 2.1 gates the clocks of the register banks that hold their value
(specification, `Clock gating`). The RTL went in unit by unit, and each
layout below (r35a to r35f; a to f in the flow scripts' comments) was built
with the flow at eight threads and judged with
`signoff run --only` on its final DEF (power, slack and, from d on, the
electrical and clock checks) and with `make clock-tree`.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL and flow
     - Power (mW)
     - Setup / hold (ns)
     - Clock trees
   * - r34 (2.0)
     - no new gates
     - 82.0
     - +0.061 / +0.137
     - core_clk 2.788 ns, skew 0.378 ns; every SRAM 12 to 179 ps after its
       read registers
   * - r35a
     - ``seq_unit`` and part of ``pkt_ctrl`` gated; SRAM clocks moved up the
       read registers' tree
     - 74.0
     - +0.026 / +0.137
     - core_clk skew 0.764 ns: ``u_ctx_seq1`` moved 0.27 ns ahead of its
       registers; three SRAMs still late after routing
   * - r35b
     - and ``ctx_lookup``, ``ctx_loader``
     - (workload failed, below)
     - +0.213 / +0.134
     - shift_clk2 insertion 3.654 ns, skew 0.703 ns
   * - r35c
     - every gate of the plan
     - 44.0
     - +0.203 / +0.126
     - SRAMs moved up to 1 ns ahead of their read registers
   * - r35d
     - gate copies of at most 16 flops; core 2,400 um
     - 47.7
     - -0.082 / +0.131
     - ``u_ctx_hash2``'s clock from a net 1 mm away, 1.1 ns of slew;
       other SRAMs 0.19 to 0.42 ns ahead; core_clk skew 1.373 ns
   * - r35e
     - SRAM clocks from nets within 400 um, delayed by buffers to lead by
       at most 0.2 ns
     - 47.9
     - -0.136 / +0.108
     - the wire to ``u_ctx_salt1``'s clock pins on the net of its read
       registers' gates made them the latest sinks: core_clk skew 0.686 ns,
       shift_clk2 insertion 3.539 ns; the AES round 0.32 ns short of skew
   * - r35f
     - each SRAM on its own buffer beside the chosen net's driver, 0.08 to
       0.22 ns ahead (clean build of ``a58aa01``)
     - not recorded (run stopped)
     - met in all 78 slack items
     - SRAMs 0.2 ns ahead became the earliest sinks: core_clk skew
       0.638 ns, shift_clk2 0.625 ns; flops alone 0.391 ns

Gated banks under one gate
--------------------------

On r35b the two largest banks, the lookup's context bus (576 flops)
and its result (454 flops), each hung below one gate. The tree builder put a
subtree of four levels below each gate and then padded every other branch of
group 2 to match it. The latest sink, a read register of ``u_ctx_hash0``,
came through four single-drive buffers added only for delay:

.. code-block:: text

   0.408   63.036 ^ clkbuf_12_4_0__00849_/X (sg13g2_buf_1)
   0.363   63.399 ^ clkbuf_13_9__f__00849_/X (sg13g2_buf_8)
   0.226   63.625 ^ clkbuf_leaf_100__00849_/X (sg13g2_buf_2)
   FAIL  shift_clk2 ^ insertion 3.654 ns (at most 3.5) at u_core.u_ctx_hash0.rdata[61]$_DFF_PP0_/CLK

The tree builder's own option to copy gates changed nothing on this
design. The step before the tree now copies every gate so that each copy
clocks at most 16 flops, placed at the middle of its flops (144 gates, 536
copies). A gated branch is then the rest of the tree plus the gate and one
leaf, and the padding went. The copies draw 3.7 mW more than r35c's
single gates, mostly in the tree above them.

SRAM clocks
-----------

The first move hung each SRAM on the lowest net above its read registers
that led them. With the read registers gated that net is above their gate,
up to 1 ns ahead on r35c and 0.2 to 0.4 ns ahead with copies. The SRAMs
then became the earliest sinks of their clocks and the skew failed. On
r35d one candidate net was driven from 1 mm away, which left
``u_ctx_hash2``'s clock with 1.1 ns of slew and its read path 82 ps short:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_ctx_hash2.u_macro/A_CLK 1.117 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.082371 ns, u_core.u_ctx_hash2.u_macro/A_DOUT[23] to u_core.u_ctx_hash2.rdata[23]$_DFF_PP0_/D

The move now takes only nets driven from within 400 um of the SRAM's clock
pin, and adds buffers beside the pin, one at a time, to delay the SRAM's
clock. On r35e the SRAM ``u_ctx_salt1`` hung straight on the net that also
clocked its read registers' gates, and the 400 um wire to its pins made those
registers the latest sinks of core_clk (3.034 ns, skew 0.686 ns). From r35f
on each SRAM hangs on a buffer of its own beside the chosen net's driver.

Routed, the leads came out up to 0.12 ns smaller than the tree step's
estimates (``u_ctx_key0``: 0.118 ns estimated, 0.001 ns routed) and rarely
larger (``u_ctx_salt0``: 0.216 ns, 0.225 ns). On r35f the SRAMs that led by
0.2 ns were the earliest sinks of core_clk, at 2.287 ns against the latest
flop at 2.925 ns, 0.638 ns of skew, where the flops alone spread by
0.391 ns. Aiming each SRAM 0.13 ns ahead (r35g) brought the skew within the
limit but left the AES round short of setup; the release keeps r35f's flow
(run record 28).

The clean build of ``a58aa01`` that made r35f met setup in every mode at
sign-off. A setup margin of 0.2 ns for the repairs after the tree and after
global routing, tried for r35e's AES round, was taken back unused
(``0a7ddd1``).

Workload on the netlist of r35b
-------------------------------

The power check's workload failed on r35b's netlist at 11.9 ns, before
the link reset reached ``link_tx``:

.. code-block:: text

   BENCH error at 11.9 ns: tx: last set on descriptor 49c2

This is the locked bench's fault ``bench_tx_before_link_reset`` of
``tb/pending``: from some random start states the transmit link is judged
before the reset has reached it. The netlist of r35b gave one such start for
the workload run's Verilator start 15. The netlists of r35a, r35c, r35d, r35e and of the final layout passed the
same run.

Not run
-------

The trial layouts were not taken through the whole sign-off run, the views or
the netlist simulations of BIST and reset.
