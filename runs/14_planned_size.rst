Planned size and the die utilization check
==========================================

The specification still planned about 31,000 cells, the requirements'
estimate, while the netlist of layouts r20 to r23 holds 46,104 standard
cells. We counted that netlist by unit and by register group, wrote the
planned size into the specification from the count, and made the die
utilization check treat 52% as a floor.

Die utilization
---------------

``make die-util`` (``scripts/die_util.tcl``) passed any layout within 2
points of 52%, so r23 passed at 51.46%. The requirements set 52% for die
cost, and a core with rows that no cell needs only costs die area. The
check now fails below 52.0%, judged at 0.1 point, so 51.96% passes and
51.94% does not.

It also fails above 60.0%, for routing. Only the plan's 2,240 um core ran
above the target (r02 to r05, about 60.5%), and global routing of r04's
placement failed there with a peak of 163% (r05, run record 03). No layout
between 51.6% and 60.5% has been routed, so this bound only keeps the outline
away from the size known to fail. Sign-off's routing checks judge every
layout below it.

Until a layout on the new outline is routed, r23's figure stands in
``signoff/pending`` as ``die_utilization``.

We saw the check fail on r23 and on a placed layout of the plan's 2,240 um
core, from before the core was resized (``CHECK_DEF`` names the layout).

.. code-block:: text

   r23 (build/flow/def/final.def)
   PASS  die 3160.00 x 3160.00 um
       core utilization 51.46 % (cells 1096005 um2, SRAMs 1960669 um2, core 5939351 um2)
   FAIL  core utilization 51.5 % (at least 52.0 % for die cost)
   PASS  core utilization 51.5 % (at most 60.0 % for routing)

   placed, 2,240 um core
   PASS  die 2960.00 x 2960.00 um
       core utilization 60.17 % (cells 1049968 um2, SRAMs 1960669 um2, core 5003400 um2)
   PASS  core utilization 60.2 % (at least 52.0 % for die cost)
   FAIL  core utilization 60.2 % (at most 60.0 % for routing)

==========================  ============  ===============  ==================
Layout                      Utilization   52% within 2     52.0% to 60.0%
==========================  ============  ===============  ==================
r23, 2,440 um core          51.46%        pass             fail
r24, 2,440 um core          51.57%        pass             fail
placed, 2,240 um core       60.17%        fail             fail
==========================  ============  ===============  ==================

With r23's 1.096 mm2 of cells and 1.961 mm2 of SRAM, 52.0% allows a core of
at most 2,427 um, and the 2,420 um core of r25 comes to about 52.3%. That
figure is an estimate until r25 is routed, because the clock tree and repair
change the cell area.

Cell count of r23's synthesis
-----------------------------

``scripts/count_cells.tcl`` reads the synthesized netlist
(``build/flow/synth/tevel_chip.v``, the one that sign-off's whole run on r23
read) and prints the tables below. It ran in 20 s with

.. code-block:: text

   openroad -exit -no_init -no_splash scripts/count_cells.tcl

and it fails when the netlist is missing (seen with ``NETLIST`` pointing at
no file) or when its tables do not add up to the netlist.

.. code-block:: text

   standard cells 46104, 820379 um2
   registers 9718, 476122 um2 (58.0 % of cell area)
   buffers 3681, inverters 6417, ties 1
   registers that read their own output within two cell levels 6256
   combinational cells 36365, with sinks of several units equally near 270, reaching no named cell 0
   combinational cells whose nearest source is of the same unit 25025 (68.8 %)

Sign-off counts 46,156 cells (the standard cells and the 52 signal pads) and
42,422 without buffers and ties. The SRAMs and the 20 supply pads are not
counted.

The netlist is flat. Registers, SRAMs, clock gates and pads keep their
hierarchy path in the instance name, so registers by unit are exact.
Combinational cells have numbered names. The script counts each one in the
unit of the nearest register, SRAM or pad that it drives. It also counts them
by the nearest register that drives them, and the two agree for 68.8% of the
combinational cells. The rest lies between units, mostly where a unit reads
another unit's registers. The largest such groups are the tag and context
compares behind the SRAM read registers (2,160 cells, lookup or wrappers),
the lookup's outputs into the sequence unit (1,595) and the keystream FIFO's
read multiplexer (909, crypto pass or AES). The split of the cells column
between units is therefore uncertain by up to a third of the combinational
cells, while its total is exact.

