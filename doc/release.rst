Release 1.0
===========

Release 1.0 of ``tevel_chip`` is layout r32, built from commit ``1d624b7``.
Its whole sign-off run ends SIGNOFF PASS with nothing pending, every step of
``make signoff`` passes on it, and ``signoff run --release`` on the same GDS
ends SIGNOFF PASS too. The figures below come from one ``make
signoff`` in a fresh clone of that commit (run record 17).

Contents
--------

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
-------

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
----------

From a clean checkout, with the tools of ``tools/README.rst`` and the
``signoff`` command installed::

    make signoff

builds the layout through the ECO round to the sealed and filled GDS, runs
the sign-off command whole and then the project's steps, and writes the views
into ``build/flow/views``. It took 69 minutes. ``make views`` alone rebuilds
the views from an existing layout. The final DEF of a rebuild equals r32's
byte for byte (SHA-256 ``bf3825d8015f1ecf...``). The GDS carries the time it
was written, so its checksum changes with every build.

Known limits
------------

* The timing models cover mode func only, and the arcs of inputs under a
  ``set_max_delay`` bound come from a model written with ideal clocks.
* A second receive abort within one period of ``rx_ready`` low is lost (see
  :doc:`interface`).
* Shift IR drop is the closest figure to its limit, 1.56% on VSS.
* Four mutants survive, none reachable from the ports under the inputs that
  the specification allows (run record 11). The bar of 26 of 30 is met with no
  margin.
