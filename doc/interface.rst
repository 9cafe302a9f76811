Tevel-SRTP interface
====================

Tevel-SRTP sits between the gateway's media processor and its network FPGA. It
takes RTP packets on a 16-bit receive link, protects or unprotects them for one of
512 streams, and sends the result on a 16-bit transmit link. A host loads stream
contexts and reads statistics through a two-bit register ring. This note gives
what is seen at the pins and in the ring registers, in enough detail to verify
the chip from outside.

Pins
----

All signal pads are 3.3 V I/O cells. Inputs use the kit's input pad and outputs
its 16 mA output pad.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Pin
     - Dir
     - Side
     - Function
   * - ``rx_clk``
     - in
     - west
     - Receive link clock, 100 MHz, from the FPGA. Also the transmit link clock.
   * - ``rx_data[15:0]``
     - in
     - west
     - Receive word. Scan inputs of chains 0 to 7 on bits 7:0 in test mode.
   * - ``rx_valid``
     - in
     - west
     - Receive word valid.
   * - ``rx_last``
     - in
     - west
     - Last word of a packet, or with ``rx_valid`` low an abort.
   * - ``rx_ready``
     - out
     - west
     - Flow control toward the FPGA, with an 8-word skid.
   * - ``tx_clk``
     - out
     - east
     - ``rx_clk`` forwarded with the transmit data.
   * - ``tx_data[15:0]``
     - out
     - east
     - Transmit word. Scan outputs of chains 0 to 7 on bits 7:0 in test mode.
   * - ``tx_valid``
     - out
     - east
     - Transmit word valid.
   * - ``tx_last``
     - out
     - east
     - Last word of a packet, or with ``tx_valid`` low an abort.
   * - ``tx_ready``
     - in
     - east
     - Flow control from the FPGA, asynchronous to ``rx_clk`` at the chip.
   * - ``core_clk``
     - in
     - south
     - Core clock, 125 MHz (8.0 ns), or 117.5 MHz in the slower grade. Test clock (100 MHz) in scan modes.
   * - ``core_rst_n``
     - in
     - south
     - Core reset, active low.
   * - ``link_rst_n``
     - in
     - south
     - Link reset, active low.
   * - ``ring_rst_n``
     - in
     - south
     - Ring reset, active low.
   * - ``ring_clk``
     - in
     - south
     - Register ring clock, 25 MHz.
   * - ``ring_in[1:0]``
     - in
     - south
     - Ring request symbols.
   * - ``ring_out[1:0]``
     - out
     - south
     - Ring response symbols.
   * - ``test_mode``
     - in
     - south
     - Scan test mode. Low in normal use.
   * - ``scan_en``
     - in
     - south
     - Scan shift enable. Low in normal use.
   * - ``mbist_mode``
     - in
     - south
     - Memory test mode request. Asynchronous.

The chip has no other signal pins. Six VDD and six VSS core supply pads and
four pairs of I/O supply pads complete the 72 pads.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - at least 8.0 ns (125 MHz grade) or 8.51 ns (117.5 MHz grade)
     - asynchronous to the others
   * - ``rx_clk``
     - 10 ns
     - asynchronous to the others, forwarded as ``tx_clk``
   * - ``ring_clk``
     - 40 ns
     - asynchronous to the others

Every clock must run whenever its reset is released, and during the whole
minimum reset length, because every reset is taken in synchronously. Only
``ring_clk`` may stop, while ``ring_rst_n`` is held after its minimum length,
and it must run for the minimum length again before the release.

Link framing
------------

Both links carry packets as 16-bit words. The first word of a packet is its
descriptor, and the packet bytes follow two to a word, first byte in bits 15:8.
For an odd byte count the low byte of the last word is zero on transmit and
ignored on receive. ``last`` is high with the final word and low on every other.

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - ``dir``
     - 1 protect (RTP in, SRTP out), 0 unprotect (SRTP in, RTP out)
   * - 14:11
     - ``leg``
     - Leg number, part of the stream key
   * - 10:0
     - ``length``
     - Packet bytes that follow the descriptor

