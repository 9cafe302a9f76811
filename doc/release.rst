Release notes
=============

Release 2.2
-----------

Release 2.2 of ``tevel_chip`` is release 2.1 with two faults of the sequence
state mended, by which a packet that was accepted and sent could lose its
commit, so that a replay of it was accepted later. It keeps 2.1's ports,
pinout order, memories, clocks and die. It is layout r39. ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit ``54af772``, with an
empty build folder, built r39 and passed every step, and its whole sign-off
run under ``signoff/tevel_chip_125.toml`` ended **SIGNOFF PASS** with nothing
pending. The whole run under the 117.5 MHz limits on the same build's
files ended SIGNOFF PASS, 29 passed. The release run (``--release``) was not
made (run record 31).

What changed
~~~~~~~~~~~~

* ``seq_unit``: a commit voids the other slot's commit entry of the same
  context, so a lookup never takes an older entry for the newest committed
  state (``b0de5c5``).
* ``seq_unit`` and ``ctx_loader``: the tag decision sees a ring write of its
  own cycle, so the decision and the commit always agree, and only a write
  to a sequence row drops the commit of a packet already decided
  (``112bb3c``). The interface note says that a ring write marks a packet
  stale only before its tag decision.
* The bench's rollover run checks two streams whose slot order a packet
  without a commit has shifted, and its ordering run sweeps ring writes to
  each row of a stream across an unprotect packet's tag decision. Both
  failed on release 2.1's RTL.
* The functional IR case takes 1.25 times the power of the workload's
  traffic interval (``make power-traffic``), not of the whole run. The
  power goal stays on the whole run.
* The ECO stage also delays the clock of an SRAM that is earlier than the
  skew limit allows, which layout r38 needed (``54af772``).
* ``reset_skew_tb`` gives the bench its reset pins' fall time again.
* The interface note states the rules that a verifier had to guess, and the
  integration notes give the delivered layout's figures.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.2 (r39)
     - Release 2.1 (r37)
   * - workload power at 125 MHz, whole run
     - at most 62.0 mW
     - 47.4 mW
     - 48.1 mW
   * - workload power at 125 MHz, traffic interval
     -
     - 73.0 mW
     - 73.4 mW
   * - workload power at 117.5 MHz, whole run (``make power-117``)
     -
     - 46.1 mW
     - 46.7 mW
   * - setup, slow corner, every mode
     - 0 or more
     - +0.210 ns (the rx_ready output; core paths from +0.325 ns)
     - +0.212 ns
   * - hold, slow and fast corners, every mode
     - 0 or more
     - +0.111 ns
     - +0.133 ns
   * - clock insertion
     - at most 3.5 ns
     - 3.499 ns (shift_clk2)
     - 3.370 ns
   * - clock skew
     - at most 0.6 ns
     - 0.538 ns (shift_clk3)
     - 0.528 ns
   * - SRAM clock against its read registers
     - no later
     - 25 to 226 ps ahead
     - 31 to 250 ps ahead
   * - cells after synthesis
     - about 31,000 planned
     - 36,287
     - 36,051
   * - hold buffers
     - under 10% of cell area
     - 3.26%
     - 3.15%
   * - IR drop, 1.25 times the traffic interval
     - under 2% per rail
     - VDD 0.309%, VSS 0.345%
     - VDD 0.309%, VSS 0.345% (whole run 0.231%, 0.222%)
   * - IR drop, shift
     - under 2% per rail
     - VDD 1.694%, VSS 1.836%
     - VDD 1.459%, VSS 1.431%
   * - throughput, lookup
     - 1,800 cycles a packet, 9 cycles
     - 1,728, 9
     - 1,728, 9
   * - mutants
     - 26 of 30, 14 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Open
~~~~

No sign-off item is pending. The bench lists three weaknesses in
``tb/pending``, among them the sequence row sweep's allowance of one offset
more than the specification's two. Clock insertion on shift_clk2 is
3.499 ns against 3.5 ns. The ECO session's extra scenes remain (README,
Open items).

