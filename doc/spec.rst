Tevel-SRTP specification
========================

Tevel-SRTP is the SRTP media protection chip of a conferencing gateway. It sits
inline between the gateway's media processor and its network FPGA and protects
or unprotects RTP packets for up to 512 streams. It is built in IHP SG13G2 as one
flat level, ``tevel_chip``, with 72 pads, 14 single-port SRAMs and about
36,000 standard cells after synthesis (see `Size`_). Release 2.2 runs its core
at 125 MHz (8.0 ns), and the same layout also serves the 117.5 MHz (8.51 ns)
grade (see `Core period`_). What is seen at the pins and registers is
specified in :doc:`interface`. This document describes how the chip is built
and why its sizes and margins are what they are.

Data flow
---------

A packet passes three stages, each working on one of two packet buffers.

1. Receive. The FPGA's words cross from ``rx_clk`` into the core through an
   asynchronous FIFO. The core writes the packet into a free buffer and passes
   its header words to the header unit, which finds the sequence number, the
   SSRC and the payload offset. As soon as the SSRC is complete the context
   lookup starts. Its result gives the key, salt, HMAC states and the 48-bit
   index, and the AES engine then starts the packet's keystream.
2. Crypto pass. One pass reads each buffer word once. For protect the payload
   word is XORed with the keystream, written back and fed to the MAC. For
   unprotect the stored word is fed to the MAC and the plaintext written back.
   The ROC follows the packet bytes into the MAC. At the end the tag is compared
   (unprotect) or kept for sending (protect), and the stream's sequence state is
   committed.
3. Transmit. Protect packets stream out behind the crypto pass, and the tag is
   appended. Unprotect packets go out after their tag matched, without it. The
   words cross back into ``rx_clk`` through a second FIFO.

With two buffers, receive of packet n+1 and transmit of packet n-1 overlap the
crypto pass of packet n. AES works a packet ahead into an 8-block keystream FIFO,
so the crypto pass waits neither for AES nor for the lookup.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Module
     - Clock
     - Job
   * - ``link_rx``
     - rx_clk
     - input registers, abort detection, held abort, receive FIFO write, ``rx_ready``
   * - ``cdc_fifo``
     - both
     - asynchronous FIFO with Gray pointers, one for each direction
   * - ``hdr_parse``
     - core
     - RTP version, CSRC and extension length, payload offset, sequence number, SSRC
   * - ``ctx_lookup``
     - core
     - tag rows, compare, context reads, full SSRC check, memory arbitration
   * - ``seq_unit``
     - core
     - ROC estimate, index, replay window, committed and tentative state, stale flags
   * - ``aes_ctr``
     - core
     - AES-128 counter mode, one round per cycle, key schedule on the fly, keystream FIFO
   * - ``sha1_core``
     - core
     - SHA-1 compression, one round per cycle
   * - ``hmac_ctrl``
     - core
     - byte packing, padding, inner and outer hash, 80-bit tag
   * - ``pkt_buf``
     - core
     - the two packet buffers, word packing, access arbitration
   * - ``pkt_ctrl``
     - core
     - packet order, descriptor check, crypto pass, tag decision, drops, transmit framing
   * - ``link_tx``
     - rx_clk
     - transmit FIFO read, output registers, ``tx_ready`` synchronizer, abort
   * - ``ring_if``
     - ring_clk
     - ring frames and the request handshake toward the core
   * - ``ctx_loader``
     - core
     - register file, statistics, memory accesses for the ring, BIST control
   * - ``mbist``
     - core
     - mode entry and exit, March C- through the SRAMs' BIST ports, tag clear
   * - ``test_clocks``
     - test_clk
     - shift clock divider, clock muxes, staggered scan enables

Wrappers keep every kit-specific cell out of the units: ``sram_512x64``,
``sram_512x32``, ``clock_gate``, ``clock_mux``, ``sync_cell`` and
``reset_sync``.

Throughput
----------

The target is one 1,200-byte packet every 1,800 core cycles, sustained, back
to back, in any mix of directions. HMAC sets the pace.

* The MAC covers 1,204 bytes (the packet and the ROC). From the precomputed
  inner state that is 19 padded blocks, because 1,204 + 1 + 8 = 1,213 bytes fit
  in 19 x 64 = 1,216. The outer hash adds one block.
* SHA-1 runs one round per cycle, so a block takes 80 cycles plus at most 5 of
  overhead. Twenty blocks take at most 1,700 cycles, and the tag compare, the
  commit and the buffer switch share the other 100.
* A 1,188-byte payload needs 75 AES blocks. With 16 S-box columns a block takes
  11 cycles (825 a packet), with 8 columns 22 (1,650). AES works a packet ahead,
  so a packet costs the larger of AES and MAC time, never their sum.
* Each link moves 200 MB/s, so 1,210 bytes take 6.05 us, about 760 core
  cycles at 125 MHz (710 at 117.5 MHz). The buffer that is not in the crypto
  pass does transmit and then receive in about 1,520 cycles, inside the 1,800.

Context lookup
--------------

The lookup must finish within 9 core cycles, counted from the cycle in which the
core takes the word that completes the SSRC to the cycle in which key, salt and
index are registered at the AES inputs. SRAM clock-to-output is 6.4 to 6.7 ns at
the slow corner, which leaves no room for logic behind a read, so every read is
registered beside its macro in the cycle after the access.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Action
   * - e0
     - hash of the SSRC word in the cycle it arrives, tag memory latches row_a
   * - e1
     - row_a registered beside the tag memory, tag memory latches row_b
   * - e2
     - row_a compare registered, row_b registered
   * - e3
     - row_b compare registered, first and second matching pointers chosen
   * - e4
     - eleven context memories latch the first pointer
   * - e5
     - first context registered beside its macros, second pointer latched
   * - e6
     - first context in the bus register near AES and HMAC, full SSRC check,
       second context registered beside its macros
   * - e7
     - second context in the bus register, SSRC check, selection, ROC estimate
   * - e8
     - index, IV, key, salt, HMAC states and verdict registered

The schedule is fixed at 9 cycles whether or not a second context is read. The
second read uses the spare ninth cycle of the budget and resolves two streams
whose keys agree in tag row and check but not in full SSRC.

Sequence state
--------------

The committed state (ROC, highest sequence number and replay window) lives in
the two sequence memories. Each packet in flight past receive, at most two, has a
tentative record with its context pointer, the state it would commit, and a
stale flag. A lookup for a stream that already has a packet in flight computes
its index and verdict against both the committed state and that packet's
tentative state. The earlier packet's tag decision picks one before the later
packet enters the crypto pass. If the chosen index differs from the one that its
keystream was started with, the keystream is discarded and made again.

A packet that passes puts its commit into its slot's commit entry, which is
written to both sequence memories in their next free cycles. The entry stays
valid after the write, because a lookup that read the memory just before the
write comes to cycle 7 after it. At cycle 7 a lookup takes the valid entry of
its context in place of the memory words, so it never sees a stale state.

A commit voids the other slot's entry of the same context, so at most one entry
of a context is valid. Without this, an older entry would stand in for the
memory once the newer one is replaced by another context's commit, and the
commit after it would lose window bits or step s_l back. The voided entry's
waiting write, if any, is older and still goes first. A ring write to a
sequence row voids the entries of that context and drops their waiting writes.

