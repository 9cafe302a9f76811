Run 22: the receive abort ECO on layout r32
===========================================

Release 1.1 honours every receive abort (doc/interface.rst, Abort). The RTL
change is ``eco/rx_abort_rtl.patch`` and the bench cases are
``eco/rx_abort_bench.patch`` (run record 18). The layout change is the ECO
stage ``eco/rx_abort.tcl`` on the routed database of release 1.0, layout r32.

Base
----

``make eco-layout`` rebuilds release 1.0's layout from the frozen sources and
stops unless its final DEF equals r32's (SHA-256 ``bf3825d8015f1ecf...``). A
clean clone of commit ``ea362f7`` rebuilt it equal, and with the ECO stage
and the sealed GDS the whole build took 24 minutes on 8 threads.

The change in gates
-------------------

The stage finds the change from the registers that the RTL names
(``in_abort``, ``in_valid``, ``rx_ready``, ``word_abort``, ``word_valid``,
``state``, the FIFO's read pointer and entries) and checks the structure that
it expects around them. It adds one register and twelve gates, removes no
cell and moves 24 pins.

.. list-table::
   :header-rows: 1

   * - Cells
     - Job
   * - ``u_core.u_link_rx.abort_held`` (sdfrbpq_1)
     - the held abort, on in_abort's clock leaf and reset, after in_abort in its
       scan chain
   * - ``eco_abort_due_gate``, ``eco_write_off_gate``, ``eco_abort_held_gate``,
       ``eco_abort_held_delay``
     - abort_due = abort_held or a new marker; the FIFO write enable's abort
       term becomes abort_due and rx_ready; abort_held's next state, through a
       delay cell
   * - ``eco_valid_no_held_gate``, ``eco_data0_marked_gate``
     - entry bit 17 becomes !in_valid or abort_held; entry bit 0 of a one-word
       packet behind a held abort is set
   * - ``eco_last_kept_gate``, ``eco_merged_gate``, ``eco_no_split_gate``,
       ``eco_pop_fifo_gate``, ``eco_no_pop_fifo_gate``,
       ``eco_no_abort_word_gate``
     - merged entry at the FIFO head; the read pointer's pop is held while the
       abort half is read; word_abort is cleared when the entry is read in IDLE

Bit 17 of the 32 FIFO entries reached its multiplexers through two inverter
trees of in_valid. The stage moves those trees to in_valid and not abort_held,
and moves the three other pins that they fed (the write enable's term, bit 16
and the abort marker's register) to a small inverted branch of in_valid that
stays as it was. The twelve pins of the read pointer on the pop tree move to
the gated pop.

The first layout of the stage missed three sign-off items. A gate on rx_ready's
register net slowed the pad path (output setup -0.297 ns), rx_ready, launched
from its early clock branch, broke hold into abort_held by 0.245 ns, and the
register's scan enable net reached 9 loads. The stage now takes rx_ready from
an inverted branch of its tree that does not lead to the pad, passes
abort_held's next state through a delay cell and picks the nearest scan
enable leaf with fewer than 8 loads.

.. list-table::
   :header-rows: 1

   * - Layout
     - Output setup rx_ready
     - Hold, worst
     - Fanout
   * - first ECO layout
     - -0.297 ns
     - -0.245 ns (abort_held, fast)
     - 9 (scan enable)
   * - ECO layout
     - met
     - +0.060 ns (shift, fast), as r32
     - within 8

Placement and routing
---------------------

Each new cell starts at the middle of the cells that it joins, fill is taken
out around it, every other cell is locked and the detailed placer moves only
the new cells into free sites. Fill that no new cell covers is put back with
its own name. Only the nets that the change touched lose their wires, and the
global router and the detailed router route them again.

Equivalence
-----------

The equivalence job of the placed netlist (in ``tools/``) proved
release 1.0's final netlist against its RTL in 80 s, but on the ECO netlist
against the new RTL it found no relation between the registers within its
900 s (exit 2, twice, once without and once with the synthesis stages as
hints). Started from the three resets held for 4 cycles, the job proves the
ECO netlist equal to the new RTL in 20 s and finds it different from release
1.0's RTL in 109 s (exit 1, first at ``u_pkt_buf0``'s write enable). On the
clean clone's ECO netlist, ``make eco-equivalence`` proved it in the sign-off
run, and ``make eco-equivalence ECO_EQUIV_RTL=rtl`` against release 1.0's RTL
ended NOT-EQUIVALENT (exit 1) in 136 s. The
placed netlist of the frozen RTL is still proved by the changed job, in 20 s.
The claim is equivalence after reset.

Footprint
---------

``make eco-footprint`` compares the ECO layout with r32 (DEF and GDS) and
fails on a moved cell that ``eco/moved_instances.txt`` does not list, or on a
GDS difference outside the ECO area. There is no such list, since no cell
moves.

.. list-table::
   :header-rows: 1

   * - Instances
     - added
     - removed
     - resized
     - moved
   * - logic
     - 13
     - 0
     - 0
     - 0
   * - fill
     - 24
     - 22
     - 0
     - 0

Nets: 13 added, none removed, 22 with other connections, 30 with other
wires. Of the 30, 22 are nets that the stage touched. The other 8 were ripped
up and routed again by the detailed router where the new wires went in:
``_001066_``, ``_010863_``, ``_011337_``, ``_034595_``,
``u_core.u_pkt_ctrl.u_rx.last_idx[6]``,
``u_core.u_rx_fifo.u_wr_alive_sync.stage[1]`` and the clock leaves
``clknet_leaf_36__000844_`` and ``clknet_leaf_44__000844_`` of ``rx_clk``. The
router moves such neighbours to clear room for the new wires. They stay inside
the ECO area, and sign-off times them with the rest. The sign-off command's frozen check
counts 43 nets rerouted, the touched nets and these. No special net (power
grid) changed.

The ECO area is one box from (353.8, 1222.5) to (1056.0, 1725.4) um, the
changed cells, nets and fill with a margin of 10 um for the density fill. Its
two ends are the receive link at the west strips and the packet receiver
300 um east. Every GDS difference lies inside it:

.. code-block:: text

   layer  name             differing shapes  area um2  outside ECO area
   1/0    Activ.drawing    52                80.67     0
   8/0    Metal1.drawing   121               55.12     0
   10/0   Metal2.drawing   138               91.65     0
   30/0   Metal3.drawing   114               311.60    0
   50/0   Metal4.drawing   66                420.67    0
   67/0   Metal5.drawing   20                313.99    0
   67/22  Metal5.filler    306               2261.05   0
   ... 20 layers in all, 0 shapes outside the ECO area
   ECO FOOTPRINT PASS

Sign-off
--------

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``3411425``, with the locked limits beside it and an empty build folder, built
the base, checked its DEF against r32, ran the stage and judged the ECO layout.
It took 74 minutes (4,450 s) on 8 layout threads.

.. code-block:: text

   PASS  the base layout's DEF equals release 1.0's
   SIGNOFF PASS tevel_chip: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  signoff-run    PASS  die-util      PASS  hold-buffers     PASS  tm2-spacing
   PASS  clock-tree     PASS  ir-drop       PASS  chain-check      PASS  scan-sim
   PASS  mbist-sim      PASS  reset-xcheck  PASS  eco-equivalence  PASS  eco-footprint
   PASS  views          PASS  views-check   PASS  timing-reports

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (release 1.0)
     - ECO layout
   * - setup, worst, slow corner
     - +0.224 ns (rx_ready output)
     - +0.224 ns (rx_ready output)
   * - hold, worst
     - +0.060 ns (shift, fast)
     - +0.060 ns (shift, fast)
   * - clock insertion, worst
     - 3.006 ns (shift_clk2)
     - 3.006 ns (shift_clk2)
   * - clock skew, worst; core_clk
     - 0.527 ns; 0.231 ns
     - 0.527 ns; 0.228 ns
   * - IR drop, workload x 1.25 (VDD, VSS)
     - 0.233%, 0.230%
     - 0.233%, 0.230%
   * - IR drop, shift (VDD, VSS)
     - 1.475%, 1.560%
     - 1.475%, 1.560%
   * - hold buffers
     - 2.41%
     - 2.41%
   * - scan chains
     - 1,212 to 1,214 flops
     - 1,212 to 1,215 flops (0.25%)
   * - cells after synthesis, pads included
     - 46,229
     - 46,287 (the ECO's RTL)
   * - power, functional workload
     - 78.4 mW
     - 78.5 mW
   * - mutants, all modules and control
     - 26 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - sign-off's nets_rerouted, cells_added
     -
     - 43, 13

The gate-level bench ran all twelve runs on the ECO's synthesized and final
netlists, from three random start states and from all ones (gatesim 24 of 24);
the capacity run on the final netlist takes close to the old 20-minute
time-out, so the configuration now doubles the command's time-outs
(``patience = 2``). The scan simulation compared all 9,710 captured bits with
no miss, the memory BIST simulation found its four planted faults, and the
equivalence step proved the ECO netlist in the run.

``signoff run signoff/tevel_chip.toml --release`` on the same build, run next,
ended ``SIGNOFF PASS tevel_chip: 31 passed; not applicable: rebuilt, levels,
faults`` in 54 minutes, with all 17 figures of the record within 2%.

A second build of the ECO layout, from an earlier clone with the same stage,
gave the same ECO DEF (SHA-256 ``2cff4394cb513d4f...``), the same footprint
report and the same SHA-256 for all 14 views, the GDS ``b0165f6d58ba8ffd...``
included.

Release 1.0 stays buildable from its own commit (``git worktree add
../tevel-1.0 1d624b7`` and ``make signoff`` there), which took 69 minutes
(run record 17). Its layout is the base of every 1.1 build.

What stays open
---------------

* The equivalence claim is equivalence after reset.
* ``wr_full`` of the receive FIFO stuck at 0 survives the mutant check: with
  no abort taking an entry while ``rx_ready`` is low, only a sender that
  ignores ``rx_ready`` fills the FIFO. Three control survivors are not
  analysed.
* The 8 neighbouring nets that the router moved are inside the ECO area but
  beyond the change.
