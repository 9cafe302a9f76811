Hand-off views, view check and timing reports on r23
====================================================

We rebuilt the hand-off views of layout r23 with a manifest, added a check of
the views against each other, and added timing reports for every mode. All
three read the final layout that ``BUILD`` names and the sign-off command's
extraction of it, so they run unchanged on the layout of the new outline.

Stale views
-----------

The views that ``make signoff`` had written for r23 were not those of r23. The
GDS in ``build/flow/views`` was 144,354,762 bytes from 23:57, against the
final GDS of 216,783,102 bytes from 01:36, and the LEF and netlist were as
old. ``make signoff`` runs its steps with ``-o`` on the final DEF and GDS, so
that no step remakes the layout, and ``-o`` also stops make from remaking
anything because those files changed. The views now depend on a stamp that
holds the SHA-256 of the DEF, the GDS and each SPEF, which
``scripts/layout_stamp.sh`` rewrites only when a checksum changes. The stamp
also fails when the sign-off report beside the SPEF did not judge this DEF.

The views are now written from the DEF (``build/flow/def/final.def``), which
sign-off judges, in place of the flow's database. Each model's session warns
that 52 nets have no parasitics. These are the nets from each signal port to
its I/O cell's pad pin, on which the port's pin sits, so the sign-off SPEF
has no wire for them.

Views of r23
------------

``make views VIEWS_DIR=build/views_work2/views`` took 61 s at commit
``b69a3c6`` with a clean tree.

.. code-block:: text

   file                              bytes  sha256
   tevel_chip.gds                216783102  70e08e5f11bb6934...
   tevel_chip.lef                   613547  dd1fe1c2634cda0f...
   tevel_chip.v                   13478531  35723e69930fa57b...
   tevel_chip_slow_1p08V_125C.lib   142076  2355760dff911759...
   tevel_chip_typ_1p20V_25C.lib     140709  b70b98d0ffb9200c...
   tevel_chip_fast_1p32V_m40C.lib   140944  90aa4905aae16233...
   tevel_chip_*_spef              75683797  (the sign-off SPEF of each corner)

View check
----------

``make views-check`` took 1 min 43 s on r23 and passed.

.. code-block:: text

   PASS  manifest: 14 files match their size and SHA-256
   PASS  LEF size 3160 x 3160 um at (0, 0) equals the GDS top cell's bounding box
   PASS  LEF pins: 56 pins (4 supplies) with 72 shapes, each on a GDS label of its name and layer
   PASS  LEF signal pins equal the netlist's 52 ports, with their directions
   PASS  Liberty slow_1p08V_125C: 100 port checks (16 under a set_max_delay bound), worst model - flat -0.033 ns (rx_data[3] setup core_clk), tolerance 0.050 ns
   PASS  Liberty typ_1p20V_25C: 100 port checks (16 under a set_max_delay bound), worst model - flat -0.012 ns (rx_data[2] setup core_clk), tolerance 0.050 ns
   PASS  Liberty fast_1p32V_m40C: 100 port checks (16 under a set_max_delay bound), worst model - flat -0.006 ns (rx_data[3] setup core_clk), tolerance 0.050 ns
   PASS  SDC func.sdc loads on the netlist with 4 clocks and no unmatched name
   PASS  SDC shift.sdc loads on the netlist with 6 clocks and no unmatched name
   PASS  SDC capture.sdc loads on the netlist with 6 clocks and no unmatched name
   PASS  SDC mbist.sdc loads on the netlist with 4 clocks and no unmatched name

The Liberty part times each model alone, in a top with the chip's ports, under
``func.sdc`` without derates, and compares the worst setup and hold slack from
every input to every clock and from every clock to every output with flat
timing of the view netlist and the view SPEF of the same corner. The
tolerance is 50 ps, the hold uncertainty and the smallest margin that the
constraints keep, so a model error within it hides nothing that the top does
not budget already.

Bounds in the timing models
---------------------------

The first models failed this comparison on every path under a
``set_max_delay -ignore_clock_latency`` bound. A model gives such a path as a
setup arc against the capture clock with the clock's insertion taken off,
while the bound ignores the insertion, so the model read the insertion as
extra slack.

============================  ===========  =========  ============
Port, bound clock, corner     First model  Flat       Merged model
============================  ===========  =========  ============
core_rst_n, core_clk, slow    6.136        3.860      3.832
rx_data[2], core_clk, slow    2.752        0.466      0.434
tx_ready, rx_clk, slow        6.661        4.891      4.870
core_rst_n, core_clk, fast    7.633        6.623      6.618
============================  ===========  =========  ============

Slack in ns, without derates.

There are 16 such inputs and clocks at each corner: the three resets against
the clocks that they reach, ``tx_ready``, ``mbist_mode`` and ``rx_data[7:0]``
except bit 6, whose scan-input paths into ``core_clk`` registers fall under
the receive-to-core crossing bound. The model session now lists them and
writes a second model with ideal clocks, and ``flow/views_bound_arcs.py``
takes their setup arcs from it, with its table templates matched by
definition. The merged models agree with flat timing on all 100 checks of a
corner. The synchronous checks agree to 9, 10 and 4 ps (slow, typical, fast)
and the bounds to 33, 13 and 6 ps, always with the model reading less slack.

Seen to fail
------------

