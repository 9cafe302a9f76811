Clock gates in the scan simulation
==================================

Until this run the scan bench took each flop's clock pin as given in capture.
It compared a clocked flop with its ``D`` pin and a flop that saw no edge with
the bit it held, so a clock gate that stayed closed when its enable was high,
or opened when it was low, passed (run record 21, Not checked). With the new
gates in the sequence unit and the HMAC control, 3,428 of the 9,710 scan flops
sit behind a gate.

Fix
---

``scripts/check_chains.tcl`` follows every gate's ``GCLK`` net through
buffers and inverters and writes ``clock_gates.tsv``, with each gate's group,
the gate above it, its flop count and the nets at its ``GATE`` and ``SCE``
pins. ``chain_order.tsv`` gains the gate of every flop. The bench reads the
two enable nets of each gate 1 ns before its group's capture edge, as it reads
the flop pins, and requires every flop behind a gate to be clocked exactly
when ``GATE | SCE`` was high along its gates, and every other flop to be
clocked.

The enables are read on the nets, not on the gate's pins. The cell model
follows its pins, so a read at a tied pin would agree with the flops behind
it.

Runs
----

All runs are at commit 24c2f81, on the placed database
(``base/3_place.odb``) built from this branch with ``make scan-sim``. The
netlist written from it has the SHA-256 725d346f.... The damaged copies
change one line of that netlist and use the tables of the real one.

.. code-block:: text

   clock gates 25  flops behind them 3428
   gates: 25 clock gates (2 open in capture), 3428 flops behind them, 6282 flops behind none, 0 wrong
   SCAN SHIFT PASS

``GATE`` of ``u_core.u_hmac_ctrl.u_sha1.u_chain_gate.u_cell`` (open in
capture) tied to 0:

.. code-block:: text

   gate 12 u_core.u_hmac_ctrl.u_sha1.u_chain_gate.u_cell (group 1) GATE 1 SCE 0, open: 165 flops, 0 clocked, 165 wrong
   gates: gate 12 open, 0 of its 165 flops clocked at the capture edge
   SCAN SHIFT FAIL: 165 errors

``GATE`` of ``u_core.u_aes_ctr.u_key_gate.u_cell`` (closed in capture) tied
to 1:

.. code-block:: text

   gate 9 u_core.u_aes_ctr.u_key_gate.u_cell (group 0) GATE 0 SCE 0, closed: 128 flops, 128 clocked, 128 wrong
   gates: gate 9 closed, 128 of its 128 flops clocked at the capture edge
   SCAN SHIFT FAIL: 128 errors

In both damaged runs the ``D``/``Q`` compare alone still passed (0 wrong in
every chain), as the old bench would have.

A copy of the database with one ``nand2`` input moved onto the ``GCLK`` net of
``u_word_gate`` fails the chain check, and a gate table with one row removed
stops the simulation script before it starts:

.. code-block:: text

   FAIL clock gate u_core.u_hmac_ctrl.u_word_gate.u_cell drives _036067_ (sg13g2_nand2_1) pin A
   CHAIN CHECK FAIL: 1 faults
   25 clock gates in .../tevel_chip.v, 24 in .../clock_gates.tsv

=======================  ======  =================  ======  ==========
Netlist                  Gates   Flops behind gate  Wrong   Simulation
=======================  ======  =================  ======  ==========
placed, this branch      25      3,428              0       46 s
chain gate tied to 0     25      3,428              165     49 s
key gate tied to 1       25      3,428              128     47 s
=======================  ======  =================  ======  ==========

The simulator ran on 4 threads.

Not checked
-----------

- One load gives one capture edge in each group. Only 2 of the 25 gates
  (``u_chain_gate`` and ``u_state_gate`` of the SHA-1 core) were open in it, so
  the other 23 were seen closed only.
- No gate has another gate above it on this netlist, so the rule for nested
  gates ran only in its trivial form.
- The run was on the placed database, not on a final layout, and ``make
  signoff`` was not run.