At ROC 0 a packet whose sequence number lies more than 32,768 above s_l is
estimated at ROC FFFF_FFFF (hex), as the plain estimate gives. Its tag then
fails, because the sender used ROC 0, so the guess never commits.

A ring write to a context row sets the stale flag of every packet in flight on
that context. We replaced the one-bit generation of the first plan by this flag,
because a generation bit returns to its old value after two writes, and a host
that writes the sequence words first can reach an even count before the commit.

The tag decision in ``pkt_ctrl`` reads the stale flag one cycle before the tag
pass reaches ``seq_unit``, and a ring write noticed in that same cycle counts at
once. The decision and the commit therefore always agree. A packet decided stale
never commits, and an unprotect one is dropped as ``DROP_STALE``. A packet
decided to pass commits, except when a sequence row (select 9 or 10) of its
context is written in the cycle of its tag pass or the cycle after. Then the
commit is dropped and the host's data stays. A later write to a key, salt or
hash row leaves the commit as it is, because the commit holds only sequence
state.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Content
   * - ``u_ctx_key0``, ``u_ctx_key1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 128-bit session key
   * - ``u_ctx_salt0``, ``u_ctx_salt1``
     - same
     - 112-bit salt, SSRC[31:16]
   * - ``u_ctx_hash0`` to ``u_ctx_hash4``
     - same
     - HMAC inner and outer states
   * - ``u_ctx_seq0``, ``u_ctx_seq1``
     - same
     - ROC, highest sequence number, SSRC[15:0], replay window
   * - ``u_ctx_tag``
     - same
     - 512 rows of two tag slots
   * - ``u_pkt_buf0``, ``u_pkt_buf1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - one packet of up to 2,048 bytes each

The tag memory holds 1,024 slots for 512 streams, because a table of exactly
512 slots cannot hold 512 random keys. Each key has two candidate rows from two
hash functions, and the host moves entries between them.

Each wrapper registers the macro's read data beside the macro and compares it
against the BIST pattern there, so only a mismatch bit travels to ``mbist``.
``mbist`` sends the compare strobe and the expected bit one cycle ahead, and
each wrapper registers them before the compare, because a single controller
register cannot reach the 64 compare gates of all fourteen macros in one cycle
(layout r19 missed setup by 0.227 ns on that path).
``A_DLY`` is tied high as the datasheet asks, and the bit masks are tied high
because every write is a whole word.

Clocks and test
---------------

The chip has three functional clocks, all asynchronous to each other:
``core_clk`` (8.0 ns, see `Core period`_), ``rx_clk`` (10 ns, forwarded as ``tx_clk``) and
``ring_clk`` (40 ns). Every crossing goes through ``cdc_fifo`` or a four-phase
request and acknowledge handshake built from ``sync_cell``.

The tx_ready return does not fit one link cycle. The 16 mA output pad into 10 pF
takes about 4.3 ns at the slow corner, so ``tx_clk`` out, the FPGA's 4.5 ns and the
``tx_ready`` pad in use about 9.5 ns of the 10 ns period. ``tx_ready`` is therefore
synchronized as an asynchronous input, and the 8-word skid covers the delay. On
the receive side ``rx_ready`` leaves 5.75 ns for the ``rx_clk`` pad, a
clock-to-output and the output pad, so it is launched by a register beside the
neighbouring ``rx_clk`` and ``rx_ready`` pads on its own short branch of the clock
(at most 0.3 ns of insertion).

Core period
~~~~~~~~~~~

The core period is given once, as ``core_clk``'s ``period_ns`` in
``design.json``. The SDC of every mode reads it there
(``constraints/core_period.tcl``), and so do synthesis, the layout flow and
the benches. Release 2.0 sets it to 8.0 ns. The link clocks, the ring clock and
the shift clocks do not change, and neither do the cycle counts of the core: a
packet takes 1,730 core cycles (13.8 us at 125 MHz) and a lookup 9. The link
moves a packet in the same time as before, which is now about 760 core cycles
(see `Throughput`_). Every crossing exception that is held to one core period
follows the period.

The paths that bind at 8.0 ns are known from release 1.1, where the worst core
paths had about 0.56 ns to spare at 8.51 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Budget at 8.0 ns, slow corner
     - Placed at 8.0 ns (r33)
   * - SRAM clock to the read register beside the macro
     - 6.4 to 6.7 ns clock-to-output, 5% derate, setup and 0.25 ns
       uncertainty leave about 0.6 ns for the wire and the clock arrival
       difference between macro and register
     - +0.23 ns (``u_ctx_salt0`` read data), ideal clocks
   * - AES round, ``step`` to the state register
     - one round with 8 S-box columns and the key schedule on the fly
     - +0.33 ns
   * - Crossing exceptions (resets, ``mbist_mode``, FIFO pointers, ring
       handshake)
     - ``set_max_delay`` of one core period, now 8.0 ns
     - +1.5 ns or more

Synthesis at 8.0 ns, with ``AES_SBOX_COLUMNS`` at 8, gives 46,445 cells with
the signal pads, against 46,287 at 8.51 ns. The trial placement on the
unchanged floorplan met 8.0 ns with 0.23 ns to spare at the slow corner, with
scan flops, clock gates, 5% OCV and the uncertainty in, so no path was long in
the RTL and release 2.0 keeps release 1.1's RTL. The clock trees then carry the
SRAM read path: each macro's clock must not arrive later than its read
registers' clock by more than the slack that placement shows (run record 24).

Scan
~~~~

In scan modes ``test_mode`` is high and the tester drives the ``core_clk`` pad at
100 MHz (``test_clk``). ``test_clocks`` divides it by four into ``shift_clk0`` to
``shift_clk3``, whose rising edges fall at 0, 10, 20 and 30 ns of each 40 ns
cycle. Each shift clock owns one scan group of two chains, so the shift current
is spread over the cycle. A clock mux at the root of each group and domain
selects the functional or the shift clock. The divider is held in reset while
``test_mode`` is low, so its phase after entering test mode is known, and its
registers stay off the chains.

One ``scan_en`` pad cannot switch all four groups in the same scan cycle. Scan
inputs may change up to 20 ns into a cycle, so groups 2 and 3 would see a
falling ``scan_en`` one edge earlier than groups 0 and 1 and capture instead of
making their last shift. ``test_clocks`` therefore samples ``scan_en`` on
``shift_clk0`` and relaunches it on the falling edge of each ``shift_clk{g}`` as
that group's own enable, for its flip-flops and clock gates. Every group then
makes the same number of shifts before capture.

Every ``reset_sync`` is bypassed to its reset pad while ``test_mode`` is high, so
no scan load clears a domain. Chains are balanced within 5%, and lockup latches
join segments clocked by different trees.

The RTL assigns whole units to the four core clock groups, which leaves the
groups up to 16% apart. All four group clocks are ``core_clk`` in functional
mode, so the stitch moves flops, or a clock gate with its flops, to another
group's clock mux, with their scan enables, until every group holds a quarter
of the flops. On r39 the eight chains hold 1,215 to 1,216 flops (``make
chain-check``). The moves add paths between staggered groups in capture,
which capture timing covers.