A word is transferred in every cycle of the link clock in which ``valid`` is
high. Ready is flow control with an 8-word skid. A receiver lowers ready while it
still has room for 8 more words, and the sender must stop within 8 words after
ready falls at its own pins. The receiver never discards a word that arrives
within that allowance.

* On the receive link the chip lowers ``rx_ready`` when its receive FIFO has
  fewer than 12 free entries, so the FPGA's 8 words fit with margin for the
  pointer synchronization. The skid is counted at the chip's pins. After the
  rising edge of ``rx_clk`` that launches ``rx_ready`` low, the chip takes at
  most 8 more words, one at each of the next 8 rising edges. An FPGA that
  samples ``rx_ready`` on its own rising edge therefore sends at most 7 words
  after the edge at which it sees ``rx_ready`` low.
* On the transmit link the chip synchronizes ``tx_ready`` to ``rx_clk`` and sends
  at most 8 words after the edge at which ``tx_ready`` is first seen low at the pin.

Receive lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Legal ``length``
     - Output ``length``
   * - protect
     - 12 to 2,036
     - input + 10 (the tag is appended)
   * - unprotect
     - 22 to 2,046
     - input - 10 (the tag is removed)

The transmit descriptor echoes ``dir`` and ``leg`` and gives the output length.
A packet is sent only whole. Dropped packets leave no trace on the transmit link,
and each drop increments one statistics counter, except a packet that a link
reset clears from the receive FIFO.

Abort
~~~~~

``last`` high with ``valid`` low is an abort. It tells the receiver to discard
the packet it has not yet received in full.

* The chip drives the transmit abort while the link side is in reset (either
  ``link_rst_n`` or ``core_rst_n``) and from the release until it sends its first
  descriptor. The FPGA discards its partial packet and, because the chip was
  reset, starts its own next transmission with a descriptor.
* An abort on the receive link discards the packet being received. It counts as
  ``DROP_ABORT`` if any word of that packet had arrived, unless the packet has
  already counted as ``DROP_FRAME``.
* The FPGA may send a receive abort at any time, also while ``rx_ready`` is low,
  and any number of them. An abort carries no word and does not count against
  the skid. A marker held high for several cycles is one abort, and an abort
  with no packet in progress is ignored, so repeating the same abort does no
  harm. Every abort that ends a packet is honoured, and the word after it is
  taken as the descriptor of the next packet.

The receive FIFO holds three kinds of entry, each of 18 bits {abort, last,
data}. While ``rx_ready`` is high an abort is written as an entry of its own.
While ``rx_ready`` is low it takes no entry: the chip holds it and writes it
with the next word, or as an entry of its own once ``rx_ready`` is high again.
Aborts that arrive while one is held are the same abort, since no word came
between them. A low period therefore fills at most one entry for each word of
the skid, and no abort or word is lost.

.. list-table:: Receive FIFO entries
   :header-rows: 1

   * - Entry
     - abort
     - last
     - data
   * - word
     - 0
     - ``rx_last``
     - ``rx_data``
   * - abort
     - 1
     - 1
     - 0
   * - abort, then a word
     - 1
     - ``rx_last``
     - ``rx_data``, with bit 0 set when ``rx_last`` is high

A one-word packet is dropped whatever its data, so setting its bit 0 keeps the
third kind apart from the second. The core reads an entry of the third kind in
two steps. If a packet is in progress, or words are being discarded, the first
read takes the abort and leaves the entry in the FIFO. The next read, with no
packet in progress, takes the word as a descriptor.

Packet processing
-----------------

The chip follows the Secure Real-time Transport Protocol (RFC 3711) with the
default transforms: AES-128 counter mode (section 4.1.1) and HMAC-SHA1 with an
80-bit tag (section 4.2). The host loads session keys, not master keys, so key
derivation (section 4.3) stays outside the chip. The RTP header must have
version 2. The header length is 12 bytes plus four per CSRC, plus the extension
(4 bytes and four per extension word) when X is set. Packets leave in the
order in which they arrived.

