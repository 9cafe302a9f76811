Hand-off views without time stamps
==================================

The manifest of the hand-off views gives each file's SHA-256, but two builds
of the same layout never agreed on it, so the manifest could not confirm a
file that an integrator holds. Release 1.0 shows it: the working build of r32
and the fresh clone's build have the same final DEF (``bf3825d8015f1ecf...``)
and GDS files of 209,511,640 bytes each, with different checksums. We removed
every time stamp from the views and built the final GDS and the views twice
from release 1.0's routed DEF.

Stamps found
------------

We read the header of every view and walked both r32 GDS files record by
record. The 18,494,150 records of the two files are equal except the time
fields of BGNLIB and of the 270 BGNSTR records, which hold the time of the
last write (07:59:45 and 07:59:52).

==================  =====================================================  ====================
File                Stamp                                                  Fix
==================  =====================================================  ====================
final GDS, view     BGNLIB and BGNSTR times, written by the fill step      written as zero
SPEF views (3)      ``*DATE "08:00:32 Saturday December 26, 2026"``        emptied in the view
``manifest.txt``    ``written`` line with the build time                   removed
LEF, netlist        none                                                   none
Liberty (3)         none                                                   none
SDC (5)             none, copies of the committed files                    none
==================  =====================================================  ====================

The LEF, the Liberty models and the DEF begin with a line that names the
layout tool's version and build, which stays the same from one run to the
next. The flow's own GDS and the sealed GDS still carry their write times.
Both are read again by the fill step and are not handed off.

Fix
---

* ``flow/gds_fill.py``, the last writer of the final GDS, writes with
  KLayout's ``gds2_write_timestamps`` set to false, so every time field is
  zero. Nothing else in the file changes.
* The SPEF rule of ``mk/views.mk`` empties the ``*DATE`` field of the
  extraction's header (``*DATE ""``) and fails when the header has none.
  The sign-off command's own SPEF is left as it is.
* ``scripts/views_manifest.sh`` no longer writes the build time.
* ``scripts/check_views.py`` fails when a view carries a time stamp: a
  non-zero time in the GDS up to its first structure, a SPEF ``*DATE`` that
  is not empty, or a date or time of day in the first 40 lines of any other
  view.

Two builds
----------

Each build folder (``build/views_stamp/one`` and ``build/views_stamp/two``)
got a copy of release 1.0's ``6_final.def`` and the empty log and report
folders that the flow's stream-out writes into, and nothing else. Each build then
ran the flow's GDS stream-out, the seal ring and the fill (``make gds`` with
the DEF kept old), the sign-off command's extraction
(``signoff run --only parasitics``), ``make views`` and
``make views-check``. The second build ran 10 minutes after the first, with
its own extraction, whose SPEF files carry another ``*DATE``. Its extraction
named ``-D layout=final``, because the sign-off configuration had meanwhile
been pointed at the ECO layout.

==============================  ==========  ==========
Step                            One         Two
==============================  ==========  ==========
stream-out, seal ring and fill  4 min 54 s  5 min 2 s
extraction                      3 min 38 s  4 min 41 s
views                           51 s        57 s
view check                      1 min 28 s  1 min 29 s
==============================  ==========  ==========