Memory test
~~~~~~~~~~~

``mbist_mode`` is synchronized into ``core_clk``. Receive is refused, the crypto
stage, transmit and FIFOs drain, and then a core register raises ``A_BIST_EN`` of
every SRAM with all memory enables low for a cycle on each side of the change,
as the SRAM datasheet requires. After the test the tag memory is cleared, so no
lookup can hit a context that the test overwrote.

Resets
------

Each reset reaches its domains through ``reset_sync``, which synchronizes both
the assertion and the release. An asynchronous assertion would clear the
registers that drive SRAM address and enable while the macro clock runs, inside
the macro's setup and hold window, and could damage a stored context. Each
crossing unit is reset as a whole by either side's reset, and each side keeps
its valid and ready low until it has seen the other side leave reset.

.. list-table::
   :header-rows: 1

   * - Domain logic
     - Reset source
     - Clock
   * - core units
     - ``core_rst_n``
     - core_clk
   * - ``link_rx``, ``link_tx``, both FIFOs
     - ``link_rst_n`` and ``core_rst_n``
     - rx_clk and core_clk
   * - ``ring_if`` frames
     - ``ring_rst_n``
     - ring_clk
   * - ring request handshake
     - ``ring_rst_n`` and ``core_rst_n``
     - ring_clk and core_clk

The minimum reset length is 400 ns. Three stages of ``ring_clk`` take 120 ns,
the handshake's return through a second synchronizer takes another 120 ns at
most, and the rest is margin for the core's pipelines, which clear within a few
core cycles of the synchronized reset.

Size
----

The requirements estimate about 31,000 cells. With ``AES_SBOX_COLUMNS`` at 8
the design synthesizes to 46,177 standard cells of 0.820 mm2, besides the 72
pads and 14 SRAMs (the synthesis of the final layout r32, commit 1d624b7).
The whole sign-off run on r32 counts 46,229, the standard cells and the 52
signal pads, or 42,649 with buffers and ties left out. This is the planned
size. No logic was added to reach it, and no function was cut to come nearer
the estimate. The layout swaps in scan flops and adds the clock trees, timing
repair and hold cells, so r32 holds 62,650 placed cells by sign-off's count,
and 1.102 mm2 of standard cells.

The RTL of release 1.1, with the receive abort patch, synthesizes to 46,287
cells with the signal pads (46,235 standard cells). Its layout is r32 with 13
cells added by the ECO stage, 62,663 placed cells by sign-off's count (run
record 22).

Release 2.0 synthesizes the same RTL at 8.0 ns to 46,568 cells with the signal
pads by sign-off's count, 0.6% more than at 8.51 ns, and its layout r34 holds
63,695 placed cells and 1.111 mm2 of standard cells, 52.56% of the core with
the SRAMs (run record 25).

Release 2.1's clock gates take the hold muxes of the gated banks away, and
its RTL synthesizes at 8.0 ns to 36,051 cells with the signal pads by
sign-off's count, 23% fewer than release 2.0's (run record 28). With the
sequence-state mends of release 2.2 the RTL synthesizes to 36,287 cells by
the same count. Its layout r39 holds 56,601 placed cells, among them 144
gates and their 536 copies, and 1.063 mm2 of standard cells (run record 31).

The tables come from ``scripts/count_cells.tcl`` on r32's netlist (run record
14 gives the script). Against r23's netlist, before the ``ctx_loader`` reset
fix, the total rose by 73 cells and the registers stayed at 9,718.
Registers keep their hierarchy path in the flat netlist, so their counts are
exact. A combinational cell is counted in the unit of the nearest register
or SRAM that it drives. Counted by the nearest register that drives it instead,
about a third of the combinational cells would move to a neighbouring unit.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - ``u_link_rx``
     - 50
     - 20
     - 1,301
   * - ``u_rx_fifo`` (``cdc_fifo``)
     - 2,275
     - 642
     - 44,857
   * - ``u_hdr_parse``
     - 485
     - 81
     - 7,575
   * - ``u_ctx_lookup``
     - 6,267
     - 1,552
     - 118,546
   * - ``u_seq_unit``
     - 7,728
     - 1,109
     - 116,085
   * - ``u_aes_ctr``
     - 6,315
     - 1,564
     - 129,459
   * - ``u_hmac_ctrl.u_sha1`` (``sha1_core``)
     - 3,721
     - 851
     - 69,903
   * - ``u_hmac_ctrl``
     - 1,573
     - 260
     - 24,601
   * - ``u_pkt_buf``
     - 788
     - 167
     - 13,809
   * - ``u_pkt_ctrl``
     - 744
     - 134
     - 11,988
   * - ``u_pkt_ctrl.u_rx`` (``pkt_rx``)
     - 911
     - 72
     - 11,567
   * - ``u_pkt_ctrl.u_crypt`` (``pkt_crypt``)
     - 5,089
     - 781
     - 78,458
   * - ``u_pkt_ctrl.u_tx`` (``pkt_tx``)
     - 2,084
     - 440
     - 35,898
   * - ``u_tx_fifo`` (``cdc_fifo``)
     - 1,269
     - 328
     - 24,231
   * - ``u_link_tx``
     - 329
     - 21
     - 3,952
   * - ``u_ring_if``
     - 981
     - 258
     - 19,048
   * - ``u_ctx_loader``
     - 2,822
     - 476
     - 45,471
   * - ``u_mbist`` and its mode synchronizer
     - 287
     - 61
     - 4,946
   * - the 14 SRAM wrappers
     - 2,410
     - 874
     - 56,457
   * - ``u_test_clocks``
     - 19
     - 9
     - 582
   * - the 6 reset synchronizers
     - 20
     - 18
     - 900
   * - scan output multiplexers in ``tevel_chip``
     - 10
     - 0
     - 167
   * - total
     - 46,177
     - 9,718
     - 819,802

.. list-table:: Registers by group
   :header-rows: 1
   :widths: 34 18 10 38

   * - Group
     - Unit
     - Registers
     - Content
   * - context bus registers
     - ``u_ctx_lookup``
     - 1,152
     - eleven 64-bit context words near AES and HMAC, key and HMAC states
   * - keystream FIFO
     - ``u_aes_ctr``
     - 1,038
     - 8 blocks of 128 bits and their pointers
   * - SRAM read registers
     - wrappers
     - 832
     - every read registered beside its macro
   * - tentative records and commit entries
     - ``u_seq_unit``
     - 733
     - two packets in flight and their waiting commits
   * - receive FIFO
     - ``u_rx_fifo``
     - 642
     - 32 words of 18 bits, pointers and synchronizers
   * - crypto pass read queue and tag window
     - ``u_pkt_ctrl.u_crypt``
     - 616
     - one SHA-1 block read ahead (16 words) and the last 104 bits read
   * - AES state, round key, key and counter
     - ``u_aes_ctr``
     - 526
     -
   * - SHA-1 message schedule
     - ``u_hmac_ctrl.u_sha1``
     - 512
     - 16 words of 32 bits
   * - lookup pipeline
     - ``u_ctx_lookup``
     - 400
     - stages e0 to e8
   * - committed state, index and IV
     - ``u_seq_unit``
     - 376
     -
   * - transmit tags and read queue
     - ``u_pkt_ctrl.u_tx``
     - 368
     - two 80-bit tags, the tag being sent and four read words
   * - SHA-1 working state and chaining value
     - ``u_hmac_ctrl.u_sha1``
     - 339
     -
   * - transmit FIFO
     - ``u_tx_fifo``
     - 328
     - 16 words of 17 bits, pointers and synchronizers
   * - statistics counters
     - ``u_ctx_loader``
     - 320
     - ten 32-bit counters
   * - HMAC word packing and outer state hold
     - ``u_hmac_ctrl``
     - 260
     -
   * - ring frames and handshake
     - ``u_ring_if``
     - 258
     - 82-bit request and 84-bit response
   * - control of the other units
     -
     - 1,018
     - packet buffer access, crypto pass, loader, packet order, header,
       framing, BIST, links, resets and test clocks
   * - total
     -
     - 9,718
     -

