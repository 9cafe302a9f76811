The CI path
===========

CI runs synthesis, the floorplan and placement, the equivalence check of the
placed netlist, the early sign-off run on the placed DEF and the floorplan
check. We timed it from an empty build folder on 8 threads, with the machine
shared.

==========================  ========  ==============================
Step                        Time      Result
==========================  ========  ==============================
``make place``              107 s     WNS +0.431 ns, TNS 0
``make equivalence``        47 s      equivalent
``signoff ... --early``     77 s      PARTIAL, 4 checks passed
``make floorplan-check``    14 s      all 24 checks passed
==========================  ========  ==============================

Equivalence
-----------

The first proof failed on 1,564 points, exactly the flops of scan group 0.
The pads had been read as black boxes, so the constant ``scan_en`` and
``test_mode`` never reached the core, and the group's registered scan enable
was free. The job now gives the pad cells a model of their logic, and holds
``test_mode`` low as well as ``scan_en``, since only a low ``test_mode``
clears the registered scan enables. The proof then passed in 31 s. A netlist
with one AND gate turned into an OR gate fails it (NOT-EQUIVALENT).

Checks that fail
----------------

Each stop of the flow was seen once on a bad input:

- a constraint that matches no port or pin stops the timing report after
  placement, with the warnings listed;
- constraints without the receive link's input delays leave 18 register
  inputs of ``u_link_rx`` untimed, and the same report stops on them;
- an SRAM placed off the core, or over another, stops the SRAM step;
- an SRAM supply pin left open stops the power grid step (``FLW-0141``);
- the floorplan check failed on a DEF with one south SRAM turned to R0, and
  on one with two 6 um TopMetal2 lines 3 um apart for 200 um.

Not run in CI: the clock tree, routing and the hold repair. The scan chains
are not stitched yet, so the equivalence check has no scan outputs to take
off.