We built a damaged copy of the views (``build/views_work2/damaged``): the LEF
10 um short, the ``rx_clk`` pin moved 100 um and the ``tx_ready`` pin
removed; the slow model put in the place of the fast one, which is the error
of writing the fast model with both corners loaded; and ``rx_ready``
misspelt as ``rx_rdy`` in ``func.sdc``. The manifest was written afresh for
it, and then a truncated netlist was put in.

.. code-block:: text

   FAIL  LEF outline (0.0, 0.0, 3160.0, 3150.0) differs from the GDS top cell's bounding box (0.0, 0.0, 3160.0, 3160.0)
         rx_clk on Metal5 at (140 1697 143 1767) has no label there in the GDS
         GDS label tx_ready is no LEF pin
   FAIL  2 LEF pin shapes or GDS labels do not match
         netlist port tx_ready has no LEF pin
   FAIL  1 differences between the LEF's signal pins and the netlist's ports
   FAIL  fast_1p32V_m40C: 100 port checks (16 under a set_max_delay bound), worst model - flat -4.913 ns (ring_out[1] setup ring_clk), tolerance 0.050 ns; 100 checks outside or missing
         Warning 366: func.sdc line 42, port 'rx_rdy' not found.
   FAIL  func.sdc: 2 names match nothing in the netlist
   FAIL  manifest: tevel_chip.v differs from its entry

A second copy with the unmerged slow model failed on all 16 bounds:

.. code-block:: text

         slow_1p08V_125C core_rst_n setup core_clk: model 6.136 ns, flat 3.860 ns (set_max_delay bound)
   FAIL  slow_1p08V_125C: 100 port checks (16 under a set_max_delay bound), worst model - flat +2.351 ns (rx_data[5] setup core_clk), tolerance 0.050 ns; 16 checks outside or missing

A first try moved the ``rx_clk`` pin by 20 um, which left the GDS label at the
pin's centre inside the moved 70 um shape, and the check rightly passed it.

Timing reports
--------------

``make timing-reports`` ran the eight sessions (four modes, slow and fast) in
2 min 51 s, four at a time, and wrote ``runs/timing_summary.rst``. Each
session reads the final DEF, the sign-off SPEF of its corner and the mode's
committed SDC with its 5% derates, and writes the 20 worst paths of each path
group in full, every violation, every endpoint's slack and every port's
worst slack.

========  =============  ============  ============
Mode      Setup, slow    Hold, slow    Hold, fast
========  =============  ============  ============
func      +0.208         +0.398        +0.138
shift     +2.252         +0.325        +0.052
capture   +2.252         +0.398        +0.127
mbist     +0.208         +0.398        +0.138
========  =============  ============  ============

No endpoint fails. All 12 worst slacks equal the sign-off command's figures
for r23 (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in
its report) to the picosecond. The summary script fails when one differs by
more than 1 ps. It was seen to fail on a copy of the reports with the shift
hold figure moved by 5 ps, and on the report of the extraction of
``route.def``, which judged another layout:

.. code-block:: text

   FAIL  1 worst slacks differ from sign-off; see build/views_work2/summary_bad.rst
   FAIL  build/flow/so_route/report.json judged another layout than build/flow/def/final.def

``make timing-extraction``, which runs sign-off's parasitics and slack checks
alone for a layout with no whole run yet, took 3 min 44 s on r23 (into
``build/views_work2/so_extraction``). The timing reports on its SPEF gave the
same 12 figures, equal to sign-off's.

Figures for the integration notes
---------------------------------

The power and IR figures of the integration notes come from ``make ir-drop``
on r23 with the script that feeds each supply pad at its bond-side pin (9 min,
``CHECK_DIR=build/views_work2/checks``):

.. code-block:: text

   case workload, workload activity of the sign-off command's power run, total power 64.5 mW, parasitics slow_1p08V_125C.spef
   PASS  workload VDD drop 9.13 mV (0.845 % of 1.08 V, under 2.0 %; 1.25 times 7.30 mV) at FILLER_252_3138 (1866.4800 1319.2200)
   PASS  workload VSS drop 2.71 mV (0.250 % of 1.08 V, under 2.0 %; 1.25 times 2.16 mV) at clkbuf_7_3_0__000834_ (2005.8850 2018.3070)
   case shift, 10550 flop outputs at 0.5 a shift cycle (40 ns), total power 199.0 mW, parasitics slow_1p08V_125C.spef
   FAIL  shift VDD drop 30.74 mV (2.846 % of 1.08 V, under 2.0 %; 1.00 times 30.74 mV) at FILLER_262_2062 (1351.6800 1357.0200)
   PASS  shift VSS drop 10.65 mV (0.986 % of 1.08 V, under 2.0 %; 1.00 times 10.65 mV) at FILLER_264_2054 (1347.8400 1360.8000)

The link margins are the worst port slacks of the timing reports' ``ports.tsv``
in mode func, and the chain lengths those of ``make chain-check`` on the
final layout.

Not run
-------

* ``make signoff`` was not run with the two new steps. Each ran alone on r23
  with the same variables that the steps pass.
* The models cover mode func only. The test modes are timed from their SDC on
  the netlist and SPEF.
* The merged models were checked against flat timing with the same bounds.
  A top that times an asynchronous input against a clock instead reads it
  pessimistic by the clock's insertion.
* A first ``make pinout`` named the DEF as a prerequisite, and make began to
  rebuild the layout from synthesis in the build folder, because sources of
  the flow had changed since r23. No rule of the views, the view check, the
  pinout or the timing reports names a layout file as a prerequisite now.