The count is above the estimate for these reasons. The requirements give no
breakdown of the 31,000, so the excess cannot be set against it line by line.

- Registers are 21% of the cells and 58% of the cell area. The largest groups
  hold data that a stage needs in the cycle that it asks for it, which a
  single-port SRAM shared with the lookup cannot give.
- The kit has no flop with a load enable, so a register that keeps its value
  between loads needs a select in front of its D pin. 6,266 of the 9,718
  registers read their own output back within two cell levels.
- The sequence unit estimates the ROC and checks the replay window against
  both the committed and the tentative state. AES runs 12 S-boxes, 8 for the
  state and 4 for the key schedule.
- Synthesis adds 3,527 buffers for fan-out (8% of the cells).
- Scan adds no cells here. Each scan flop is 14.5 um2 larger than the plain
  flop, about 0.14 mm2 in all, which the layout's cell area includes.

Floorplan
---------

The die is square. The macros take 1.96 mm2 (twelve 784.5 x 191.3 um macros and
two 416.6 x 191.3 um ones). The first plan assumed 0.64 mm2 of standard cells
after the clock tree and repair, which at 52% core utilization gave a core of
2,240 um. That core placed at 60.5% and failed global routing (runs r04 and
r05). The full RTL placed 1.07 mm2 of cells with scan flops and placement
repair, and the clock tree and hold buffers add about 6%, so 1.13 mm2. Then
(1.96 + 1.13) / 0.52 = 5.95 mm2, a core of 2,440 um a side, where placement
measured 50.6% before the tree (run r06). The pad ring takes about 360 um on
each side (bond pad, seal-ring offset, the 180 um I/O cell and the core ring),
so that die was 3,160 um.

The 52% of the requirements is a floor for die cost. The die utilization check
(``make die-util``) fails a final layout below 52.0%, and above 60.0%, which
keeps the outline away from the 60.5% that failed to route. At RTL freeze the
routed layout r23 measured 1.096 mm2 of cells and 51.46% of its 2,440 um core,
so it fails the check. With 3.057 mm2 of cells and SRAMs, 52% allows a core of
at most 2,427 um and a die of 3,147 um, which the die area limit of the
sign-off targets (9,910,000 um2) also holds. The outline is now a 2,420 um core
and a 3,140 um die, about 52.3% with r23's cell area. The final layout r32
holds 1.102 mm2 of cells on it and measures 52.41% (``make die-util``).

Release 2.1 keeps the floorplan and derives a smaller die by the same
arithmetic. Its gates took the hold muxes of about 6,000 flops away, and
layout r35c of the gated RTL (run record 27) held 1.057 mm2 of cells after the
tree and repair, 51.6% of the 2,420 um core. With the SRAMs that is 3.018 mm2,
which at 52% allows a core of at most 2,409 um. The core is 2,400 um and the
die 3,120 um. The pad order and sides are release 2.0's, the bond positions
follow the smaller die (``doc/pinout.csv``), and the macro strips, the pad
ring and the grid are placed again by the scripts' own queries. The final
layout r39 measures 52.57% (``make die-util``).

.. code-block:: text

              north pads (supplies)
      +------------------------------------------+
      | HASH0            | channel |        HASH1 |
      | HASH2            |         |        HASH3 |
      | HASH4          | PKTBUF0 |            TAG |
    W |  link_rx  hdr  lookup  AES  SHA-1  link_tx| E
      |  ring  BIST     seq     HMAC      pkt_ctrl|
      | SEQ0           | PKTBUF1 |           SEQ1 |
      | SALT0            |         |        SALT1 |
      | KEY0             | channel |         KEY1 |
      +------------------------------------------+
    core_clk (SW)  south pads (reset, ring, test)

* Six rows of SRAM strips, three against the north core edge and three against
  the south. In each row the two 512x64 macros stand 40.32 um in from the west
  and east core edges, which leaves a vertical channel of
  2,420 - 2 x (40.32 + 784.5) = 770 um in the middle. The edge channels carry
  the outer rows' buses past the strips and hold no cells. On r23 the strips
  stood flush with the core edge, and global routing ended 1,360 tracks over
  in the gaps between the core and the pads.
* North macros face their pins south (R0) and south macros north (MX), so the
  inner rows open onto the logic band. The packet buffers sit in the channel of
  the inner rows, next to AES and SHA-1.
* SRAMs block Metal1 to Metal4, and Metal5 runs east and west, so no bus can
  cross a strip. Buses from the outer and middle rows run in the channels
  between rows to the central channel and then north or south in it. Each
  channel is at least 100 um wide. Three rows and two channels take at least
  3 x 191.3 + 2 x 100 = 774 um on each side. The floorplan leaves a logic band
  of 856 um on the 2,420 um core (r32) and left 875 um on r23's core.
* The logic band runs west to east in the order of the data flow.
* The ``core_clk`` pad is at the southwest corner. Its tree runs a trunk to the
  centre of the logic band and branches to the 14 macro clock pins and the
  registers. The shift-clock divider and the ``core_clk`` muxes sit next to the
  pad. On r39 every tree reaches its sinks within 3.499 ns of its pad
  (``shift_clk2`` at the slow corner), against the 3.5 ns allowed, and
  ``core_clk`` within 3.085 ns with 0.504 ns of skew. The largest skew is
  0.538 ns, of ``shift_clk3`` at the slow corner, whose earliest sink is the
  lockup latch of chain 6 (``make clock-tree``, limit 0.6 ns, run record 31).

Power
-----

A core ring on TopMetal1 and TopMetal2 is joined to each of the six VDD and
six VSS pads by top-metal fingers drawn across the gap between the pads and
the core (see Pad joins). Straps run on TopMetal1 and TopMetal2 over the whole
core and on Metal5 across the SRAM strips, whose supply pins run upright on
Metal4. Standard-cell rails are on Metal1. TopMetal2 lines wider than 5 um
that run side by side for more than 50 um keep 5 um apart (the kit's rule
TM2.bR), in the ring, the straps and the joins too. Static IR drop must stay
under 2% per rail at 1.25 times the functional peak and in shift with all four
groups at 50% flop toggle.

Workload power
~~~~~~~~~~~~~~

