Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below comes with a failing case. The plan was changed for
each one, and a second review did the same for the specification.

A row stays open until the test or run that covers it exists and passes.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A tag table of 256 sets with two ways holds exactly 512 slots, which
       cannot take 512 random SSRCs. In most trials some stream already fails
       to install at 64 to 100 streams.
     - high
     - The tag memory has 1,024 slots, 512 rows of two entries with a 9-bit
       context pointer. Each key has two candidate rows from two hash
       functions, and the host moves entries between them.
     - bench ``capacity``: 512 streams with random SSRCs, traffic on all of
       them with no miss
     - closed
   * - DR-2
     - With AES inside the crypto pass, SHA-1 block 0 waits for AES block 3.
       A 1,200-byte protect packet then takes 1,830 cycles at 16 S-box columns
       and 1,805 to 1,874 at 8, over the 1,800 allowed.
     - high
     - AES works a packet ahead into an 8-block keystream FIFO. SHA-1 gets at
       most 85 cycles a block and the packet switch at most 100.
     - bench ``workload``: back-to-back 1,200-byte packets of both directions,
       1,730 cycles a packet at the 8 columns that ship
     - closed
   * - DR-3
     - Ready cannot turn round in one link cycle. The 16 mA pad takes about
       4.3 ns into 10 pF, so the tx_ready loop uses about 9.5 of 10 ns and
       rx_ready leaves 0.1 to 0.6 ns for the clock tree.
     - high
     - Ready has an 8-word skid. tx_ready is synchronized as an asynchronous
       input. rx_ready is launched beside the rx_clk and rx_ready pads on a
       branch of at most 0.3 ns.
     - bench ``contention`` (8 words after ready falls, both links), and the
       rx_ready output budget at the slow corner in func and mbist
     - closed: the rx_ready register sits on its own short branch of the
       rx_clk mux (run r10), and the whole sign-off run on the final layout
       r32 meets the rx_ready budget at the slow corner in func and mbist
       (+0.224 ns)
   * - DR-4
     - One SSRC unprotected on the inbound leg and protected on the outbound
       leg, or sent to two legs, hits one tag entry, so one context runs with
       the other's key.
     - medium
     - The descriptor carries the direction and a 4-bit leg. The lookup key is
       {leg, direction, SSRC}, and leg and direction are compared exactly.
     - bench ``basic``: one SSRC unprotected on one leg and protected on two
       others, each with its own key; model test and vector case 5
     - closed
   * - DR-5
     - A commit write or a ring access that meets a lookup on a single-port
       context memory pushes the lookup to 10 cycles.
     - medium
     - The lookup has fixed priority on all twelve context memories. A commit
       waits in its tentative register, which lookups consult, and ring
       accesses wait for a free cycle.
     - pipeline model ``seq_pipeline`` (every cycle of two overlapping
       lookups); bench ``contention`` with lookup_cycles 9
     - closed: bench ``ordering`` sweeps ring writes across every cycle of a
       lookup and ring reads across commits, with LOOKUP_MAX at 9
   * - DR-6
     - A reset of one side of a crossing alone breaks it. After link_rst_n
       alone the core sees 23 words in a 16-entry FIFO, the transmit side sends
       old slots again, and a ring reset mid-request writes zeros into a key
       word.
     - high
     - Either side's reset clears a crossing unit as a whole. Each side holds
       valid and ready low until the other side is out of reset, a cut packet
       is dropped, and every reset lasts at least 400 ns.
     - bench ``resets``: each reset alone and all three together in
       mid-traffic at the minimum length, with ring writes checked afterwards;
       bench ``crossings``: each reset alone and all together at 400 ns, swept
       in steps shorter than a core cycle across a receive FIFO word, a
       transmit FIFO word and a ring write with its acknowledge, each followed
       by an access in the first cycle allowed; every bench run from a random
       start
     - closed: ``crossings`` found a ring write that landed across a ring
       reset without making the packet in flight on its context stale, fixed
       in ``ctx_loader`` (runs/10_random_start.rst). The final layout r32
       carries the fix, and the whole sign-off run on it passes every bench
       run on the RTL and on the synthesized and final netlists
   * - DR-7
     - A packet in flight writes its old session's sequence state over a
       context that the ring has just reloaded. The new session then estimates
       ROC 8 and every packet fails its tag.
     - high
     - First a generation bit per context, then a stale flag per packet in
       flight (SR-2).
     - messages model ``seq_messages`` (reload with packets in flight);
       pipeline model ``seq_pipeline`` (ring write in every cycle of a
       packet's life); bench ``reload``
     - closed: bench ``ordering`` reloads with only the sequence rows
       written and sweeps a ring write across every stage of a lookup
   * - DR-8
     - mbist_mode drives A_BIST_EN straight from the pad. That breaks the
       datasheet rule of no access in the cycle around the switch, loses
       write-backs of packets in flight and leaves stale contexts after the
       test.
     - medium
     - mbist_mode is synchronized and traffic drains first. A core register
       switches A_BIST_EN with every memory enable low a cycle on each side,
       and leaving the mode clears every tag entry.
     - bench ``capacity``: memory test entered in mid-traffic and left, no
       lookup hit before the reload; netlist simulation of the memory test
     - closed: the netlist simulation of the memory test passes on all 14
       memories of the final layout r32 and flags each of four injected
       faults in its own memory
   * - DR-9
     - With every register on a chain, the shift clock divider loads scan data
       and stops the shift clocks, and a reset synchronizer on a chain clears
       its domain in mid-shift.
     - low
     - The divider and the test-mode registers stay off the chains, test_mode
       resets the divider to a known phase, and every reset synchronizer is
       bypassed to its pad in test mode.
     - netlist shift simulation through every chain in all four groups
     - closed: the stitched chains leave out the divider and scan enable
       registers, and the netlist shift simulation passes on all eight of the
       final layout r32
   * - DR-10
     - The tag memory's 6.4 to 6.7 ns clock-to-output leaves no room for a bus
       and a compare in the same cycle. With the missing registers added the
       lookup takes 11 cycles, over the 9 allowed.
     - high
     - Every memory read is registered beside its macro. The lookup runs in a
       fixed schedule of 9 edges with the second candidate read in the spare
       cycle.
     - lookup_cycles in every bench run; setup at the slow corner on the tag
       compare to context address path after routing
     - closed: 9 in every bench run, and the whole sign-off run on r32 meets
       setup in every mode and corner (+0.224 ns worst)
   * - DR-11
     - Channels of about 48 um between memory rows cannot carry about 220 nets
       a macro, and Metal5 over a strip cannot be reached because the strip
       blocks Metal1 to Metal4.
     - medium
     - Each channel is sized from its bus count, at least 100 um. Buses run in
       the channels to the central channel, rows share write data and address
       where the writer is the same, and test data comes from a few pattern
       nets a row.
     - global route with no overflow on the designed floorplan, with the
       congestion map
     - closed: global routing of r32 ends with no overflow on any layer
       (7.30 m of wire), and so do the incremental routes after repair and in
       the ECO round. The router writes no congestion report, since no edge
       stays over. Detailed routing ends with no violations. On r23 global
       routing had ended 1,360 tracks over, in the gaps beside the strips
   * - DR-12
     - The pad ring takes about 360 um a side, so the derived die of 2,800 um
       is too small, and the pad table counted 50 signal pads instead of 52.
     - low
     - The derivation gives about 2,960 um at the planned core, and the pad
       table lists 52 signal pads. The outline follows the measured cell area.
     - floorplan check: 72 pads on their sides; die utilization check: at
       least 52.0% on the final layout
     - closed: r32 has its 72 pads on their sides (18 south, 24 east,
       24 west and 6 north in ``make pinout``), and ``make die-util`` reads
       52.41% on its 2,420 um core and 3,140 um die, within the bounds of
       52.0% and 60.0%

Second round, on the specification
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - SR-1
     - A new receive stream has no first-packet state. The host does not know
       the first sequence number, so an estimate from a loaded s_l can pick
       the wrong ROC or call the first packet too old.
     - high
     - An all-zero window marks a context that has accepted nothing. Its first
       packet takes the loaded ROC and its own sequence number with no replay
       check, and its commit sets s_l to that number and the window to 1.
     - model tests of the first packet and vector case 6; ``seq_messages``
       (fresh context after a reload); bench ``rollover``
     - closed
   * - SR-2
     - The one-bit generation returns to its old value after two ring writes.
       A host that writes both sequence rows while a packet is in flight gets
       that packet's commit accepted over the new context.
     - high
     - Every packet in flight carries a stale flag. A ring write to any context
       row of its stream after its context read sets the flag, and a stale
       packet is dropped, never commits and gives no tentative state.
     - ``seq_messages`` passes and its generation-bit variant fails
       (``make model-counterexamples``); ``seq_pipeline``; bench ``reload``
     - closed
   * - SR-3
     - Two keys that share a candidate row and the 17-bit check both match
       partially. If only the first match is read, its full SSRC check fails
       and the second key's packets miss.
     - medium
     - The lookup reads the first and second partial matches and checks the
       full SSRC of each. The host keeps at most two partial matches across a
       key's two rows.
     - model test of a false partial match; bench ``basic`` (two keys with the
       same row and check)
     - closed
   * - SR-4
     - A reset while a packet is being sent leaves it unterminated, and the far
       end joins its first half to the next packet.
     - medium
     - tx_last high with tx_valid low tells the far end to discard its
       unfinished packet. The chip shows it during a link or core reset and
       until its first descriptor after release, and takes the same signal on
       receive.
     - bench ``resets`` (abort seen during every reset); bench ``drops``
       (receive aborts); bench ``backpressure`` (receive aborts with rx_ready
       low and the receive FIFO full)
     - closed
   * - SR-5
     - Asserting a reset asynchronously can change a memory wrapper's enable
       and address in mid-cycle and write into a row.
     - high
     - reset_sync takes in assertion and release on the clock it serves, so
       no register driving a memory changes between clock edges.
     - bench ``resets`` (memory rows read back after resets in mid-write);
       reset synchronizer unit bench
     - closed
   * - SR-6
     - One scan_en pad cannot switch four staggered groups in the same scan
       cycle. Scan inputs may change up to 20 ns into a cycle, so two groups
       capture one edge early and miss their last shift.
     - medium
     - test_clocks samples scan_en once and passes it from group to group on
       the falling edge of each group's own clock, so every group makes the
       same number of shifts.
     - netlist shift simulation through every chain; test clock unit bench;
       shift and capture timing
     - closed: in the netlist simulation of r32 scan_en falls 15 ns into the
       last load cycle, and every group makes 1,223 shifts and one capture

Third round, on the receive abort change
---------------------------------------

Release 1.1 changes the receive FIFO's entries so that no receive abort is
lost (doc/interface.rst, Abort). The change was reviewed in the same way
before its RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - AR-1
     - Two aborts inside one period of rx_ready low, each ending a packet
       begun in that period, with the skid used up. The FIFO has one entry
       left after the skid, so the second abort is lost, the next descriptor
       becomes a word of the aborted packet, and the good packet after it is
       dropped too.
     - high
     - While rx_ready is low an abort takes no entry of its own. link_rx
       holds it and writes it with the next word, or alone once rx_ready is
       high again, and pkt_rx reads such an entry twice.
     - bench ``backpressure``: two and three aborted packets in one period
       with the skid used up and a good packet at once after them; it fails
       on release 1.0's RTL (run record 18)
     - closed
   * - AR-2
     - Writing a held abort alone as soon as the FIFO has room spends the
       entries that the skid's words need. With words and aborts alternating,
       8 words and 9 aborts in one period need 17 entries, and 9 are left.
     - high
     - A held abort is written alone only while rx_ready is high, so a low
       period fills at most one entry for each word.
     - bench ``backpressure``: a period in which the good packet starts
       inside the skid after aborted ones
     - closed
   * - AR-3
     - An abort merged with a one-word packet whose descriptor is 0 would read
       as a lone abort, and the one-word packet's ``DROP_FRAME`` would be lost.
     - low
     - The merged entry sets data bit 0 when last is high. A one-word packet
       is dropped whatever its data.
     - bench ``backpressure``: one-word packets with descriptors 0x0000 and
       0x9029 behind held aborts; a copy of the RTL without the bit 0 set
       loses the first (run record 18)
     - closed
   * - AR-4
     - On the ECO layout a new gate on rx_ready's pad net slowed the output
       to -0.297 ns of slack, and rx_ready, launched from its early clock
       branch, broke hold at the new register by 0.245 ns.
     - high
     - The new gates take rx_ready from a branch of its buffer tree that does
       not lead to the pad, and abort_held's next state passes a delay cell.
     - sign-off slack on the ECO layout (run record 22)
     - closed

Fourth round, on the 8.0 ns core period
----------------------------------------

Release 2.0 runs the core at 8.0 ns on release 1.1's RTL, die and pinout. The
plan (specification, `Core period`) was reviewed against the requirements with
the budgets that the period touches worked again: SRAM reads, the AES round,
the lookup, every crossing bound against the 10 ns link and 40 ns ring clocks,
FIFO depth and skid, reset lengths, the test modes, clock trees, power and IR
drop.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - CR-1
     - ``func.sdc`` sources ``core_period.tcl``, which reads ``design.json``
       beside it. The hand-off copies in the views folder stand alone, so
       they fail to load there, and the timing models and the view check
       fail with them.
     - high
     - The views rule writes each SDC with the core period set as a value.
     - ``make views`` and ``make views-check`` in ``make signoff``
     - closed
   * - CR-2
     - ``rx_data`` also drives the scan input of each chain's first flop in
       ``core_clk``. Under the core-period bound of the link crossing, r32's
       worst such wire had +0.28 ns at 8.51 ns, so about -0.23 ns at 8.0 ns,
       while shift-mode hold at the fast corner needs delay on the same wire.
       On r33 setup kept +0.002 ns and shift hold missed by 0.054 ns.
     - high
     - These wires carry no data in func and mbist, where the scan enables
       are held low, so they are held to one ``rx_clk`` period instead; every
       path from ``rx_data`` into ``core_clk`` ends at such a pin.
     - sign-off slack on r34, setup +0.061 ns and hold +0.137 ns (run
       record 24)
     - closed
   * - CR-3
     - With ideal clocks the SRAM read to its register beside the macro
       keeps about 0.23 ns at 8.0 ns. A macro clocked later than its read
       registers by the tree's skew of about 0.23 ns, with the slower clock
       edge's added clock-to-output, leaves about -0.05 ns. Nothing in the
       flow puts a macro's clock ahead of its read registers.
     - high
     - None in the flow. The timing repair after the tree and the routed
       round work on these paths with sign-off's extraction.
     - sign-off slack on r34: the worst setup path of func is an SRAM read
       at +0.061 ns (run record 24)
     - closed
   * - CR-4
     - The netlist benches of memory BIST and the reset check and six unit
       benches had 8.51 ns written in, so the FIFO unit test never ran at the
       4 to 5 ratio of core to link clock that ships.
     - medium
     - Every one of them takes the period from ``design.json``; the benches
       whose result depends on the clock ratio run at 8.0 and 8.51 ns.
     - unit benches, ``make mbist-sim``, ``make reset-xcheck``
     - closed
   * - CR-5
     - At 8.0 ns the core clock is exactly 4 to 5 of the link clock and 1 to
       5 of the ring clock, and every run used bench seed 1, so every run saw
       the same few phases. The ring reset sweep of ``crossings`` steps by
       one core period, so each reset lands at the same point of a core
       cycle.
     - medium
     - Every run has its own bench seed, which moves each clock's start, and
       ``crossings``, ``ordering`` and ``resets`` also run at 8.51 ns, the
       slower grade's period, where the phases drift.
     - sign-off bench (run record 23)
     - closed
   * - CR-6
     - The interface, the constraints notes, the integration notes and the
       pin table still gave 117.5 MHz or 8.51 ns for the core clock, and the
       link's share of a packet in core cycles grew from about 710 to 760.
     - medium
     - The documents give 8.0 ns and the figures that follow from it.
     - this review
     - closed
   * - CR-7
     - The plan cited a layout and a run record that were not yet in the
       run table.
     - medium
     - Run record 24 and the run table's rows r33 and r34.
     - run record 24
     - closed
   * - CR-8
     - The record of sign-off figures held only the 117.5 MHz layout's, so a
       release run would compare the new layout with them.
     - low
     - The sign-off run of the 2.0 layout is recorded under
       ``tevel_chip_125``.
     - ``runs/signoff.csv``
     - closed
   * - CR-9
     - The raw reset wire's bound of one core period does not put all
       synchronizers of one reset in the same core cycle: a release 4 ns
       before an edge reaches a near synchronizer at that edge and a far one,
       7.5 ns away, at the next.
     - low
     - The constraints notes now say that the synchronizers of one reset
       leave reset at most one core cycle apart. The FIFOs and the ring
       handshake wait for both sides' alive flags or level handshakes, so
       either order is safe. With the ring-side synchronizer a cycle late,
       the host's four idle ring cycles after a ring reset have no cycle to
       spare.
     - unit bench ``reset_skew_tb``: each synchronizer of each reset pad one
       cycle early and one late, from idle and in mid-traffic, at 8.0 and
       8.51 ns, 46 cases pass; it fails on copies of the RTL with one more
       ring reset stage or with the link reset taken from one pad only
     - closed

Fifth round, on the clock gates of release 2.1
-----------------------------------------------

Release 2.1 gates the clocks of the register banks that hold their value
(specification, `Clock gating`). The gating plan was reviewed across the whole
design before the RTL changed: enable timing at 8.0 ns at each gate's own
clock pin, the gates in shift and capture, resets, the registers that the
crossings and the register ring read, the SRAM read registers, the clock
trees, the mutant bars, equivalence and IR drop in shift. The review found
four faults; the routed layout showed a fifth (GR-5).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - GR-1
     - The scan stitch balances the four scan groups by moving units onto
       another group's clock mux. On release 2.0 it moved 16 read register
       bits of ``u_ctx_salt0``, 13 of ``u_ctx_seq0`` and ``rdata[11]`` of
       ``u_ctx_key0``, whose macro stayed on group 2's tree, 0.33 ns later
       than that register. That was the release's closest path (+0.061 ns).
       With gated read registers a whole 64-bit bank moves with its gate.
     - serious
     - The stitch keeps every unit that holds an SRAM's read registers in
       the SRAM's group. The clock tree step then moves each SRAM's clock
       pins up the tree of its own read registers, to a net that leads them.
     - ``make clock-tree``: each SRAM against the earliest of its read
       registers, every mode and corner; it fails on release 2.0's layout,
       where all 14 SRAMs are 12 to 179 ps late
     - closed
   * - GR-2
     - A gated read register whose enable is stuck at 1 loads every cycle,
       which is release 2.0's RTL: the macro output changes only on a read,
       so the two differ only between a reset and the first read, and no
       chip port shows it. The mutant bars have one draw of margin.
     - moderate
     - The read registers are gated all the same (3.7 mW). The unit bench
       ``sram_tb`` checks that the read register holds through a write after
       reset, and the mutant draw was run on the 2.1 RTL.
     - ``sram_tb`` (seen to fail on the mutant); sign-off mutants
     - closed
   * - GR-3
     - The netlist scan simulation compares each flop's captured value but
       takes its clock pin as given, so a gate stuck closed in capture passes
       (its flops keep the value they held). With 2.1 most of the core's
       flops sit behind gates.
     - minor
     - The bench reads each gate's enable and test enable before the capture
       edge and requires that the flops behind it were clocked exactly when
       either was high, and that every ungated flop was clocked.
     - ``make scan-sim``; run record 26 (fails on netlists with one gate's
       enable tied either way)
     - closed
   * - GR-4
     - The sign-off configuration names the FIFO storage registers
       (``u_rx_fifo.memory*``, ``u_tx_fifo.memory*``) and the loader's
       request registers in its crossings list, and a name that matches
       nothing fails the crossings check. Per-entry gates written in
       generate blocks would rename them.
     - minor
     - The FIFO entries are registers of their own generate blocks,
       ``g_entry[i].entry``, since one array written on 32 gated clocks reads
       as a memory that the sign-off rtl check cannot map. The crossings list
       names them in the same commit; the loader's registers keep their
       names.
     - sign-off crossings and rtl (run record 28)
     - closed
   * - GR-5
     - Found on the routed layout r36, after the review: the clock tree
       step set each SRAM's lead over its read registers at the slow corner
       from placement estimates. The read registers of ``u_ctx_hash2`` hang
       on a gate copy and four inverters, which take 4.3 times as long at the
       slow corner as at the fast one, while the SRAM's own buffers take 2.5
       times as long. Routed, that SRAM led by 14 ps at the slow corner and
       came 59 ps after its read registers at the fast one.
     - moderate
     - The ECO stage measures every SRAM's lead in both functional scenes
       with the sign-off extraction, takes out the SRAM's delay buffers and
       then delays the gate branch of the earliest read registers, within
       the skew limit (``flow/eco.tcl``, SRAM CLOCK LEADS).
     - ``make clock-tree`` (fails on r36, passes on r37: all 14 SRAMs 31 to
       250 ps ahead in every mode and corner; run record 29)
     - closed

Sixth round, on the bench fixes of release 2.1
----------------------------------------------

Release 2.1 fixes three faults of the bench itself: the transmit link judged
before the power-up reset reaches it, the resets test comparing a cut write
with the wrong memory's row, and a memory test whose length the specification
did not give. The bench diff was read against the specification's Resets and
Memory test mode sections and against the RTL's reset synchronizers, looking
for any judgement that the fixes skip but the specification fixes. The 40 ns
window, the ring and receive checks and the resets fix were found sound (run
record 30). Two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - BR-1
     - The first version of the memory test exit check allowed one edge
       early or late at each crossing whose edges come within 4 ns. At
       8.0 ns a ring cycle is exactly 5 core cycles, so in sign-off's
       memory_faults run every request meets the core edge 0.52 ns later and
       the window was the nominal rx_ready rise plus or minus 10 ns. A test
       1 cycle short, 1 long or 2 long (FLUSH timer 5 or 7, RAMP_OFF timer
       5) passed the bench.
     - moderate
     - Simulation has no insertion delays, so the bench takes every count
       exactly and the tolerance stays a note on the chip in the
       specification. Each BIST pass also sends one STATUS read aimed just
       before or just after the end of the test.
     - memory_faults: the RAMP_OFF timer 2 long is caught from all 21 bench
       seeds at both periods, and so is the draw's mutant at 8.0 ns. A test
       1 cycle long is caught from 19 of 21 seeds at 8.0 ns, 1 cycle short
       from 14, since reads land on whole ring cycles and rx_ready moves in
       10 ns steps
     - open for one cycle (``bench_bist_length_one_cycle``)
   * - BR-2
     - ``power_up`` never sets ``link_idle_check``, so the transmit abort and
       rx_ready low that the Resets section fixes from 40 ns after the pins
       fall are not judged during the power-up reset. This is older than the
       fixes, and no RTL fault was found that only the power-up reset would
       show.
     - minor
     - None in this release, whose bench changes are limited to the three
       listed faults. The next bench judges the power-up reset as it does
       every later one.
     - every later reset is judged, in resets, crossings and memory_faults
     - open (``bench_power_up_reset_unjudged``)

How the states were taken
-------------------------

- Bench runs on the RTL, all twelve passing in the sign-off command's bench
  check on the final layout r32, and again on its synthesized and final
  netlists. The ``backpressure`` run fills the receive FIFO behind a held
  transmit link and then repeats a receive abort while rx_ready is low, so
  that the later aborts meet a full FIFO. For release 1.1 it also sends two
  and three aborted packets inside one period of rx_ready low with the skid
  used up, each followed at once by a good packet (run record 18). The ``ordering`` run also sweeps the
  end of a dependent packet across the tag decision of the packet before it,
  past a wrap, so that its keystream starts in each cycle around the
  resolution of its index.
- ``make model`` (both models pass) and ``make model-test`` (36 tests pass).
- Timing, routing and scan states from the whole sign-off run on the final
  layout r32 (commit 1d624b7), which gives SIGNOFF PASS, its flow logs, the
  run records, and the steps of ``make signoff`` on it (``make die-util``,
  ``make scan-sim``, ``make mbist-sim``).
