Memory BIST with faulty memories
================================

Until this run every simulation of the memory BIST ran on good memories, so a
March C- that never compared anything would have passed them all. The mutant
that holds the BIST read strobe low survived every sign-off mutant run for that
reason. We added SRAM simulation models that can carry a fault, a bench run and
a netlist simulation that use them, and a check of the SRAM enable rule around
``A_BIST_EN`` changes. The RTL is unchanged.

Fault models
------------

The models in ``tb/models`` replace the kit's behavioural model of both macros.
They have the kit's pins and behaviour (port select by ``A_BIST_EN``, bit mask,
write-through, read register), and a package, ``sram_fault_pkg``, through which
a bench places one fault at a time in the memory whose instance path names the
wrapper (such as ``u_ctx_seq1``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Behaviour
   * - stuck-at
     - one cell reads as 0 or 1 and ignores writes
   * - coupling
     - a write that takes the aggressor cell from 0 to 1 sets the victim cell
       (idempotent coupling fault)
   * - address
     - the decoder selects row B for row A, so row A is never reached

Every model also checks the rule that the memory test mode follows: no access
(``A_MEN`` or ``A_BIST_MEN`` high) on the clock edges before, at and after the
edge that first sees a new ``A_BIST_EN``. The bench turns the check on after
power-up in every run, because registers hold random values before the resets
have acted. The kit's model does not check this rule.

``tests/unit/infra/sram_model_tb.sv`` drives one random access sequence into
the kit's models (renamed copies made from ``$PDK_ROOT`` in the work folder)
and into ours, both widths side by side, and compares the read data before
every clock edge. The sequence fills all 512 rows on both ports, reads each row
once, and then runs 30,000 cycles of random enables, writes, reads,
write-through, bit masks, addresses and port switches.

.. code-block:: text

   30003 cycles compared, 7524 reads, 0 differences
   BENCH PASS                       (Verilator and the four-state simulator)

Only 0 and 1 are driven, so the models are not compared on unknown inputs.

Cases
-----

The same six March C- passes run in the chip bench, in the netlist simulation
and in the BIST unit bench (there with the unit's own instance names).

====  =====================  ===============================================  ===========
Pass  Memory (select)        Fault                                            STATUS
====  =====================  ===============================================  ===========
1     none                                                                    fail 0
2     ``u_ctx_seq1`` (10)    row 37 bit 5 stuck at 1                          bit 26
3     ``u_ctx_key0`` (0)     row 300 bit 17 rising sets row 12 bit 40 to 1    bit 16
4     ``u_pkt_buf1`` (13)    row 400 bit 2 stuck at 0                         bit 29
5     ``u_pkt_buf0`` (12)    row 129 decoded as row 130                       bit 28
6     none                                                                    fail 0
====  =====================  ===============================================  ===========

Each faulty pass must set ``STATUS`` bit 4 and exactly the failing-memory bit
of its memory (bits 29:16), and the clean pass after it must clear both. The
specification reports the failing memory and no address, so no address is
checked.

Results
-------

The chip bench has the new run ``+test=memory_faults`` (0.9 s of the 30.6 s
that all twelve RTL runs take). Sign-off's bench and coverage checks passed on
commit ab1889c with the model lines below added to a copy of the sign-off
configuration (``build/bist/so_bench_head``):

.. code-block:: text

   BENCH memory BIST with no fault: fail 0, failing memories 00000000000000
   BENCH memory BIST with u_ctx_seq1 row 37 bit 5 stuck at 1: fail 1, failing memories 00010000000000
   BENCH memory BIST with u_ctx_key0 row 300 bit 17 rising sets row 12 bit 40 to 1: fail 1, failing memories 00000000000001
   BENCH memory BIST with u_pkt_buf1 row 400 bit 2 stuck at 0: fail 1, failing memories 10000000000000
   BENCH memory BIST with u_pkt_buf0 row 129 decoded as row 130: fail 1, failing memories 01000000000000
   BENCH memory BIST with no fault: fail 0, failing memories 00000000000000
   PASS  bench        17 of 17 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 84 s      (lines 99.1%, branches 98.7%)

The same run passed on the flattened final netlist of layout r23 that
sign-off's gate simulation had written (``build/flow/so_final``), built by hand
with our models, from a random start and from all ones (57 s to 59 s each).

``make mbist-sim`` runs the six passes on the layout's netlist in the
four-state simulator and writes ``mbist_table.txt``. On the final r23 netlist
(12 s):

.. code-block:: text

   SRAM         select  no fault         seq1 stuck-at-1  key0 coupling    buf1 stuck-at-0  buf0 address     no fault
   u_ctx_key0   0       pass             pass             fail             pass             pass             pass
   u_ctx_key1   1       pass             pass             pass             pass             pass             pass
   u_ctx_salt0  2       pass             pass             pass             pass             pass             pass
   u_ctx_salt1  3       pass             pass             pass             pass             pass             pass
   u_ctx_hash0  4       pass             pass             pass             pass             pass             pass
   u_ctx_hash1  5       pass             pass             pass             pass             pass             pass
   u_ctx_hash2  6       pass             pass             pass             pass             pass             pass
   u_ctx_hash3  7       pass             pass             pass             pass             pass             pass
   u_ctx_hash4  8       pass             pass             pass             pass             pass             pass
   u_ctx_seq0   9       pass             pass             pass             pass             pass             pass
   u_ctx_seq1   10      pass             fail             pass             pass             pass             pass
   u_ctx_tag    11      pass             pass             pass             pass             pass             pass
   u_pkt_buf0   12      pass             pass             pass             pass             fail             pass
   u_pkt_buf1   13      pass             pass             pass             fail             pass             pass
   as expected          yes              yes              yes              yes              yes              yes
   MBIST PASS: March C- passed on all 14 good memories and flagged each of the four faults in its own memory

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - model equality bench
     - our model without write-through
     - 29,488 differences, BENCH FAIL
   * - model equality bench
     - our model without the bit mask
     - 14,768 differences, BENCH FAIL
   * - bench ``memory_faults``
     - copy of ``mbist.sv`` with ``bist_ren`` held low
     - four empty masks, 4 errors, BENCH FAIL
   * - bench ``memory_faults``
     - copy of ``pkt_buf.sv`` with ``buf1_en`` held high
     - enable rule error at the first ``A_BIST_EN`` rise (``A_MEN 1``)
   * - bench ``memory_faults``
     - the kit's SRAM models, as sign-off's committed configuration gives them
     - "0 of the 14 SRAMs run on the fault models", BENCH FAIL
   * - ``mbist-sim``
     - r23 netlist with the D pin of ``u_mbist.bist_ren`` tied to 0
     - four ``NO`` in the table, exit 1
   * - BIST unit bench
     - copy of ``mbist.sv`` with ``bist_ren`` held low
     - March order and four mask errors

The bad copies lived in ``/tmp`` and were never committed.

Mutants
-------

``signoff run ... --only mutants``, draw of 30 over all modules and 20 in
control logic:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Configuration
     - All
     - Control
   * - ``build/mut/so_mut_before``
     - 8ab97ca
     - as committed
     - 25 of 30 (83%)
     - 17 of 20
   * - ``build/mut/so_mut_head``
     - ab1889c
     - with the model lines
     - 26 of 30 (87%)
     - 17 of 20

``memory_faults`` catches the BIST read strobe (``mbist.sv:228``) through the
empty masks, and packet buffer 1 enabled when idle (``pkt_buf.sv:152``) through
the enable rule: the buffer repeats its last access on the edges around the
``A_BIST_EN`` rise. Both bars are met. The four survivors at ab1889c:

* ``hdr_parse.sv:106``, bit 0 of ``end_byte`` stuck at 1 in the header
  extension bound. The header base is a multiple of 4, so the left side is
  even and the compare gives the same answer for ``end_byte`` and
  ``end_byte | 1``.
* ``ctx_lookup.sv:468``, ``!ring_cancel`` stuck at 1 in the ring read pipe. A
  cancelled ring read cannot be issued again in the next cycle
  (``ring_ctx_go`` needs ``!ring_ctx_issued``), so its pipe entry reaches the
  end while the request still waits in ``RING_WAIT``, and only ``RING_BUSY``
  reads the pipe.
* ``sync_cell.sv:14``, one stage of the receive FIFO's read pointer
  synchronizer without reset. The read pointer is zero through every reset,
  and the stage flushes within the 400 ns reset while every clock runs.
* ``reset_sync.sv:14``, stage 0 of the ring handshake's core-side reset
  synchronizer stuck at 1, so ``ctx_loader``'s handshake side is never reset.
  The backpressure run caught it on 8ab97ca, and after the bench changes of
  ad6c5b1 no run does. It is not yet shown whether a ring reset in mid-request
  can expose it.

An intermediate run (``build/mut/so_mut``) was made on a working tree that held
another, unfinished bench change. It gave 25 of 30 with the same two mutants
caught and is not used.

What stays open
---------------

* Sign-off's configuration must give both macros our models, or
  ``memory_faults`` fails and the mutant run cannot start clean:

  .. code-block:: toml

     [[macro]]
     name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
     model = ["tb/models/sram_macro_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

     [[macro]]
     name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
     model = ["tb/models/sram_macro_model.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

* Sign-off's gate simulation was not run with the models, only the one
  ``memory_faults`` run above on the final netlist.
* The bench now has twelve runs, the most that sign-off takes.
* One fault at a time is modelled. Faults that show only on a read after a
  write-through, retention faults and several faults in one memory are not.
* The enable rule is checked on ``A_CLK``, which is ``A_BIST_CLK`` in this
  design.