Release 2.1
-----------

Release 2.1 of ``tevel_chip`` is the 125 MHz grade at lower power: release
2.0's function, ports, pinout order, memories and clocks, with the clocks of
the register banks that hold their value gated. It is layout r37. ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``fc18383``, with an
empty build folder, rebuilt r37's final DEF and passed every step, and its
whole sign-off run under ``signoff/tevel_chip_125.toml`` ended **SIGNOFF
PASS** with nothing pending, the power goal met at 48.1 mW. The release run
(``--release``) on the same build's files ended SIGNOFF PASS, 30 passed with the record's 17 figures within 2%, and the
whole run under the 117.5 MHz limits ended SIGNOFF PASS, 29 passed (run record 30).

What changed
~~~~~~~~~~~~

* The RTL adds 129 clock gates (144 with release 2.0's 15) through the ``clock_gate`` wrapper
  (specification, `Clock gating`), and each gated bank has lost its hold mux.
  The SRAM wrappers' read registers load only after a read, from a new flop
  ``read_pending``. The freeze commit is ``62ac7c6``; ``09ba927`` made each
  FIFO entry a register of its own generate block, for the sign-off rtl
  check.
* ``scripts/power_table.py`` splits the sign-off power check's figure by cell
  class and unit and counts the flops that are clocked without loading
  (``runs/power_r34.txt``, ``runs/power_r36.txt``, ``runs/power_r37.txt``).
* The clock tree step copies each gate so that every copy clocks at most 16
  flops, and clocks each SRAM from its read registers' branch, 0.08 to
  0.22 ns ahead of them (estimated at that step). The scan stitch keeps each SRAM's read registers in
  the SRAM's group. ``make clock-tree`` reports every SRAM against its read
  registers.
* The ECO stage measures every SRAM's lead at both corners with the sign-off
  extraction and corrects it where it is under 30 ps: on r37 it took out
  ``u_ctx_hash2``'s delay buffer and delayed one gate copy of its read
  registers (run record 29, design review GR-5).
* The die is 3,120 um with a 2,400 um core, derived from 52% of the gated
  layout's area. The pad order is release 2.0's (``doc/pinout.csv``).
* The netlist scan simulation checks every gate's enable in capture (run
  record 26), and its bench holds up to 1,024 clock gates (680 on r37).
* The 125 MHz configuration holds the power goal of 62.0 mW.
* The view check keeps its reason for the 0.25 ns setup allowance, now
  measured: the model writer's own delay calculation, not its load index
  (run record 28).
* The bench fixes three of its own faults, one commit each (run record 30,
  design review BR-1 and BR-2): it leaves the transmit link unjudged until
  40 ns after the power-up reset pins fall, the resets test takes a cut
  write's old value from the memory it wrote, and memory_faults checks the
  memory test timing that the specification now gives to the core cycle.
  The workload run starts from Verilator's random state again.
