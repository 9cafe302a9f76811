Release 1.0: the fresh-clone run of r32
=======================================

Layout r32 is the final layout. It was built and judged by one ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``1d624b7``, with
an empty build folder and nothing from outside the repository but the
installed tools and the locked limits beside the checkout. The run took
68 min 39 s on 8 layout threads.

.. code-block:: text

   SIGNOFF PASS tevel_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  signoff-run     PASS  die-util        PASS  hold-buffers    PASS  tm2-spacing
   PASS  clock-tree      PASS  ir-drop         PASS  chain-check     PASS  scan-sim
   PASS  mbist-sim       PASS  reset-xcheck    PASS  views           PASS  views-check
   PASS  timing-reports

The ``record`` item is not applicable in a run that writes the record
(``runs/signoff.csv``), which was committed from this run.

Reproduction
------------

The same commit's flow scripts built r32 a second time in the working build
folder, from the synthesis of r31 (the synthesized netlists of r26 to r32 are
byte for byte the same, with 4 or 8 synthesis threads). Both final DEFs have
SHA-256 ``bf3825d8015f1ecf...``. The GDS files differ in their bytes, which
carry the time they were written, so the layout of record is the fresh
clone's GDS, ``6c2336c4a5851b1d...``, which the sign-off run judged. The
project's scripts read the same figures on both builds (die-util 52.41%, hold
buffers 2.41%, TopMetal2 spacing clean).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - Source
   * - setup, worst over modes, slow corner
     - +0.224 ns (func and mbist)
     - sign-off slack, 78 of 78
   * - hold, worst over modes and corners
     - +0.060 ns (shift, fast)
     - sign-off slack
   * - clock insertion, worst
     - 3.006 ns (shift_clk2, slow); core_clk 2.547 ns
     - ``make clock-tree``
   * - clock skew, worst
     - 0.527 ns (shift_clk3, slow, from a lockup latch); core_clk 0.231 ns
     - ``make clock-tree``
   * - IR drop, workload at 1.25 times
     - VDD 0.233%, VSS 0.230%
     - ``make ir-drop``
   * - IR drop, shift at 50% toggle
     - VDD 1.475%, VSS 1.560%
     - ``make ir-drop``
   * - IR drop, workload (sign-off)
     - 0.163% (1.96 mV)
     - sign-off ir
   * - power, functional workload
     - 78.4 mW
     - sign-off power
   * - core utilization
     - 52.41% (2,420 um core, 3,140 um die)
     - ``make die-util``
   * - hold buffers
     - 2.41% of cell area (2,494 cells)
     - ``make hold-buffers``
   * - global route
     - no overflow at any global route of the stage or the ECO round
     - flow logs
   * - detailed route and DRC
     - 0 router violations; main, wells and density decks clean; LVS 25 of 25
     - sign-off routing, drc, lvs
   * - cells
     - 46,229 after synthesis; 62,650 placed instances with taps, clock
       trees and repair buffers
     - sign-off size and placement
   * - bench
     - 1,730 cycles a packet, lookup 9 cycles; 12 runs from random starts
     - sign-off bench
   * - coverage, mutants
     - lines 99.1%, branches 98.7%; 26 of 30 mutants, 17 of 20 in control
     - sign-off coverage, mutants

Netlist simulations
-------------------

Scan shift on the final netlist, through all eight chains and four groups
(``make scan-sim``): a flush of random data, a load of random data, one
capture and an unload. Every group made the same number of shifts (1,223)
and one capture.

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Length
     - Lockups
     - Bits checked (flush, load, unload)
     - Result
   * - 0
     - 0
     - 1,213
     - 0
     - 65, 11, 66
     - pass
   * - 1
     - 0
     - 1,212
     - 0
     - 66, 12, 67
     - pass
   * - 2
     - 1
     - 1,214
     - 0
     - 64, 10, 65
     - pass
   * - 3
     - 1
     - 1,214
     - 0
     - 64, 10, 65
     - pass
   * - 4
     - 2
     - 1,214
     - 0
     - 64, 10, 65
     - pass
   * - 5
     - 2
     - 1,214
     - 0
     - 64, 10, 65
     - pass
   * - 6
     - 3
     - 1,214
     - 2
     - 64, 10, 65
     - pass
   * - 7
     - 3
     - 1,214
     - 0
     - 64, 10, 65
     - pass

Memory BIST on the final netlist (``make mbist-sim``): March C- through the
ring, first with good memories, then once with each planted fault, then good
again (run record 11). Each fault was reported in its own memory and no other.

.. code-block:: text

   SRAM         select  no fault  seq1 stuck-at-1  key0 coupling  buf1 stuck-at-0  buf0 address  no fault
   u_ctx_key0   0       pass      pass             fail           pass             pass          pass
   u_ctx_seq1   10      pass      fail             pass           pass             pass          pass
   u_pkt_buf0   12      pass      pass             pass           pass             fail          pass
   u_pkt_buf1   13      pass      pass             pass           fail             pass          pass
   (the other ten SRAMs pass in every column)
   MBIST PASS: March C- passed on all 14 good memories and flagged each of the four faults in its own memory

The reset simulation with unknown start values (``make reset-xcheck``) found
every control output known 400 ns into reset and for 2 us after.

Views
-----

``make views`` wrote the GDS, LEF, netlist, Liberty and SPEF at the slow,
typical and fast corners, and the SDC of each mode, with
``views/manifest.txt``. The view check passed: the LEF outline equals the
GDS top cell (3,140 x 3,140 um), its 56 pins sit on matching GDS labels and
its 52 signal pins equal the netlist's ports, each SDC loads with no
unmatched name, and the Liberty port checks lie within 31 ps of flat timing
at the slow corner (tolerance 50 ps).

Release run
-----------

``signoff run signoff/tevel_chip.toml --release`` ran on the same layout (the
fresh clone's build folder), from commit ``418a8bc``, which holds the record of
the fresh-clone run and the same design files as ``1d624b7``. It took 53
minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tevel_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` item compares the release run's main figures with
``runs/signoff.csv``, written by the fresh-clone run: all 17 lie within 2%
(a slack within 2% of the period). The README's figures are those of the
fresh-clone run, and the release run repeats them within that tolerance.