.. list-table:: Stream transforms
   :header-rows: 1

   * - Step
     - Protect
     - Unprotect
   * - Index
     - from the sender's ROC and sequence number
     - ROC estimated from the sequence number
   * - Replay check
     - none
     - 64-packet window
   * - Encryption
     - payload XOR keystream
     - payload XOR keystream after the tag matches
   * - Authenticated bytes
     - header and ciphertext, then ROC
     - bytes 0 to L-11, then ROC
   * - Output
     - input with encrypted payload, then the 10-byte tag
     - header and plaintext, without the tag
   * - Commit
     - when the tag is made
     - when the tag matches

The keystream block j is AES(key, IV + j) with IV = (salt << 16) XOR
(SSRC << 64) XOR (index << 16). The tag is the first 10 bytes of
HMAC-SHA1 over the authenticated bytes followed by the ROC in network order. The
host loads the HMAC inner and outer states, which are the SHA-1 chaining values
after one block of (key XOR ipad) and (key XOR opad).

Index and replay
~~~~~~~~~~~~~~~~

Each context holds the ROC, the highest sequence number s_l and a 64-bit
replay window. Bit k of the window is set when index (ROC * 65536 + s_l - k)
has been accepted.

* The ROC estimate v follows RFC 3711 section 3.3.1. If s_l < 32,768, v is
  ROC - 1 when seq - s_l > 32,768 and ROC otherwise. If s_l >= 32,768, v is
  ROC + 1 when s_l - 32,768 > seq and ROC otherwise. The index is v * 65536 + seq.
* An all-zero window means that no packet has been accepted yet. The first
  packet then uses the loaded ROC and its own sequence number, with no replay
  check. Its commit keeps the loaded ROC, sets s_l to its sequence number and
  sets the window to 1. The host can therefore load ROC, s_l and window as
  zero for a new stream whose first sequence number it does not know.
* Unprotect only: with h = ROC * 65536 + s_l, an index above h is new. Otherwise
  d = h - index, and the packet is dropped as ``OLD`` if d >= 64 or as ``REPLAY``
  if window bit d is set.
* Commit: for an index above h the window shifts left by (index - h) and bit 0 is
  set, and ROC and s_l take the packet's values. Otherwise bit d is set.

Protect streams use the same estimate, so the ROC advances when the sender's
sequence number wraps.

Drop reasons
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Cause
   * - ``DROP_FRAME``
     - illegal length, or ``last`` on another word than the length gives
   * - ``DROP_HEADER``
     - RTP version not 2, or the header runs past the payload's end
   * - ``DROP_MISS``
     - no loaded context has the stream's leg, direction and SSRC
   * - ``DROP_REPLAY``
     - unprotect index already accepted
   * - ``DROP_OLD``
     - unprotect index 64 or more below the highest
   * - ``DROP_AUTH``
     - unprotect tag mismatch
   * - ``DROP_STALE``
     - a ring write reached the packet's context while it was in flight
   * - ``DROP_ABORT``
     - receive abort or a reset cut the packet

A packet that meets several causes counts once, under the first that applies in
this order: ``DROP_FRAME``, ``DROP_HEADER``, ``DROP_MISS``, ``DROP_REPLAY`` or
``DROP_OLD``, ``DROP_STALE``, ``DROP_AUTH``. A packet cut by an abort or by a
link or core reset counts as ``DROP_ABORT`` (a core reset then clears the
counters too). A packet cut by a link reset counts nothing more if it has
already counted as sent, and nothing at all if the core had not begun to read
it.

An abort that arrives while the chip discards the words of a packet, after a
descriptor of illegal length or after a packet that reached its length without
``last``, ends the discard and counts nothing, because that packet has already
counted as ``DROP_FRAME``. A header fault is judged when the packet ends, so a
packet with a bad header that an abort cuts counts as ``DROP_ABORT``.

A packet whose ``last`` comes early ends at that word. A packet whose ``last`` is
missing ends at the word that its length gives, and the words up to the next
``last`` are discarded with it.

Contexts
--------

A stream's key is {leg, dir, SSRC}. Its context pointer (0 to 511) selects the
same row in eleven context memories. The tag memory finds the pointer.