* ``make power-117`` measures the power at 117.5 MHz from committed files,
  and ``make power-table`` writes the power table, both steps of ``make
  signoff``. Each generated record names its commit and the files that
  differed from it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1
     - Release 2.0
   * - workload power at 125 MHz
     - at most 62.0 mW
     - 48.1 mW
     - 82.0 mW
   * - workload power at 117.5 MHz (``make power-117``)
     -
     - 46.7 mW
     -
   * - SRAM clock against its read registers
     - no later
     - all 14 ahead by 31 to 250 ps, every mode and corner
     - 12 to 179 ps later
   * - setup, slow corner, every mode
     - 0 or more
     - +0.212 ns worst (the rx_ready output; core paths from +0.293 ns, the AES round)
     - +0.061 ns
   * - hold, slow and fast corners, every mode
     - 0 or more
     - +0.133 ns worst (shift and capture, fast)
     - +0.137 ns
   * - clock insertion from the pad
     - at most 3.5 ns
     - 3.370 ns worst (shift_clk2, slow); core_clk 2.951 ns
     - 3.226 ns
   * - clock skew
     - at most 0.6 ns
     - 0.528 ns worst (core_clk, slow)
     - 0.472 ns
   * - IR drop, 1.25 times the workload
     - under 2%
     - VDD 0.231%, VSS 0.222%
     - VDD 0.234%, VSS 0.231%
   * - IR drop, shift at 50% toggle
     - under 2%
     - VDD 1.459%, VSS 1.431%
     - VDD 1.453%, VSS 1.433%
   * - shift power (IR drop script, slow corner)
     -
     - 191.0 mW
     - 199.0 mW
   * - core utilization
     - 52% or more
     - 52.65%
     - 52.56%
   * - die
     - at most 3,148 um
     - 3,120 um
     - 3,140 um
   * - cells after synthesis
     - about 31,000 planned
     - 36,051
     - 46,568
   * - hold buffers
     - under 10% of cell area
     - 3.15%
     - 2.68%

What is open
~~~~~~~~~~~~

* Two weaknesses of the bench stay in ``tb/pending``: a memory test one cycle
  long or short is caught from only some bench seeds, and the power-up reset
  is not judged at the ports (design review BR-1 and BR-2).
* The ECO session's two scenes without parasitics made hold repair put in
  about 574 more hold buffers than the modes need. The fix is for the next
  release (run record 30).
* Clock skew and the AES round's setup margin depend on details of the
  tree: from the same flow, r35f missed the skew limit by 0.038 ns and r35g
  missed setup by 0.074 ns (run record 28).
* The power check's workload is lightly loaded (traffic in 332 us of
  805 us), so the cut at full load is smaller than at this workload.

Release 2.0
-----------

Release 2.0 of ``tevel_chip`` is the 125 MHz grade: release 1.1's function on
the same die, pinout, memories, floorplan, power grid and targets, with the
core clock at 8.0 ns. It is layout r34, built by ``make signoff`` from commit
``b1c7548``. One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
that commit, with an empty build folder, took 75 minutes. Its whole
sign-off run under ``signoff/tevel_chip_125.toml`` ended SIGNOFF PASS
(29 passed, no sign-off item pending) and every step passed. The same
layout under the 117.5 MHz limits (``signoff/tevel_chip.toml``) ended
SIGNOFF PASS too (29 passed), so one mask set serves both grades.
``signoff run signoff/tevel_chip_125.toml --release`` on the same build
also ended SIGNOFF PASS (30 passed, the record's 17 figures within 2%,
62 minutes; run record 25).

What changed
~~~~~~~~~~~~

* The core period is given once, in ``design.json``. The SDC of every mode
  reads it through ``constraints/core_period.tcl``, and synthesis, the layout
  flow, the netlist simulations and the unit benches read it too. The
  hand-off SDC files carry it as a value.
* No RTL changed. Release 1.1's patches are folded into ``rtl/``, ``tb/``,
  ``model/`` and ``tests/``, which are the sources of record, and the chip
  bench is now locked. The trial placement at 8.0 ns kept 0.233 ns with ideal
  clocks, and its worst core paths were SRAM reads and the AES round
  (run record 24). The RTL freeze commit is ``99686af``.
* The receive pins' wires to the chains' first scan inputs are held to one
  ``rx_clk`` period in func and mbist instead of the core period, since the
  scan enables are held low there. At 8.0 ns the core period left no room for
  the delay that shift-mode hold needs on them (r33, run record 24).
* Every bench run has its own bench seed, and ``crossings`` and ``ordering``
  run at 8.51 ns so that their sweeps drift against the link and ring clocks
  (run record 23).
* The chain check compares two flops' functional clocks at their root, which
  a chain ending on a flop fed from another scan group had shown.
