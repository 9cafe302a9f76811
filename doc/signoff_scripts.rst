Sign-off scripts
================

The sign-off command does not measure five of the specification's targets, so
we measure them with short scripts of our own. Each reads the final layout,
prints its figures and a PASS or FAIL line, and fails when a figure misses its
limit or an input is missing or unreadable. ``make signoff-scripts`` runs all
five and fails if any fails. ``CHECK_DEF`` and ``CHECK_GDS`` point them at
another layout.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Target
     - Script
     - Limit and method
   * - ``die-util``
     - ``scripts/die_util.tcl``
     - Square die. Core utilization at least 52.0% (rounded to 0.1 point) for
       die cost and at most 60.0% for routing, counting standard cells (no
       pads, fill or decap) and SRAMs over the core rows.
   * - ``hold-buffers``
     - ``scripts/hold_buffers.tcl``
     - Hold buffers under 10% of standard-cell area. A hold buffer is an
       instance named ``hold<N>`` by hold repair, or any delay cell
       (``sg13g2_dlygate*``).
   * - ``tm2-spacing``
     - ``scripts/tm2_spacing.py``
     - TopMetal2 lines wider than 5 um keep 5 um from any line that runs
       beside them for more than 50 um (TM2.bR), ring and straps included.
   * - ``clock-tree``
     - ``scripts/clock_tree.tcl``
     - Insertion from the pad at most 3.5 ns and skew at most 0.6 ns, for
       every clock of modes func, mbist, shift and capture at the slow and
       fast corners.
   * - ``ir-drop``
     - ``scripts/ir_drop.tcl``
     - Static drop under 2% of 1.08 V on VDD and on VSS, at 1.25 times the
       power of the workload's traffic interval and in shift.

Full sign-off run
-----------------

``make signoff`` builds the layout from synthesis through the routed ECO
round to the final GDS, and then runs these steps in order on it:

#. The sign-off command, whole, as ``signoff run signoff/tevel_chip_125.toml
   --out build/flow/so_full`` (``SIGNOFF_CONFIG=signoff/tevel_chip.toml``
   judges the same layout under the 117.5 MHz limits). The run empties its output folder first, so its
   log is kept beside it in ``build/flow/signoff.log``.
#. The power of the workload's traffic interval (``power-traffic``): the
   command's power check alone under ``signoff/tevel_chip_125_traffic.toml``,
   from the start of the fifth packet sent to the start of the last
   (``traffic_from_ns`` and ``traffic_to_ns``, which the bench prints), into
   ``build/flow/so_traffic``.
#. The five scripts above.
#. The chain check and the netlist simulations of scan shift, memory BIST and
   reset (``chain-check``, ``scan-sim``, ``mbist-sim``, ``reset-xcheck``) on
   the netlist of the final layout, written to ``build/flow/dft_final``.
#. The hand-off views (``make views``) and their check (``views-check``).
#. The timing reports of every mode and corner (``timing-reports``), which
   also write ``runs/timing_summary.rst``.
#. The power tables by cell class and unit (``power-table``), from the
   command's power check into ``runs/power_r39.txt`` and from the traffic
   interval's into ``runs/power_r39_traffic.txt``.
#. The power at 117.5 MHz (``power-117``): the command's power check alone
   under ``signoff/tevel_chip.toml``, run from a project folder in
   ``build/flow/power_117`` that ``scripts/grade_project.py`` derives with
   the core clock at 8.51 ns.

Every step runs whatever the earlier ones gave. The run ends with the
command's verdict line and a PASS or FAIL line for each step, kept in
``build/flow/signoff_summary.txt``, and it fails unless the verdict is
SIGNOFF PASS or SIGNOFF OPEN and every step passes. No step remakes the
layout, even where a source changed during the run, so all of them judge the
layout that the command read. ``make signoff-steps`` runs the steps alone on
the existing layout, and ``SIGNOFF_STEPS`` narrows them, e.g.
``make signoff-steps SIGNOFF_STEPS="clock-tree ir-drop"``.