.. list-table:: Context memory rows
   :header-rows: 1

   * - Select
     - Memory
     - Row content (bit 63 first)
   * - 0
     - ``key0``
     - key[127:64]
   * - 1
     - ``key1``
     - key[63:0]
   * - 2
     - ``salt0``
     - salt[111:48]
   * - 3
     - ``salt1``
     - salt[47:0], SSRC[31:16]
   * - 4 to 8
     - ``hash0`` to ``hash4``
     - {inner[159:0], outer[159:0]} as 320 bits, ``hash0`` the top 64
   * - 9
     - ``seq0``
     - ROC[31:0], s_l[15:0], SSRC[15:0]
   * - 10
     - ``seq1``
     - replay window[63:0]
   * - 11
     - ``tag``
     - {slot1[31:0], slot0[31:0]}

.. list-table:: Tag slot
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30
     - dir
   * - 29:26
     - leg
   * - 25:17
     - context pointer
   * - 16:0
     - check = SSRC[31:15]

Each key has two candidate tag rows:

* row_a = SSRC[8:0] XOR SSRC[17:9] XOR {dir, leg, 0000}
* row_b = SSRC[26:18] XOR {SSRC[31:27], 0000} XOR {0000, leg, dir}, replaced by
  row_b XOR 1FF (hex) when it equals row_a.

To reload a live context the host clears the stream's tag slot, writes the
context rows and then sets the slot again. Packets of the stream that arrive in
between are dropped as ``DROP_MISS``.

The host places a stream in a free slot of either row and may move another
stream to its other row to make room, which lets 512 streams fit in the 1,024
slots. A lookup matches a slot when valid, dir, leg and check agree. The chip
takes the matching slots in the order row_a slot 0, row_a slot 1, row_b slot 0,
row_b slot 1, reads the contexts of the first two, and accepts the first of
them whose full SSRC agrees.
The host must keep at most two slots, across a key's two rows, that match the key
in dir, leg and check. A key with no such context is a miss.

Lookup latency
~~~~~~~~~~~~~~

The lookup takes 9 core cycles, from the cycle in which the word that completes
the SSRC stands in the core's receive register, delivered by the receive FIFO,
to the cycle in which key, salt and index are registered at the AES inputs.
``LOOKUP_MAX`` records the worst case since reset. A packet dropped as
``DROP_FRAME``, ``DROP_HEADER`` or ``DROP_ABORT`` may or may not have made a
lookup. Lookups have priority on every context memory. Commit writes and ring
accesses wait for a free cycle.

Register ring
-------------

The ring runs on ``ring_clk``. ``ring_in`` is sampled and ``ring_out`` launched
on its rising edge. A frame is 84 bits sent as 42 two-bit symbols, bits 83:82
first, with the more significant bit on wire 1. The idle symbol is 00.

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 83:82
     - 11 (start)
     - 11 (start)
   * - 81:80
     - op: 00 register read, 01 register write, 10 memory read, 11 memory write
     - status: 00 done, 01 error, 10 aborted by a core reset
   * - 79:64
     - address
     - address as received
   * - 63:0
     - write data, zero for reads
     - read data, or the write data as received

A memory address has the memory select in bits 15:12 and the row in bits 8:0. A
register address is in bits 7:0. The host sends one request at a time and waits
for its response. A request whose start symbol the chip samples before the
``ring_clk`` edge that launches the previous response's last symbol is ignored.
One sampled at that edge or later is taken.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 00
     - ``ID``
     - read
     - 5445_5645_4C53_0001 (hex)
   * - 01
     - ``STATUS``
     - read
     - bit 0 memory test mode seen, 1 drained, 2 BIST running, 3 BIST done,
       4 BIST fail, 5 tag clear running, bits 29:16 failing memories (select
       0 to 11, then 12 and 13 for the packet buffers). Outside memory test
       mode bits 0, 1, 2 and 5 are low. Bits 3, 4 and 29:16 keep the last
       test's result until a core reset, and bits 3 and 4 clear when a test
       starts.
   * - 02
     - ``BIST_START``
     - write
     - starts the memory test; error unless drained and idle in memory test mode
   * - 03
     - ``CONTROL``
     - write
     - bit 0 clears the statistics
   * - 08
     - ``PROTECTED``
     - read
     - protect packets sent
   * - 09
     - ``UNPROTECTED``
     - read
     - unprotect packets sent
   * - 0A to 11
     - ``DROP_FRAME`` to ``DROP_ABORT``
     - read
     - drops, in the order of the drop table
   * - 12
     - ``LOOKUP_MAX``
     - read
     - worst lookup latency in core cycles