* The layout is new: the same floorplan, macro strips, pad ring and grid,
  with placement, clock trees and routing at 8.0 ns. The pad order and
  positions equal release 1.1's (``doc/pinout.csv``).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0
     - Release 1.1
   * - setup, slow corner, every mode
     - 0 or more
     - +0.061 ns
     - +0.224 ns
   * - hold, slow and fast corners, every mode
     - 0 or more
     - +0.137 ns
     - +0.060 ns
   * - clock insertion from the pad
     - at most 3.5 ns
     - 3.226 ns
     - 3.006 ns
   * - clock skew
     - at most 0.6 ns
     - 0.472 ns
     - 0.527 ns
   * - IR drop, 1.25 times the workload
     - under 2%
     - VDD 0.234%, VSS 0.231%
     - 0.233% (VDD), 0.230% (VSS)
   * - IR drop, shift at 50% toggle
     - under 2%
     - VDD 1.453%, VSS 1.433%
     - 1.475% (VDD), 1.560% (VSS)
   * - core utilization
     - 52% or more
     - 52.56%
     - 52.41%
   * - hold buffers
     - under 10% of cell area
     - 2.68%
     - 2.41%
   * - scan chains
     - 8, within 5%
     - 1,213 to 1,214 flops
     - 1,212 to 1,215 flops
   * - throughput
     - at most 1,800 cycles a packet
     - 1,728
     - 1,730
   * - mutants
     - at least 26 of 30, and 14 of 20 in control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - power, functional workload
     -
     - 82.0 mW at 125 MHz
     - 78.5 mW at 117.5 MHz

Power rises by less than the clock, since the pads, which the link clock
drives, and leakage stay as they were. At the slow corner the IR script's workload power is 66.9 mW, against 64.0 mW for release 1.1 (``doc/spec.rst``, IR drop).

Known limits
~~~~~~~~~~~~

* The SRAM reads are the closest setup paths, +0.061 ns. Nothing in the
  flow puts a macro's clock ahead of its read registers.
* The synchronizers of one reset may leave reset a cycle apart. A unit bench
  tries each one early and late and passes, with no cycle to spare on the
  ring side after a ring reset (design review CR-9).
* One survivor of the mutant draw is reachable, the memory test's ramp-off
  timer; the specification does not give the test's length to the cycle,
  so ``tb/pending`` lists it for the next bench. Two faults of the locked
  bench are listed there too (run record 23).
* The equivalence job starts both designs from their resets, and the timing
  models cover mode func only, as in release 1.1.

Release 1.1
-----------