=====================================  ===========  ===================  ===================
View                                   Bytes        SHA-256, one         SHA-256, two
=====================================  ===========  ===================  ===================
``tevel_chip.gds``                     209,511,640  9c5d2aeeb11d8fec...  9c5d2aeeb11d8fec...
``tevel_chip.lef``                         877,830  2bfbc64cb9725f87...  2bfbc64cb9725f87...
``tevel_chip.v``                        13,419,639  55f1902ef33c97e0...  55f1902ef33c97e0...
``tevel_chip_slow_1p08V_125C.lib``         141,727  6304e1c26c922397...  6304e1c26c922397...
``tevel_chip_typ_1p20V_25C.lib``           140,696  48b4755ea8e81ad6...  48b4755ea8e81ad6...
``tevel_chip_fast_1p32V_m40C.lib``         140,755  c389b58466a377a4...  c389b58466a377a4...
``tevel_chip_slow_1p08V_125C.spef``     74,001,362  303ec367b706a3b5...  303ec367b706a3b5...
``tevel_chip_typ_1p20V_25C.spef``       74,001,359  7c4c7d67fc13984e...  7c4c7d67fc13984e...
``tevel_chip_fast_1p32V_m40C.spef``     74,001,362  c7f06a4191c7c591...  c7f06a4191c7c591...
``func.sdc``                                 4,204  3d23783b2b0d6029...  3d23783b2b0d6029...
``shift.sdc``                                1,280  0f4206f78379ff5b...  0f4206f78379ff5b...
``capture.sdc``                              1,076  7d0c87ceb545a071...  7d0c87ceb545a071...
``mbist.sdc``                                  202  74b5544422e7678b...  74b5544422e7678b...
``scan.sdc``                                 3,226  ed5f8c5d4824fc3c...  ed5f8c5d4824fc3c...
=====================================  ===========  ===================  ===================

All 14 views are equal between the two builds, while the GDS files before the
fill step and the two extractions differ in their times. Against release 1.0:

* The final GDS has the same size and the same 18,494,150 records as release
  1.0's, every record outside the time fields equal. The time fields are now
  zero. Release 1.0's GDS keeps its checksum ``6c2336c4a5851b1d...``, and a
  rebuild of r32 now gives ``9c5d2aeeb11d8fec...``.
* Each SPEF view equals release 1.0's sign-off extraction except its third
  line, the ``*DATE``.
* The LEF, netlist, Liberty and SDC views have release 1.0's checksums.
* The DEF is release 1.0's (``bf3825d8015f1ecf...``) in both folders.

Both view checks passed, and the OpenSTA sessions of the Liberty check read
the SPEF views with their empty ``*DATE``:

.. code-block:: text

   PASS  manifest: 14 files match their size and SHA-256
   PASS  time stamps: none in the 14 views
   PASS  Liberty slow_1p08V_125C: 100 port checks (16 under a set_max_delay bound), worst model - flat -0.031 ns (rx_data[3] setup core_clk), tolerance 0.050 ns

Seen to fail
------------

``make views-check`` on a copy of release 1.0's views
(``build/views_stamp/release10``), with a date comment put into the typical
Liberty model and the manifest written afresh, failed on the stamps and
passed everything else:

.. code-block:: text

         tevel_chip.gds: BGNLIB time 2026-12-26 07:59:52
         tevel_chip.gds: BGNSTR time 2026-12-26 07:59:52
         tevel_chip_slow_1p08V_125C.spef: *DATE "08:00:32 Saturday December 26, 2026"
         tevel_chip_typ_1p20V_25C.lib: /* date : "Sat Dec 26 08:52:41 2026" */
         tevel_chip_typ_1p20V_25C.spef: *DATE "08:00:32 Saturday December 26, 2026"
         tevel_chip_fast_1p32V_m40C.spef: *DATE "08:00:32 Saturday December 26, 2026"
   FAIL  6 views carry a time stamp

The commands of the SPEF rule were seen to fail on a short SPEF header
without a ``*DATE`` line.

Not checked
-----------

* The manifest itself still differs between the two builds. Its input lines
  give the build folder's paths and the checksums of the sign-off command's
  SPEF files, which carry their ``*DATE``, and its commit line follows the
  checkout.
* The sign-off command's DRC and LVS did not run on a GDS with zero times.
  The view check reads it with KLayout, and the record walk found it
  otherwise equal to the GDS that release 1.0 signed off.
* The ECO layout's GDS is written by the same fill script, so it has zero
  times too. It was not built here, and ``make views`` still reads the base
  layout (``def/final.def`` and ``final/tevel_chip.gds``).
* ``make signoff`` was not run.