The sign-off command's power check of r34 at 125 MHz (``make signoff`` of
b1c7548) gives 82.0 mW. It reads the final netlist with extracted parasitics
and the typical libraries, and the activity of the testbench's workload run on
that netlist. The workload writes the contexts of eight streams over the
register ring and then sends 24 packets of 1,200 bytes back to back, which at
1,728 cycles a packet carry traffic for 332 us of its 805 us. We sort the
check's power of each instance by cell class and by unit with
``scripts/power_table.py``, whose output for r34 is ``runs/power_r34.txt``.
The classes add up to the check's own split into clock, sequential,
combinational, macro and pad power to within 1 uW.

.. list-table::
   :header-rows: 1

   * - Cell class
     - Cells
     - Power (mW)
     - Share
   * - scan flops (``sg13g2_sdfrbpq``)
     - 9,710
     - 37.27
     - 45.4%
   * - other flops and latches
     - 11
     - 0.03
     - 0.0%
   * - integrated clock gates (``sg13g2_slgcp``)
     - 15
     - 0.03
     - 0.0%
   * - clock tree buffers, inverters and muxes
     - 3,398
     - 18.71
     - 22.8%
   * - pads
     - 72
     - 21.63
     - 26.4%
   * - SRAMs
     - 14
     - 1.91
     - 2.3%
   * - logic
     - 50,535
     - 2.45
     - 3.0%
   * - fill and antenna
     - 136,072
     - 0.00
     - 0.0%
   * - total
     - 199,827
     - 82.03
     - 100%

Clock tree cells are those that the clock tree builder names ``clkbuf_*``,
the flow's own root, divider and shift-clock buffers, and the six clock muxes
of ``u_test_clocks``. No other buffer, inverter or mux toggles at a clock's full
rate in the workload. Flops and the clock tree draw 56.0 mW, two thirds of the
total, and the logic only 2.5 mW. Of the pads' 21.6 mW, 12.4 mW is the
``tx_clk`` output, which drives its 10 pF board load at 100 MHz.

A unit is the first level of hierarchy below ``u_core``. The netlist is flat,
and the synthesized logic and the repair buffers carry no unit in their names,
so they are counted at the top level and a unit's power is that of its flops,
SRAMs and named cells. A flop is ungated when its clock pin toggles at the
full rate of its clock. We call it idle-clocked when it is ungated and its Q
changes in under 10% of its rising clock edges. The last column gives the
share of the rising edges at a unit's flops that change no Q. A flop that
loads its own value again counts as idle there, so the share is an upper
bound for what a gate on the load enable can save.

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Flops
     - Flop power (mW)
     - Ungated flops
     - Idle-clocked flops
     - Edges that change no Q
   * - ``u_ctx_lookup``
     - 7.10
     - 1,552
     - 7.10
     - 1,552
     - 1,552
     - 100.0%
   * - ``u_pkt_ctrl``
     - 6.57
     - 1,427
     - 6.57
     - 1,427
     - 1,421
     - 99.2%
   * - ``u_seq_unit``
     - 5.47
     - 1,109
     - 5.47
     - 1,109
     - 1,109
     - 100.0%
   * - the twelve 512x64 SRAM wrappers (``u_ctx_key*``, ``u_ctx_salt*``,
       ``u_ctx_hash*``, ``u_ctx_seq*``, ``u_ctx_tag``)
     - 4.31
     - 804
     - 3.67
     - 804
     - 804
     - 100.0%
   * - ``u_hmac_ctrl``
     - 3.21
     - 1,111
     - 3.20
     - 82
     - 80
     - 62.0%
   * - ``u_aes_ctr``
     - 2.63
     - 1,564
     - 2.61
     - 284
     - 196
     - 89.3%
   * - ``u_ctx_loader``
     - 2.42
     - 476
     - 2.42
     - 476
     - 476
     - 100.0%
   * - ``u_rx_fifo``
     - 2.34
     - 642
     - 2.34
     - 642
     - 640
     - 99.4%
   * - ``u_pkt_buf0`` and ``u_pkt_buf1``
     - 1.65
     - 70
     - 0.37
     - 70
     - 70
     - 96.7%
   * - ``u_tx_fifo``
     - 1.46
     - 328
     - 1.46
     - 328
     - 326
     - 99.1%
   * - ``u_pkt_buf``
     - 0.83
     - 167
     - 0.83
     - 167
     - 158
     - 96.5%
   * - ``u_hdr_parse``
     - 0.38
     - 81
     - 0.38
     - 81
     - 81
     - 100.0%
   * - ``u_mbist``
     - 0.32
     - 59
     - 0.32
     - 59
     - 59
     - 100.0%
   * - ``u_ring_if``
     - 0.27
     - 258
     - 0.27
     - 258
     - 254
     - 95.0%
   * - ``u_link_rx``
     - 0.09
     - 21
     - 0.09
     - 21
     - 21
     - 93.2%
   * - ``u_link_tx``
     - 0.09
     - 21
     - 0.09
     - 21
     - 21
     - 92.9%
   * - ``u_test_clocks`` and the synchronizers
     - 0.10
     - 29
     - 0.10
     - 24
     - 24
     - 100.0%
   * - clock tree
     - 18.71
     -
     -
     -
     -
     -
   * - top level, pads
     - 21.63
     -
     -
     -
     -
     -
   * - top level, logic
     - 2.45
     -
     -
     -
     -
     -
   * - top level, lockup latches
     - 0.01
     - 2
     - 0.01
     -
     -
     -
   * - total
     - 82.03
     - 9,721
     - 37.30
     - 7,405
     - 7,292
     - 97.4%

Of the 9,719 flops, 7,292 are idle-clocked, and they draw 32.9 mW, 40% of the
total. The 2,309 scan flops behind the 15 clock gates of ``u_aes_ctr`` and
``u_hmac_ctrl`` draw 1.6 uW each on average, against 4.5 uW for an ungated
scan flop. Note that the workload carries packets for about 40% of its time,
so the shares are those of that load, not of back-to-back traffic.

Clock gating
~~~~~~~~~~~~

Release 2.1 gates the clocks of the register banks that load once per
packet, per word or per access and hold their value otherwise. Each gate is
the ``clock_gate`` wrapper around the kit's latch-based gate
``sg13g2_slgcp_1``. Its clock is the unit's own group clock, its enable is
the bank's load condition and its test enable is the group's scan enable
(``scan_en_grp``), which holds it open in shift. In capture the test enable
is low, so the functional enable acts. A gated bank has lost its hold mux, so
a fault on the enable changes what the bank holds. The flops keep their
asynchronous resets, which act without a clock. Synchronous clears and the
register ring's writes are part of the enables. Banks under about 16 flops
stay ungated, since a gate draws about as much as a few clocked flops.

The table names each unit's row of the power table above and the banks that
are gated there. An enable opens the gate for the cycles given. The savings
are the plan's estimates, at 4.1 uW for each flop that a closed gate keeps
from its clock, and were made before layout.