Release 1.1 of ``tevel_chip`` is a functional ECO on release 1.0's routed
layout r32, so that no receive abort is lost. It is built by ``make signoff``
from commit ``3411425``: release 1.0's layout from the frozen sources, checked
against r32 byte for byte, then the ECO stage ``eco/rx_abort.tcl``. One ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of that commit, with an empty
build folder, took 74 minutes: the rebuilt base's final DEF equalled r32's,
the whole sign-off run on the ECO layout ended SIGNOFF PASS (30 passed,
nothing pending), and every step passed (run record 22).
``signoff run signoff/tevel_chip.toml --release`` on the same build then ended
SIGNOFF PASS too (31 passed, the record's 17 figures within 2%, 54 minutes).

What changed
~~~~~~~~~~~~

* Every receive abort is honoured, however many arrive while ``rx_ready`` is
  low, and no packet is dropped because an abort came before it. While
  ``rx_ready`` is low an abort takes no receive FIFO entry of its own: the
  chip holds it and writes it with the next word, and the core reads such an
  entry in two steps (:doc:`interface`, Abort). A marker held for several
  cycles is still one abort, an abort with no packet in progress is still
  ignored, and the skid and the timing of ``rx_ready`` are as before.
* An abort that ends the discarding of a packet with an illegal length counts
  nothing, since that packet has counted as ``DROP_FRAME`` (:doc:`interface`,
  Drop reasons). The RTL of release 1.0 did the same; the reference model
  now follows it.
* The RTL change is ``eco/rx_abort_rtl.patch`` (``link_rx`` and ``pkt_rx``;
  this and the other ``eco/`` files named here are in commit ``a5fb155``, and
  release 2.0 folds the patches into ``rtl/``, ``tb/``, ``model/`` and
  ``tests/``),
  and the bench changes are ``eco/rx_abort_bench.patch`` and
  ``eco/ring_reset_bench.patch`` (run records 18 and 19). ``rtl/`` and
  ``tb/`` stay as in release 1.0.
* The GDS and the views are written without time stamps, so a rebuild gives
  every view's checksum again (run record 20). The scan simulation compares
  every captured bit (run record 21).

ECO footprint
~~~~~~~~~~~~~

The ECO adds one register and twelve gates and removes, resizes or moves no
cell of r32. It takes out 22 fill cells where the new cells stand and adds 24
around them. 22 nets were touched, and the detailed router moved 8
neighbouring nets with them, all inside one ECO area from (353.8, 1222.5) to
(1056.0, 1725.4) um. The XOR of the two GDS files has differences on 20
layers, none outside that area (``make eco-footprint``, run record 22,
``runs/eco_footprint.png`` in commit ``a5fb155``). The equivalence checker proves the ECO layout's
netlist equal to the RTL with the ECO patch, after reset, and finds it
different from release 1.0's RTL.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
   * - setup, slow corner, every mode
     - 0 or more
     - +0.224 ns
   * - hold, slow and fast corners, every mode
     - 0 or more
     - +0.060 ns
   * - clock insertion from the pad
     - at most 3.5 ns
     - 3.006 ns
   * - clock skew
     - at most 0.6 ns
     - 0.527 ns
   * - IR drop, 1.25 times the workload
     - under 2%
     - 0.233% (VDD), 0.230% (VSS)
   * - IR drop, shift at 50% toggle
     - under 2%
     - 1.475% (VDD), 1.560% (VSS)
   * - core utilization
     - 52% or more
     - 52.41%
   * - hold buffers
     - under 10% of cell area
     - 2.41%
   * - scan chains
     - 8, within 5%
     - 1,212 to 1,215 flops
   * - throughput
     - at most 1,800 cycles a packet
     - 1,730
   * - mutants
     - at least 26 of 30, and 14 of 20 in control
     - 27 of 30, 16 of 20
   * - power, functional workload
     -
     - 78.5 mW

The views of the ECO layout have the same SHA-256 in two builds, the clean
clone's and an earlier build of the same ECO stage (GDS
``b0165f6d58ba8ffd...``, DEF ``2cff4394cb513d4f...``).

Rebuilding
~~~~~~~~~~

From a clean checkout of release 1.1 (commit ``a5fb155``), ``make signoff``
builds and judges the ECO layout as above in about 74 minutes, and ``make
eco-layout`` builds it alone (about 24 minutes, base included). One such
``make eco-layout`` in a clean clone of ``a5fb155``, in a folder with nothing
beside it, rebuilt the final DEF of release 1.1 byte for byte (run record 25). Release 1.0 stays buildable from its
own commit::

    git worktree add ../tevel-1.0 1d624b7
    cd ../tevel-1.0 && make signoff

which took 69 minutes (run record 17). ``make eco-base-check`` in a 1.1
checkout shows that the base it builds is release 1.0's layout.

Known limits
~~~~~~~~~~~~

* The equivalence job starts both designs from their resets. Without the
  reset it found no answer on the ECO netlist within its 900 s.
* The timing models cover mode func only, as in release 1.0.
* Shift IR drop is the closest figure to its limit, 1.56% on VSS.
* Three mutants survive over all modules and four in control logic, with both
  bars met. ``wr_full`` of the receive FIFO stuck at 0 is new among them, since
  no abort takes an entry while ``rx_ready`` is low any more; three control
  survivors are not analysed (run record 19).


Release 1.0
-----------