Counters are 32 bits wide and saturate. A protect or unprotect packet counts
when its last word enters the transmit FIFO. Core reset and ``CONTROL`` bit 0
clear the counters. ``LOOKUP_MAX`` is cleared only by a core reset, not by
``CONTROL``.

These give an error response, with zero data for a read and the write data as
received for a write: reading a write-only register, writing a read-only one,
a register address above FF (hex), a memory select above 11 and a row with
bits 11:9 set. An unknown register gives an error response.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookup and commit write on one context memory
     - The lookup goes first. The commit waits in its tentative register, which
       later lookups read in place of the memory.
   * - Lookup and ring access
     - The lookup goes first. The ring access waits for a free cycle after any
       waiting commit.
   * - Ring write to a context row (select 0 to 10) with a packet of that
       stream in flight
     - A write that comes before the packet's tag decision marks it stale. It
       never commits and gives no tentative state to later packets, and later
       packets use the new context. This holds for any number of writes. A stale
       packet is dropped as ``DROP_STALE``, except a protect packet that had
       already started to stream out, which is sent whole because part of it has
       left. A write after the tag decision leaves the packet sent and its commit
       made, except in the sequence row case below. A write to a tag row makes no
       packet stale.
   * - Ring write to a tag row during a lookup of that row
     - The order is free. The lookup sees either the old or the new row.
   * - Two packets of one stream in flight
     - The second packet is checked against the first one's tentative state and
       against the committed state. The first one's tag decides which applies.
   * - Lookup in the first cycle after a core reset
     - Served against the memories as they are. Contexts survive every reset.
   * - Memory test request with packets in flight
     - Packets already taken from the receive FIFO finish and are sent. The chip
       takes no new packet, so ``rx_ready`` falls when the FIFO fills.
   * - Memory read or write while memory test mode is seen, which includes the
       test itself and the tag clear
     - Error response, no access.
   * - Ring write to a sequence row in the cycle of a packet's tag pass on
       that context, or the cycle after
     - The packet's commit is dropped and the host's data stays.
   * - Commit write and ring write queued in the same cycle
     - The commit lands first, then the ring write.

Memory test mode
----------------

The tag memory holds random data at power-up. Before the first packet the host
must clear it, either by writing zero to all 512 tag rows or by entering and
leaving memory test mode, which writes zero to every tag row.

``mbist_mode`` high requests the memory test. The chip stops taking packets,
finishes those it holds and then sets ``STATUS`` bit 1. ``BIST_START`` then
runs a March C- test on all 14 memories at once, and ``STATUS`` gives the result.
When ``mbist_mode`` falls the chip clears every tag slot before it takes packets
again. The test overwrites every context, so the host must reload them.

Memory test timing
~~~~~~~~~~~~~~~~~~

The test and the tag clear have fixed lengths, counted in rising edges of
``core_clk`` at the pins.

* A ring request reaches the core at the first ``core_clk`` edge after the
  ``ring_clk`` edge that comes two cycles after the one that takes the
  request's last symbol. That ``core_clk`` edge is edge 0 of the request.
* A write to ``BIST_START`` starts the test at its edge 4, where ``STATUS`` bit
  1 falls and bit 2 rises. The test takes 5,135 cycles, so bit 2 falls and bits
  1 and 3 rise at edge 5,139.
* A ``STATUS`` read returns the bits as they stand after its own edge 2.
* The chip sees ``mbist_mode`` low at the second ``core_clk`` edge after it
  falls at the pin. If it falls during a test, the test runs to its end, and
  the chip sees it low at the edge at which ``STATUS`` shows the test done.