.. list-table::
   :header-rows: 1
   :widths: 16 34 9 27 8

   * - Power table row
     - Gated banks
     - Flops gated
     - Gate opens
     - Saving (mW, plan)
   * - ``u_ctx_lookup``
     - front, row A and back registers of the lookup, the nine context
       words on the bus, the two sequence words, the estimate, the result
       and the ring read data (8 gates)
     - 1,427 of 1,552
     - in the one lookup cycle that loads each bank (``stage[n]``), on a
       lookup start, or for a ring read
     - 5.85
   * - ``u_ctx_loader``
     - request capture, each of the ten statistics counters, the response
       word (12 gates)
     - 468 of 476
     - on a ring request, on a counted event or a clear, on a response
     - 1.92
   * - ``u_seq_unit``
     - lookup result, committed base, result, the two commit entries, the
       two record contexts, the two tentative states (9 gates)
     - about 1,085 of 1,109
     - once a packet each (estimate, commit, record, resolve)
     - 4.45
   * - ``u_pkt_ctrl``
     - slot descriptors and geometry; crypto geometry, the 16 entries of the
       crypto read queue, the tag window and the write-back word; the two
       transmit slot tags, the four entries of the transmit read queue, the
       transmit descriptor and the tag shift register; the receive word stage
       and descriptor (33 gates)
     - 1,267 of 1,427
     - once a packet for the descriptors and tags, once a word for the
       queue entries (1 to 4% of cycles each), 17% for the tag window
     - 5.0
   * - the 14 SRAM wrappers
     - the read register, after a functional or BIST read (14 gates)
     - 832 of 888
     - in the cycle after a read, from a new flop ``read_pending``
     - 3.3
   * - ``u_rx_fifo``, ``u_tx_fifo``
     - each storage entry, on its own write (32 and 16 gates, on the write
       clock)
     - 576 and 272
     - when a word is written into that entry (1.4% and 2.2% of cycles)
     - 2.9
   * - ``u_pkt_buf``
     - receive start and fill registers, each buffer's write data (4 gates)
     - 130 of 167
     - on receive words and buffer writes (18 to 26% of cycles)
     - 0.4
   * - ``u_hmac_ctrl``
     - the byte packing register (1 gate)
     - 34
     - 18% of cycles
     - 0.1

About 750 of ``u_hmac_ctrl``'s flops are the SHA-1 core's schedule and state,
behind its own three gates, which are open in almost every cycle of a packet
since HMAC sets the packet rate. ``u_aes_ctr`` keeps its three gates.

Notes on the plan:

* The gate samples its enable at its own clock pin, which the tree reaches
  ahead of the flops. Most enables come straight from a flop or through a
  few gates. The deepest are the tag shift register's (18 levels, about
  3.1 ns at the slow corner) and the tag window's (15 levels); the sign-off
  timing checks every gate's enable in every mode.
* Every unit sits on one group clock, so each gate and its flops are in one
  scan group. The FIFOs' write-side gates take the write clock's group
  enable (``scan_en_grp[3]`` for ``rx_clk``). The scan stitch keeps the
  read registers of each SRAM in the SRAM's group.
* An SRAM's read register now keeps its value between reads. The macro's
  output changes only on a read, so the register differs from release 2.0's
  only between a reset and the first read, where it holds 0. Every reader
  takes it in a cycle after a read.
* Each FIFO entry is a register of its own generate block
  (``g_entry[i].entry``) on its own gated clock. Written as one array from
  32 clocks, the storage would read as a memory with a write port for every
  clock, which the sign-off rtl check cannot map. The crossings list of the
  sign-off configuration names the entries.
* Registers that another clock or the register ring reads (the FIFO
  entries, ``lk_max_cycles``, the statistics counters, the loader's response)
  still change in exactly the cycles they did before.
* In the layout, each gate is copied so that every copy clocks at most 16
  flops, and each copy is placed at the middle of its flops. A single gate
  over a bank of up to 576 flops put a deep subtree below its cell, and the
  tree builder delayed every other branch to match it (run record 27).
* Each SRAM's clock pins move from the tree builder's SRAM branch to a new
  buffer beside the driver of a net of its read registers' branch, above
  their gates and within 400 um of its clock pin. Buffers beside the SRAM's
  clock pin then bring its clock to between 0.08 and 0.22 ns ahead of the
  earliest of them (estimated at the tree step, at the slow corner).
* The ECO stage measures each SRAM's lead again at the slow and the fast
  corner, with the sign-off extraction of the routed layout. The read
  registers' gate branches slow down more at the slow corner than the
  SRAM's buffers, so a lead shrinks at the fast corner. Where an SRAM leads
  by less than 30 ps at either corner, the stage takes out its delay
  buffers and then puts a buffer on the gate of its earliest read
  registers, as long as the SRAM's clock stays within the skew limit of the
  latest core_clk register. An SRAM clocked earlier than that limit less
  50 ps allows gets up to two buffers beside its clock pins, and a buffer
  that would bring its lead under 30 ps at either corner is taken back
  (run record 31). ``make clock-tree`` reports the lead of every SRAM in
  every mode and corner (on r39, 25 to 226 ps).

Grid sizes
~~~~~~~~~~

We size the grid for shift, which draws about 200 mW at the slow corner
(207 mW on r32 and 219 mW on r39, by the IR script's propagated activity),
so about 190 to 205 mA on each rail. The pads are fixed by the pinout. The
west and east sides each have one VDD pad, 360 um north of the side's middle,
and the north and south sides two each. Resistances are the technology LEF's.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Resistance
   * - ring, TopMetal1 on west and east, TopMetal2 on north and south
     - two 15 um lines 5 um apart, 2 um outside the core
     - 1.4 mOhm/um (TopMetal1), 0.97 mOhm/um (TopMetal2)
   * - TopMetal2 straps
     - 9.0 um at a 30 um pitch for each rail
     - 1.6 mOhm/um, 0.048 Ohm a pitch
   * - TopMetal1 straps
     - 4.8 um at a 30 um pitch for each rail
     - 4.4 mOhm/um, 0.13 Ohm a pitch
   * - join from a supply pad to its ring line
     - two 30 um fingers 5 um apart
     - 11 to 29 mOhm (see Pad joins)
   * - TopVia2 where straps of one rail cross
     - 2 x 4 cuts
     - 0.28 Ohm
   * - via stack from a TopMetal1 strap to a Metal1 rail
     - 2 cuts on each of Via1 to Via4 and TopVia1
     - 42 Ohm

* The ring fills the 40 um between the pads' inner edge and the core, with
  3 um left to the pads.
* The TopMetal2 straps leave 6 um between VDD and VSS, above the 5 um of
  TM2.bR, and cover 60% of the layer, under its maximum density of 70%.
* The TopMetal1 straps stay at 4.8 um. Each joins the Metal1 rails through a
  stack of two cuts a level, about 0.7 um wide. A rail crossing carries about
  7 uA on average in shift (180 mA over about 25,600 VDD crossings), so the
  stack's 42 Ohm costs about 0.3 mV there. Up to r28 the stacks were as wide
  as the strap (7.5 Ohm), and their landings on Metal2 to Metal5 blocked a
  third of the vertical signal tracks in the logic band (run record 16).

Up to layout r24 the grid generator joined the ring to the pads itself. It
found no pad pin to join on the north and south sides, and on the west and
east sides it ran the TopMetal2 straps on to the pad ring's rails, which left
them short of the ring: on r23 none of the 162 VDD strap ends and 68 of the 162
VSS ends there reached it. The pads on the north and south sides fed the core
only along the pad ring's rails. The generator now joins no pads, and on
pdn40 150 VDD and 156 VSS strap ends reach the west and east ring lines, the
rest being cut back at a join. Earlier, the 15 um ring and 9 um TopMetal2 straps
had replaced r19's 10 um ring and 4.8 um straps, which lowered the mean shift
drop of r19's cells from 10.8 to 4.6 mV.

Pad joins
~~~~~~~~~

Each supply pad is joined to its own ring line by two fingers that cross the
gap from the pad's core-side supply pin (``add_supply_joins`` in the grid
script, run right after the grid is built). Pins and ring lines are found in
the layout, so the joins follow the pads and the gap.

* A VDD pad's core-side pin is a 65 x 15 um TopMetal2 shape, 23.5 um inside
  the pad's inner edge. The fingers start on it. On the north and south sides
  they end on the outer ring line, VDD on TopMetal2, with no via. On the west
  and east sides they end in a TopVia2 array on the TopMetal1 ring line.
* A VSS pad has no TopMetal2 pin on its core side, only its TopMetal1 rail,
  2 um inside the inner edge. On the north and south sides the fingers run on
  TopMetal1 under the VDD ring line and end in a TopVia2 array under the VSS
  line. On the west and east sides a TopVia2 array lifts the current from the
  rail to TopMetal2 fingers, which pass over the VDD line and end in a second
  array on the VSS line.
* A finger is 30 um wide, the widest line that the kit's slit rule Slt.c
  allows without slits (SG13G2 layout rules, section 7.3). The two fingers are
  5 um apart, as TM2.bR asks where they run side by side for more than 50 um,
  which they do at a 60 um gap.
* The arrays follow the kit's TopVia2 generate rule (0.9 um cuts at a 1.96 um
  pitch, 0.5 um inside TopMetal1 and 0.55 um inside TopMetal2): 15 x 7 cuts on
  a 15 um ring line and 15 x 9 on the 18 um rail, for each finger.