=====================  ======  =========  ========  ==========
Unit                   Cells   Registers  Area um2  By source
=====================  ======  =========  ========  ==========
u_seq_unit              7,714      1,109   116,475       6,310
u_aes_ctr               6,323      1,564   129,416       7,009
u_ctx_lookup            6,282      1,552   118,774       6,078
u_pkt_ctrl.u_crypt      5,084        781    78,631       3,901
u_hmac_ctrl.u_sha1      3,675        851    69,600       3,236
u_ctx_loader            2,811        476    45,540       3,286
SRAM wrappers (14)      2,385        874    56,361       4,825
u_rx_fifo               2,264        642    44,817       2,719
u_pkt_ctrl.u_tx         2,076        440    35,940       1,720
u_hmac_ctrl             1,567        260    24,614       1,243
u_tx_fifo               1,262        328    24,217       1,319
u_ring_if                 987        258    19,035         853
u_pkt_ctrl.u_rx           927         72    11,679         587
u_pkt_buf                 791        167    13,789         752
u_pkt_ctrl                757        134    12,098       1,193
u_hdr_parse               485         81     7,550         447
u_link_tx                 330         21     3,970          71
u_mbist                   284         61     4,917         261
u_link_rx                  51         20     1,306         192
reset_sync (6)             20         18       900          67
u_test_clocks              19          9       582          19
tevel_chip                 10          0       167          16
total                  46,104      9,718   820,379      46,104
=====================  ======  =========  ========  ==========

``u_mbist`` includes the mode synchronizer. The ``tevel_chip`` row holds the
scan output multiplexers in front of the pads.

==========================================  =========
Register group                              Registers
==========================================  =========
Context bus registers near AES and HMAC         1,152
AES keystream FIFO                              1,038
SRAM read registers                               832
Tentative records and commit entries              733
Receive FIFO                                      642
Crypto pass read queue and tag window             616
AES state, round key, key and counter             526
SHA-1 message schedule                            512
Lookup pipeline                                   400
Committed state, index and IV                     376
Transmit tags and read queue                      368
SHA-1 working state and chaining value            339
Transmit FIFO                                     328
Statistics counters                               320
HMAC word packing and outer state hold            260
Ring frames and handshake                         258
Packet buffer access                              167
Crypto pass control                               165
Ring register file and loader                     156
Packet order and slot records                     134
Header parser                                      81
Transmit framing                                   72
Receive word packing                               72
Memory BIST controller                             61
BIST compare in the SRAM wrappers                  42
Link input and output registers                    41
Reset synchronizers                                18
Test clocks and scan enables                        9
total                                           9,718
==========================================  =========

Why the count is above 31,000
-----------------------------

The requirements give no breakdown of their estimate, so we cannot set the
count against it line by line. What the netlist shows is this.

- Registers are 21% of the cells and 58% of the cell area. The largest
  groups hold data that a pipeline stage needs in the same cycle, so it cannot
  wait for a single-port SRAM. The keystream FIFO holds 8 blocks of 128 bits.
  The bus registers hold eleven 64-bit context words beside AES and HMAC, and
  the key and HMAC states handed to them. Every SRAM read is registered beside
  its macro (832). The crypto pass reads a whole SHA-1 block ahead (16 words).
  The sequence unit keeps two tentative records and two commit entries.
- The kit has no flop with a load enable, so every register that keeps its
  value between loads needs a select in front of its D pin. 6,256 of the
  9,718 registers read their own output back within two cell levels.
- The combinational cells follow the functions. The sequence unit estimates
  the ROC and checks the replay window against both the committed and the
  tentative state (7,714 cells with its registers). AES runs 12 S-boxes at 8
  columns, 8 for the state and 4 for the key schedule.
- Synthesis added 3,681 buffers for fan-out (8% of the cells).
- Scan adds no cells to this count. The layout swaps each register for a
  scan flop 14.5 um2 larger (about 0.14 mm2 in all) and adds two lockup
  latches. The clock trees, timing repair and hold cells come on top, and
  r23 holds 61,586 placed cells after routing (sign-off's count).

We keep the netlist as it is. The count is not padded, and no register group
was removed to reach the estimate.

Not checked
-----------

- The split of combinational cells by unit rests on the nearest-sink rule
  above, not on a hierarchical synthesis.
- The utilization of the 2,420 um core is an estimate from r23's cell area.
  r25's routed layout gives the figure that the specification will carry.
- The 60% ceiling rests on one failed layout, on the plan's floorplan before
  the middle channel got its partial blockage.

The specification's tables were counted again with the same script on the
synthesized netlist of r32 (commit ``1d624b7``), after the ``ctx_loader``
reset fix: 46,177 standard cells, against 46,229 in sign-off's count, which
adds the 52 signal pads.
The 2,420 um core measured 52.41% on r32 (``make die-util``).