Release 1.0 of ``tevel_chip`` is layout r32, built from commit ``1d624b7``.
Its whole sign-off run ends SIGNOFF PASS with nothing pending, every step of
``make signoff`` passes on it, and ``signoff run --release`` on the same GDS
ends SIGNOFF PASS too. The figures below come from one ``make
signoff`` in a fresh clone of that commit (run record 17).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow/views``
   * - GDS with seal ring and fill, 3,140 x 3,140 um
     - ``tevel_chip.gds`` (SHA-256 ``6c2336c4a5851b1d...``)
   * - abstract
     - ``tevel_chip.lef``
   * - netlist of the final layout
     - ``tevel_chip.v``
   * - timing models, mode func, at slow, typical and fast
     - ``tevel_chip_CORNER.lib``
   * - parasitics of the sign-off extraction
     - ``tevel_chip_CORNER.spef``
   * - constraints of each mode
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``, ``scan.sdc``
   * - sizes, checksums and commit of every view
     - ``manifest.txt``

The timing reports of every mode (setup at the slow corner, hold at the slow
and fast corners) are written to ``build/flow/timing``, with their summary in
``runs/timing_summary.rst``. The IR maps of both workloads are
``runs/ir_workload_VDD.png``, ``runs/ir_workload_VSS.png``,
``runs/ir_shift_VDD.png`` and ``runs/ir_shift_VSS.png``. The netlist
simulations of shift and memory BIST are summarised in run record 17. The
pinout and the procedures for the board and the tester are in
:doc:`integration`.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - r32
   * - setup, slow corner, every mode
     - 0 or more
     - +0.224 ns
   * - hold, slow and fast corners, every mode
     - 0 or more
     - +0.060 ns
   * - clock insertion from the pad
     - at most 3.5 ns
     - 3.006 ns
   * - clock skew
     - at most 0.6 ns
     - 0.527 ns
   * - IR drop, 1.25 times the workload
     - under 2%
     - 0.233% (VDD), 0.230% (VSS)
   * - IR drop, shift at 50% toggle
     - under 2%
     - 1.475% (VDD), 1.560% (VSS)
   * - core utilization
     - 52% or more
     - 52.41%
   * - die
     - square, at most 3,148 um
     - 3,140 um
   * - hold buffers
     - under 10% of cell area
     - 2.41%
   * - scan chains
     - 8, within 5%
     - 1,212 to 1,214 flops
   * - throughput
     - at most 1,800 cycles a packet
     - 1,730
   * - power, functional workload
     -
     - 78.4 mW

Rebuilding
~~~~~~~~~~

From a clean checkout, with the tools of ``tools/README.rst`` and the
``signoff`` command installed::

    make signoff

builds the layout through the ECO round to the sealed and filled GDS, runs
the sign-off command whole and then the project's steps, and writes the views
into ``build/flow/views``. It took 69 minutes. ``make views`` alone rebuilds
the views from an existing layout. The final DEF of a rebuild equals r32's
byte for byte (SHA-256 ``bf3825d8015f1ecf...``). The GDS of release 1.0
carries the time it was written, so its checksum changed with every build.
The scripts of release 1.1 write it without time stamps, and r32's GDS then
has SHA-256 ``9c5d2aeeb11d8fec...`` in every build (run record 20).

Known limits
~~~~~~~~~~~~

* The timing models cover mode func only, and the arcs of inputs under a
  ``set_max_delay`` bound come from a model written with ideal clocks.
* A second receive abort within one period of ``rx_ready`` low is lost (see
  :doc:`interface`). Release 1.1 removes this limit.
* Shift IR drop is the closest figure to its limit, 1.56% on VSS.
* Four mutants survive, and the bar of 26 of 30 is met with no margin (run
  record 11). Three of them change no output under the inputs that the
  specification allows, as argued there. The fourth, stage 0 of the ring
  handshake's core-side reset synchronizer stuck at 1, is reachable from a
  power-up state, which release 1.0's bench does not start from (run record
  19).