* Within 2 um of a finger (TM2.b) the other net's straps on the finger's layer
  end at the core edge instead of the ring, two or three for each pad.

We take each finger from the centre of the pin to the centre of the ring line,
with the technology LEF's 0.0145 Ohm/sq for TopMetal2, 0.021 Ohm/sq for
TopMetal1 and 2.2 Ohm a TopVia2 cut. The two fingers of a pad are in parallel.

.. list-table::
   :header-rows: 1

   * - Join
     - Path of one finger
     - 40 um gap
     - 60 um gap
   * - VDD, north and south
     - TopMetal2, 44.4 um (63.3)
     - 10.7 mOhm
     - 15.3 mOhm
   * - VDD, west and east
     - TopMetal2, 41.5 um (61.7), 105 cuts
     - 20.5 mOhm
     - 25.4 mOhm
   * - VSS, north and south
     - TopMetal1, 44.4 um (63.3), 105 cuts
     - 26.0 mOhm
     - 32.6 mOhm
   * - VSS, west and east
     - 135 cuts, TopMetal2, 41.5 um (61.7), 105 cuts
     - 28.7 mOhm
     - 33.5 mOhm

Shift draws 181 mW on pdn40, 168 mA on each rail, or 28 mA for each of the
six pads. At the worst join that is 0.8 mV at a 40 um gap and 0.9 mV at
60 um. If one pad took twice its share, its join would drop 1.9 mV, 9% of
the 21.6 mV budget (2% of 1.08 V). The 20 um of extra gap adds at most
6.6 mOhm, 0.2 mV at 28 mA. The pad ring's rails, which run on under every pad,
carry part of the current to the neighbouring joins as well, so these are
upper figures for a pad's own path.

IR drop
~~~~~~~

