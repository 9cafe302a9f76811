Captured bits in the scan simulation
====================================

``make scan-sim`` runs the final netlist through a flush of every chain and
then a load, one capture in every group and an unload. Until this run the
capture itself was never compared. The load check reads the bits that leave
the chain before the capture edge (10 to 12 a chain on r32), and the unload
check reads only the bits shifted in after it (65 to 67 a chain). The bits
that the flops took at the capture edge come out between those two windows,
so a capture that took a wrong value, or none, still passed.

We ran the old bench on a copy of release 1.0's netlist in which group 0's
scan enable is tied high at every ``SCE`` pin it reaches. Group 0 then shifts
once more in place of its capture, and every chain still passed.

.. code-block:: text

   load: group 0 made 1223 shifts and 1 captures
   unload: chain 0 66 bits compared, 0 wrong
   unload: chain 1 67 bits compared, 0 wrong
   SCAN SHIFT PASS

New compare
-----------

``scripts/check_chains.tcl`` now also writes ``chain_order.tsv``, the flops of
each chain in shift order as the layout stitched them. From it the simulation
script writes a small module that ties the ``D``, ``Q`` and ``CLK`` pins of
every scan flop to the bench. The bench reads those pins 1 ns before each
group's capture edge and the clock pins again 1 ns after it. The cell models
have no delay, so the pins are read away from the edge to avoid races with
the clock tree. The flop at position p of a chain of n flops leaves the chain
before its group's edge capture + n - p, and that bit must equal

- the ``D`` pin, where the clock pin rose at the capture edge,
- the ``Q`` pin before the edge, where the clock pin stayed low.

Any clock pin that was not low before the edge, or is unknown after it, and
any unknown expected bit fail the run. Where a wrong bit equals the bit at
the flop's scan input, the bench says so, because that is what a scan enable
left high gives.

Two things turned up on the way, both on the release netlist.

- The first version compared every bit with ``D`` and failed with 867 wrong
  bits in chains 0, 1 and 3. All of them are AES and HMAC flops behind the 15
  clock gates (10 in group 0, 5 in group 1). In capture a gate follows its
  functional enable, so a closed gate gives its flops no edge and they keep
  their loaded bit. The bench now tells clocked from held flops by the clock
  pin.
- With that fixed, 935 flops had an unknown ``D``. They are the read data
  registers of the SRAM wrappers (``u_ctx_seq0.rdata`` and the like), fed by
  the kit's SRAM model, whose words and read register start unknown. The
  script now gives all 14 SRAMs random words and read registers at time zero.

Release 1.0
-----------

We ran ``make scan-sim`` at commit 3a7f4d0 on release 1.0's final database
(``eco/6_final.odb`` of r32, built from 1d624b7). The netlist written from it
has the SHA-256 b850278e..., as in the release's own sign-off run. It passed.

=====  =====  ======  ========  =======  =========  ====  =====
Chain  Group  Flops   Compared  Clocked  Held       Ones  Wrong
=====  =====  ======  ========  =======  =========  ====  =====
0      0      1,213   1,213     524      689        613   0
1      0      1,212   1,212     877      335        562   0
2      1      1,214   1,214     1,214    0          545   0
3      1      1,214   1,214     670      544        583   0
4      2      1,214   1,214     1,214    0          581   0
5      2      1,214   1,214     1,214    0          438   0
6      3      1,214   1,214     1,214    0          598   0
7      3      1,214   1,214     1,214    0          622   0
=====  =====  ======  ========  =======  =========  ====  =====

All 9,709 scan flops are compared, 8,141 against ``D`` and 1,568 against the
bit they held. The flush, load and unload checks are unchanged and passed with
the counts of the release run.

Damaged netlist
---------------

The damaged copy ties 2,435 ``SCE`` pins to 1: the 2,425 flops of chains 0
and 1 and the 10 clock gates of group 0 that share their enable nets. The new
bench fails on it, and every wrong bit is the bit at the flop's scan input.
Groups 1 to 3 still pass.

.. code-block:: text

   capture: chain 0 flop 0 unloaded 1, its D pin was 0 at the capture edge
   capture: chain 0 (group 0) 1213 bits compared (1213 clocked, 0 held), 599 ones, 593 wrong
   capture: chain 0 593 of the wrong bits are the bit at the scan input, as if the scan enable were high
   capture: chain 1 (group 0) 1212 bits compared (1212 clocked, 0 held), 586 ones, 586 wrong
   capture: chain 1 586 of the wrong bits are the bit at the scan input, as if the scan enable were high
   SCAN SHIFT FAIL: 1179 errors

Results
-------

========================  =====  ============  ==========  ======
Netlist                   Bench  Capture       Simulation  Memory
========================  =====  ============  ==========  ======
release 1.0               old    not compared  26 s        0.7 GB
release 1.0               new    pass, 9,709   56 s        1.4 GB
group 0 enable tied high  old    not compared  17 s        \-
group 0 enable tied high  new    fail, 1,179   54 s        1.3 GB
========================  =====  ============  ==========  ======

The capture column gives the captured bits compared, or the wrong ones. Whole
``make scan-sim`` took 58 s, with the chain check and the netlist. The
simulator ran on 4 threads.

Not checked
-----------

- One random load gives one capture pattern. A flop behind a closed gate is
  compared only with the bit it held, so its ``D`` path is not exercised in
  this pattern.
- The bench takes the clock pin as given. A clock gate that opens when it
  should not, or stays closed, is not found here.
- The simulation has no cell timing, so hold between the staggered groups in
  capture is left to the capture mode's timing.
- Which SRAM read registers were unknown changed between two runs that
  differed only in the bench's probes (chains 2, 4 and 5 had none in the first
  run). This points to event order at the SRAM clocks in a simulation without
  delays. The random SRAM contents leave no unknown bits, but the order itself
  was not examined.
- Only group 0 was damaged. ``make signoff`` was not run.