The scripts take some of their inputs from the command's output folder:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Reads
   * - ``die-util``
     - ``build/flow/def/final.def`` with the kit's LEF views
   * - ``hold-buffers``
     - ``build/flow/def/final.def``
   * - ``tm2-spacing``
     - ``build/flow/final/tevel_chip.gds``
   * - ``clock-tree``
     - ``build/flow/def/final.def``, the modes' constraints, the slow and fast
       Liberty, and ``build/flow/so_full/parasitics/CORNER.spef``
       (``SPEF_DIR``)
   * - ``ir-drop``
     - ``build/flow/def/final.def``, slow-corner Liberty,
       ``build/flow/so_full/parasitics/slow_1p08V_125C.spef`` and the
       traffic interval's activity ``build/flow/so_traffic/activity/activity.tcl``
       (``IR_ACTIVITY``) with the ``report.json`` beside its folder
   * - netlist checks
     - ``build/flow/results/ihp-sg13g2/tevel_chip/eco/6_final.odb``
       (``SCAN_ODB``), with the kit's cell and SRAM models
   * - ``views``
     - the final database and GDS, ``constraints/*.sdc`` and the command's
       three SPEF files

The command writes one SPEF for each corner to ``parasitics/`` and, in its
power check, the workload's activity to ``activity/activity.tcl``. That file is
not a VCD or SAIF. It sets a toggle rate (per second) and a high fraction for
every pin of the final netlist, and the IR drop script sources it. The file is
only written when the workload runs on the final netlist, so a run whose
netlist cannot be read leaves the workload case without activity, and it
fails.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final
database, with the layout tool:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``tevel_chip.gds``
     - the final GDS with seal ring and fill
   * - ``tevel_chip.lef``
     - abstract of the die (``write_abstract_lef``)
   * - ``tevel_chip.v``
     - netlist of the final layout, without bond pads, corners and pad fillers
   * - ``tevel_chip_CORNER.lib``
     - timing model of mode func at slow, typ and fast
       (``write_timing_model``)
   * - ``tevel_chip_CORNER.spef``
     - the sign-off command's extraction at that corner
   * - ``sdc/MODE.sdc``
     - the constraints of each mode as written, with ``scan.sdc``, which
       shift and capture read

Each timing model is written in a session of its own with that corner's SPEF,
because with several corners loaded the fast model takes the slow corner's
clock-to-output. The model reads the constraints without
``set_driving_cell``, which it would otherwise count into every input arc,
and without the OCV derates, which the integrator applies. It leaves out the
path exceptions that use ``-through`` or ``-to``, so it can be tighter than
the layout. The SPEF comes from the sign-off run, so ``make views`` fails when
the command's SPEF is missing or older than the layout.

``views/manifest.txt`` gives each file's size, SHA-256 and the commit it was built
from. The final GDS is written with its time fields at zero, and the SPEF
views get an empty ``*DATE``, so a rebuild of the same layout gives the same
checksums (run record 20). ``make views-check`` then checks that no view
carries a time stamp, compares the LEF's outline and pins with the
GDS and the netlist's ports, loads each SDC on the netlist with no unmatched
object, and compares each Liberty's port checks with flat timing of the
netlist and SPEF at the same corner, within 50 ps (the hold uncertainty), or
within 250 ps (the setup uncertainty) where the model gives less setup slack
than the netlist. Run record 13 gives the method and the damaged views on
which the check was seen to fail, and run record 25 why the setup side
allows more pessimism.

Utilization bounds
------------------

The 52% of the specification sets the die cost, so it is a floor: a layout
below 52.0% has a larger die than the design needs. The ceiling of 60% comes
from routing. The only layout above it, the first plan's 2,240 um core at
60.5% (run r04), failed global routing (run record 03).

TopMetal2 spacing
-----------------

Parts of TopMetal2 (134/0) at least 5.005 um wide are found by shrinking and
growing the merged layer by half that width. Every pair of facing edges that
runs side by side for more than 50 um, with one edge on such a part, must be
5 um apart or more. This covers a notch within one line as well as two lines. A
DEF is read with the cells' LEF views and the platform's layer map, so the pads'
pins count too. Fill (134/22) is left out, as in the kit's deck.

Clock tree
----------

One session for each mode and corner reads the mode's constraints, takes the
OCV derates off again and propagates the clocks. The insertion of a sink is the
arrival of the rising transition at its clock pin less the edge's time, so it
includes the source latency from the pad (through the divider for the shift
clocks). Registers behind an inverter count under the clock's falling edge.

* Sinks are register clock pins and the SRAMs' clock pins.
* Skew is the spread of insertion over all sinks of one clock edge, which is
  stricter than the skew of timed pairs.
* The registers under ``[[timing.offset]]`` in the sign-off configuration, and
  registers whose outputs case analysis holds (the shift-clock divider outside
  scan), count for insertion but are left out of the skew.
* Parasitics come from the sign-off command's SPEF of the corner
  (``SPEF_DIR``, by default ``build/flow/so_full/parasitics``). A SPEF older
  than the layout is not read. A placed layout without one is timed from
  placement estimates, and a routed layout without one fails, because the
  estimates put the clocks' insertion up to 1 ns above the extracted
  figure on layout r19.
* The constraints set no slew limit on clock paths. If one is added
  (``set_max_transition -clock_path``), the script counts every pin over its
  limit, clock-tree pins included.

IR drop
-------

The specification's corner is the slow one, so the limit is 21.6 mV and cells
draw their slow-corner power (Liberty at 1.08 V and 125 C). The grid's
resistance is the technology LEF's. Each of the six VDD and six VSS pads is a
voltage source at its bond-side TopMetal2 pin, under its bond pad: a square of
the pin's width on the pin's centre. The solver takes the pad cell's pins as
one node, so everything from the cell's core-side pin on, the joins across the
gap, the core ring and the pad ring's rails, is in the model.

* Workload. The activity is the bench's workload run on the final netlist
  over its traffic interval, where 1,200-byte packets follow back to back,
  from the power run of ``make power-traffic`` (``activity/activity.tcl``,
  whose run's report gives the interval) or from a VCD or SAIF named by
  ``IR_ACTIVITY``. The script fails on an activity file without its run's
  report. The drop is linear in the load current, so the figure is 1.25
  times the drop at the interval's power. The map shows the drop at that
  power.
* Shift. Every flop output toggles in half of the 40 ns shift cycles. The shift
  clock trees take their rates from the mode's clock definitions, and the logic
  behind the flops is propagated from the flops.

Parasitics come from the sign-off command's SPEF in
``build/flow/so_full/parasitics`` only when the layout is routed and older
than the SPEF, else from placement, and the script says which. The script
fails when the power report or a line of the solver's voltage file cannot be
read.

The script writes a map of each rail and case (``CASE_NET.png``) and the
solver's pin voltages to ``build/checks/ir_drop``. ``make ir-maps`` copies the
maps into ``runs/ir_CASE_NET.png``, cut to 16 colours.

Scan simulation
---------------

``make scan-sim`` runs the layout's netlist in four states with the kit's cell
models and no delays. It flushes random bits through every chain, then loads
every chain, captures once in each group and unloads. The chain check
(``scripts/check_chains.tcl``) writes the bench's tables from the layout
database:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Table
     - Rows
   * - ``chains.tsv``
     - every chain, with its group, length and lockup latches
   * - ``chain_order.tsv``
     - every scan flop in shift order, with the clock gate that it sits behind
       (-1 for none)
   * - ``clock_gates.tsv``
     - every clock gate, with its group, the gate above it, its flops and the
       nets at its ``GATE`` and ``SCE`` pins

The flops behind a gate are found by following its ``GCLK`` net through
buffers and inverters. The chain check fails on a gate that reaches any other
pin in this way, reaches a flop through an odd number of inverters or reaches
no flop at all, because the bench could not judge it. The simulation script
fails when the netlist holds another number of gating cells than the table.

The bench reads the ``D``, ``Q`` and ``CLK`` pins of every scan flop and the
enables of every clock gate 1 ns before each group's capture edge, and the
clock pins again 1 ns after it. In capture every flop must meet these rules:

* A flop behind no gate is clocked.
* A flop behind a gate is clocked exactly when ``GATE`` or ``SCE`` was high at
  its gate and at every gate above it.
* A clocked flop unloads the bit at its ``D`` pin, and any other flop the bit
  that it held.

The enables are read on the nets that the layout connects to ``GATE`` and
``SCE``, not at the pins. The cell model follows its own pins, so a pin tied
off in the simulated netlist would still agree with its flops. An unknown
enable fails the run. One load gives one capture edge in each group, so each
gate is seen only in the state that the random load leaves it in.

What the scripts leave out
--------------------------

* The IR drop leaves out the pads' own current, any resistance in the pad
  ring's rails between a pad and its neighbours, and the rise of metal
  resistance at 125 C.
* ``IR_ACTIVITY=vectorless`` runs the workload case without a workload file.
  Its figure is an estimate from default input activity and never a sign-off
  figure.
* Activity is propagated from the flops without a bound. Deep XOR trees, such
  as those of the AES rounds, then read up to a few transitions per ns, far
  above the four launching edges of a 40 ns shift cycle, and the local peaks
  of the maps sit on those cells. The shift figure is pessimistic there.
* The pad cells' power, most of which is drawn from IOVDD, is counted on VDD
  at the pads (about 16 mW in shift).
* The clock skew is global per clock edge, and does not credit common paths.