The project's IR drop script measures both cases (see the sign-off scripts).
Figures below are from placement-estimated parasitics, except where the
layout is marked extracted (the sign-off command's SPEF of that layout). Up to
r19 the workload case had no workload activity, so those figures are
vectorless estimates. On r23 it reads the activity of the sign-off command's
workload power run. The redrawn grid leaves every via stack and all signal
routing of r19 in place.

.. list-table::
   :header-rows: 1

   * - Layout
     - Grid
     - Shift VDD
     - Shift VSS
     - Workload VDD
     - Workload VSS
   * - placed, before the clock tree
     - r19 (10 um ring, 4.8 um TopMetal2)
     - 2.06%
     - 1.53%
     - 2.24%
     - 1.58%
   * - placed, before the clock tree
     - this one
     - 1.29%
     - 1.37%
     - 1.53%
     - 1.43%
   * - routed r19
     - r19
     - 1.63%
     - 1.99% (1)
     - 1.99%
     - 2.74% (1)
   * - routed r19, grid redrawn
     - this one
     - 0.92%
     - 1.82% (1)
     - 1.20%
     - 2.53% (1)
   * - routed r19, extracted
     - r19
     - 1.99%
     - 1.20% (1)
     - 2.39%
     - 1.51% (1)
   * - routed r19, extracted, grid redrawn
     - this one
     - 0.91%
     - 1.02% (1)
     - 1.17%
     - 1.28% (1)
   * - routed r23, extracted, workload activity
     - this one
     - 0.96%
     - 0.99%
     - 0.22%
     - 0.25%

(1) The worst VSS pin lies on one Metal1 rail where the solver reads a step of
12.5 mV between neighbouring cells 0.8 um apart, which a continuous rail
cannot carry. Away from that rail the worst VSS pin of r19 reads 1.35% in
shift and 1.68% in the workload estimate with the old grid, and 1.18% and
1.47% with this one.

The placed design's worst VDD pin is a clock mux of ``test_clocks`` at the
west core edge, which drives its whole clock net until the tree is built. The
routed r19 figures rest on 178 mW (workload estimate) and 199 mW (shift), and
r23's on 64.5 mW (workload) and 199.0 mW (shift). The final layout r32 is
read with the pads fed at their bond-side pins, in the next table.

Up to r24 the script fed each VDD pad on a square of the pad's width centred
on its core-side pin. At a 40 um gap that square reached the ring on the
north and south sides, so the rows above leave out the path from those pads
to the ring. The script now feeds every pad at its bond-side pin, which puts
the pad joins, the ring and the pad ring's rails in the model at any gap.
Read that way, with placement-estimated parasitics for pdn40 and pdn60 (both
with the 2,420 um core) and sign-off's extraction for the routed layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Joins
     - Shift VDD
     - Shift VSS
     - Workload VDD
     - Workload VSS
   * - routed r23, extracted, 40 um gap
     - grid generator's
     - 2.85%
     - 0.99%
     - not rerun
     - not rerun
   * - routed r24, extracted, 60 um gap
     - grid generator's
     - 3.34%
     - 1.20%
     - not rerun
     - not rerun
   * - placed pdn40, 40 um gap
     - drawn
     - 1.29%
     - 1.56%
     - 0.51%
     - 0.44%
   * - placed pdn40, widened to a 60 um gap
     - drawn
     - 1.30%
     - 1.58%
     - 0.51%
     - 0.44%
   * - placed pdn60, 60 um gap
     - drawn
     - 1.47%
     - 1.18%
     - 0.47%
     - 0.87%
   * - routed r32, extracted, workload activity, 40 um gap
     - drawn
     - 1.48%
     - 1.56%
     - 0.23%
     - 0.23%
   * - routed r34 (8.0 ns), extracted, workload activity, 40 um gap
     - drawn
     - 1.45%
     - 1.43%
     - 0.23%
     - 0.23%

On the same placement the 60 um gap adds 0.10 mV (VDD) and 0.15 mV (VSS) to
the worst pins in shift, within the 0.2 mV derived under Pad joins, and
0.1 mV to the median cell, against 4 mV on VDD from r23 to r24. pdn60's own
placement moves the worst pins by up to 0.43 points either way, since they
are local peaks, such as a ``test_clocks`` mux that drives its whole clock net
before the tree.

The final layout r32 rests on 64.0 mW (workload) and 207.0 mW (shift) at the
slow corner (``make signoff``). Its worst shift pins, 15.9 mV on VDD and
16.9 mV on VSS, lie side by side in the logic band near (1,340, 1,390) um.
The sign-off command's own analysis of the workload reads 1.96 mV on VDD and
1.94 mV on VSS.

At 125 MHz the workload power of r34 is 66.9 mW at the slow corner
(``make signoff``), against 64.0 mW for r32 at 117.5 MHz, and 82.0 mW by
the sign-off command's power check (78.5 mW for release 1.1). It grows less
than the clock, since the pads, which the link clock drives, and leakage do
not change. Shift power is 199.0 mW (207.0 mW on r32), with the same shift
clocks.
The worst shift pins, 15.7 mV on VDD and 15.5 mV on VSS, lie in the logic
band near (1,310, 1,320) um, and the workload's worst pins are at the
``tx_clk`` pad (run record 25).

Release 2.1's gates are open in shift, since their test enables force them.
The workload run loads eight contexts over the ring before its packets, so
its average power understates the functional peak. Since release 2.2 the
functional case takes the run's traffic interval, from the start of the
fifth packet sent to the start of the last, where packets follow back to
back. ``make power-traffic`` runs the sign-off command's power check on that
interval alone, and the IR drop script reads its activity.

On r39 the script reads 219.0 mW in shift and 61.0 mW on the traffic
interval at the slow corner, with drops of VDD 1.694%, VSS 1.836% in shift
and VDD 0.309%, VSS 0.345% at 1.25 times the traffic interval (``make
signoff`` of ``54af772``, run record 31). At the typical corner the power
check gives 47.45 mW for the whole run, against release 2.0's 82.0 mW, and
73.04 mW for the traffic interval. The sign-off command's own IR check reads
1.325 mV (0.110%) at the whole run's power.

Model checking
--------------

We checked the replay and ordering rules of the sequence state in two Murphi
models before ``seq_unit`` was written. ``make model`` runs both and fails on
any violation (Debian's rumur, generated C compiled with -O2 -mcx16).
``make model-counterexamples`` reruns the four failures below, and each must
still fail.

.. list-table::
   :header-rows: 1

   * - Model
     - Properties
     - States
     - Time (4 threads)
   * - ``seq_messages``
     - no packet accepted twice; no genuine packet rejected inside the window;
       committed ROC and window follow the accepted packets; no commit of an old
       session over a reloaded context; every packet in flight retires
     - 3,288,316
     - 25 s
   * - ``seq_pipeline``
     - one access a cycle on the sequence memories; every lookup sees the serial
       reference's state; committed state with the waiting commit equals the
       reference; the stale flag matches the ring writes after the context read;
       at most one commit waits; every packet retires and every ring write
       completes
     - 2,312,380
     - 102 s

``seq_messages`` sends one stream's packets through a network that loses and
reorders them, duplicates one and injects one forged packet. The chip holds at
most two packets, and the host reloads the context once. It leaves out:

- full-size numbers. Sequence numbers are 3 bits (0 to 7 stand for 0 to
  65,535), the window 2 bits and the ROC modulo 4, and each session sends
  indices 6 to 9, across one wrap;
- protect, and every context but one (protect uses the same estimate and commit
  without the replay drop);
- the crypto. A tag matches when the packet is genuine, from the session whose
  key was read at lookup, and its estimated index is the one sent;
- timing. Lookup, decision and commit are single steps;
- ring requests closer together than a lookup. A reload is a tag clear, three
  ring writes in any order (two sequence rows, and the key, salt and hash rows as
  one write), then a tag set. Requests are at least 84 ring cycles (about 400
  core cycles) apart, so no lookup spans two of them.

``seq_pipeline`` steps ``seq_unit`` and the sequence memories one core cycle at
a time. It leaves out:

- full-size numbers and contexts. It has two contexts, 2-bit sequence numbers, a
  2-bit window and the ROC modulo 2;
- the tag memory, the key, salt and hash memories, ring reads, statistics,
  resets and the memory test;
- the read at e5. The context read is always at e4, because the second match's
  read at e5 is followed by the same free cycles (e6 to e8) and adds no case;
- lookups closer than 7 cycles, the shortest packet from SSRC word to SSRC word;
- when a packet retires. The tag outcome is free, decisions come in packet order
  at any cycle after e8, and a packet retires once decided and written;
- the rule that a ring write to a sequence row in the cycle of a tag pass or the
  cycle after drops that commit. The model writes a waiting commit before any
  ring write.

Decisions that the models forced:

- The first packet's commit sets s_l to its sequence number, keeps the loaded
  ROC and sets the window to 1. The ordinary rule would leave the window at zero
  when the loaded s_l lies 64 or more above it.
- A ring write marks stale every packet of that context whose context read is
  done and whose tag is undecided, including packets between e5 and e8 of their
  lookup.
- A lookup's committed state includes every commit written after its context
  read. ``seq_unit`` keeps commit entries after the write and chooses at e7.
- A lookup depends on the other packet only if that packet is on the same
  context and undecided at the read. That packet's lookup is then always done,
  because lookups start at least 7 cycles apart.
- At most one commit waits at a time. A waiting commit is written within the two
  cycles of one lookup (e4 and e5), because no third lookup can start while two
  packets are held.
- The host reloads a live context in three steps. It clears the stream's tag
  slot, writes the eleven context rows, and sets the slot. Packets that arrive in
  between are dropped as ``DROP_MISS``.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 30 70

   * - Variant
     - Failure
   * - one-bit generation
     - A packet is looked up, the host clears the tag and writes both sequence
       rows, so the generation flips twice. The packet passes with the old key
       and commits over the new session.
   * - tag entry left valid during a reload
     - After the first sequence row is written an old-session packet is looked
       up. It read after the write, so it is not stale, and it commits over the
       half-written context. This gives the three-step reload rule.
   * - waiting commits consulted at e7 only
     - The earlier packet passes after the later packet's read at e4, and its
       commit is written at e6. At e7 the later packet finds nothing waiting and
       keeps the old data.
   * - stale marked only from e8
     - A ring write lands at e6 to e8, after the read but before the packet's
       record exists, and the packet escapes the stale flag.