* The tag clear and the return to traffic take 518 cycles. The chip takes the
  first entry of the receive FIFO 518 cycles after the edge at which it sees
  ``mbist_mode`` low.
* Memory test mode is seen, and ``STATUS`` bit 0 is set, until edge 516 after
  the edge at which the chip sees ``mbist_mode`` low. A memory access whose
  edge 0 comes 514 or more cycles after that edge is carried out, and an
  earlier one is refused.
* A read of the receive FIFO reaches ``rx_ready`` at the fourth ``rx_clk``
  rising edge after the ``core_clk`` edge that makes it. ``rx_ready`` rises
  there if the read leaves 12 free entries.

Each count takes a crossing at the first edge of the receiving clock after the
sending clock's edge, and simulation without delays gives exactly these
counts. On the chip, where an edge of the receiving clock comes within 4 ns of
the sending edge at the pins, on either side, a crossing may be taken one edge
earlier or later, because the clocks' insertion delays differ and the
synchronizer can resolve either way.

Resets
------

Each reset is asynchronous at its pin and taken in synchronously by every clock
that it reaches, both when it is asserted and when it is released. A reset must
be held low for at least 400 ns, with every clock running. That covers three
stages of the slowest clock (``ring_clk``) and the return of each handshake.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - Clears the core logic, the statistics, both link FIFOs and the ring's
       request handshake. Packets in flight are dropped, tentative state is lost,
       the transmit link shows an abort, and a pending ring request is answered
       with status 10 (with the write data for a write, zero for a read). Status
       10 comes when the reset reaches the handshake before the core's
       acknowledge has returned to the ring side, so the request may have been
       carried out or not, never in part, and the host reads back what it needs.
       A request whose acknowledge had returned is answered as usual. A packet
       commits at its tag decision, before its last word is sent. Unless a ring
       write has dropped the commit (see `Requests that meet`_), a packet sent
       whole has therefore committed, and so has a protect packet of which a
       word of the tag left the chip before the reset pin fell. Any other packet
       that the reset cuts may or may not have committed. Memory contents
       survive.
   * - ``link_rst_n``
     - Clears both link interfaces and both FIFOs. The packet being received and
       the packet being sent are dropped, and the transmit link shows an abort.
       Packets waiting whole in either FIFO are lost as well, and those in the
       receive FIFO count nothing. A packet whose last word has entered the
       transmit FIFO has already counted as sent, also when the reset cuts it on
       the link. The packet being received counts ``DROP_ABORT`` once the core
       has begun to read it, and nothing before. Packets inside the core
       continue and are sent after the release.
   * - ``ring_rst_n``
     - Clears the ring interface and its handshake. A request in progress is
       either completed in the core or not started, never done in part. A
       completed write to a context row counts as a ring write for the packets
       in flight on that context, which go stale. No response is sent for the
       request, and a response that has started when the reset reaches the
       ring is cut off, so the host discards a partial frame. The host must keep
       ``ring_in`` idle during the reset and for 4 ``ring_clk`` cycles after its
       release, because the ring leaves reset 3 cycles after the pin and would
       otherwise join a frame partway and read a later 11 symbol as a start.

While any reset that reaches a port's logic is asserted, and until both sides of
its crossing are out of reset, the port accepts nothing: ``rx_ready`` and
``tx_valid`` are low and ``ring_out`` is idle. A packet cut by a reset is never
sent in part. A reset reaches a port three cycles of its clock after the pin
falls, and the output register adds one, so ``rx_ready`` is low and the transmit
abort shows from 40 ns after the pin and ``ring_out`` is idle from 160 ns after
it. Each stays so for at least 20 ns (links) or 80 ns (ring) after the release.

The first access may come in the first cycle that the port allows after the
release. On the receive link that is the first rising edge of ``rx_clk`` at
which ``rx_ready`` is high again, and on the ring the first symbol after the 4
idle cycles. Packets held in the core go out on the transmit link as soon as
both sides of the transmit FIFO are out of reset.
