# Tevel-SRTP

Tevel-SRTP is the SRTP media protection chip of a conferencing gateway. It sits
between the gateway's media processor and its network FPGA and protects or
unprotects RTP packets for up to 512 streams over two 16-bit valid/ready links,
with AES-128 counter mode and HMAC-SHA1 (80-bit tag), a 64-packet replay window
and rollover-counter estimation. A two-bit register ring loads stream contexts,
reads statistics and runs the memory test. The chip is built in IHP SG13G2 as
one flat level, `tevel_chip`: 72 pads, 14 single-port SRAMs and the core
`srtp_core`, at 117.5 MHz (8.51 ns).

![Routed tevel_chip](runs/routed.png)

The design is **not signed off**, and the RTL is frozen. The flow builds the
full chip from the RTL through scan stitching, clock trees, routing, an ECO
round timed on sign-off's own extraction and a GDS with seal ring and fill
(layout r23). The whole sign-off run on r23 ends SIGNOFF OPEN: 28 checks
pass, and the mutants check is open at 25 of 30 caught against a bar of 26.
Its figures are recorded in `runs/signoff.csv`. The project's own scripts all
pass on r23. What stays open is listed below and in
`signoff/pending`.

## Targets and results

Figures come from layout r23, made from commit `bf6b9e8`, with the whole
sign-off run and `make signoff` on it, unless another run is named. Runs are
recorded in `runs/` (table `runs/runs.csv`, record `runs/09_closure.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, 1,200-byte packets back to back | at most 1,800 core cycles a packet | 1,730 | bench `test=workload` |
| Context lookup latency | at most 9 core cycles | 9 in every run | bench, `LOOKUP_MAX` register |
| Setup at the slow corner, 5% OCV, 250 ps uncertainty | no negative slack, every mode | +0.208 ns worst | sign-off slack, 78 of 78 |
| Hold at the fast corner | no negative slack, every mode | +0.052 ns worst | sign-off slack |
| Clock insertion from the pad | at most 3.5 ns, every mode and corner | 2.94 ns worst (shift_clk1, slow); core_clk 2.60 ns | `make clock-tree` |
| Clock skew | at most 0.6 ns | 0.30 ns worst (core_clk, shift_clk2, slow) | `make clock-tree` |
| Cells | about 31,000 | 46,156 after synthesis with 8 S-box columns (48,777 with 16) | sign-off size; runs r01, r08 |
| SRAMs, pads | 14, 72 | 14, 72 | floorplan check |
| Square die, core utilization | 52% | 3,160 um die, 2,440 um core, 51.46% | `make die-util` |
| Scan chains | 8, two per shift clock, within 5% | 8 chains of 1,212 to 1,214 flops (0.16%), 2 lockup latches | `make chain-check`, `make scan-sim` |
| Hold buffers | under 10% of cell area | 2.15% | `make hold-buffers` |
| Static IR drop, 1.25 x workload | under 2% per rail | VDD 0.22%, VSS 0.25% | `make ir-drop`, maps in `runs/ir_*.png` |
| Static IR drop, shift at 50% toggle | under 2% per rail | VDD 0.96%, VSS 0.99% | `make ir-drop` |
| Global route | no overflow | 1,360 tracks over the adjusted capacity, none over the real tracks; detailed routing clean | run r23 |
| DRC, density and LVS | clean | clean (main and density decks; LVS 24 of 24) | sign-off drc, lvs |
| Power, func workload | | 78.6 mW | sign-off power |
| Mutants | 85% | 25 of 30 (83%), survivors listed | sign-off mutants check |
| Coverage | 90% lines and branches | met | sign-off coverage check |

## Test

The test command is

    bash .ci/run

It runs the reference model's tests, `signoff run signoff/tevel_chip.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence check of the placed
netlist against the RTL, the early sign-off run on the placed DEF and the
floorplan check, and ends with a count of passed and failed steps.

## Build and sign-off

`make model` runs the two Murphi models (needs Debian's rumur). `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make eco` and
`make gds` run the flow stages. `make chain-check`, `make scan-sim`,
`make mbist-sim` and `make reset-xcheck` run the chain check and the netlist
simulations alone, on the placed database, and `tests/unit/*/run.sh` run the
unit benches.

`make signoff` builds the layout from the checkout to the final GDS and then
runs the sign-off command whole (output in `build/flow/so_full`), the
project's own checks (`make signoff-scripts`: die and utilization, hold
buffers, TopMetal2 spacing, clock trees, IR drop), the chain check, the
netlist simulations of scan shift, memory BIST and reset, and `make views`.
It runs every step, prints a PASS or FAIL line for each, and fails unless
the command's verdict is SIGNOFF PASS or OPEN and every step passes.
`make views` writes the hand-off views into `build/flow/views`: GDS, LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC
of each mode. `doc/signoff_scripts.rst` says what each step reads.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) with their versions and the steps each
runs. The layout flow is OpenROAD-flow-scripts with the IHP SG13G2 platform.
Verilator builds the bench, and Python 3 runs the reference model.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `design.json` lists them |
| `tb/` | self-checking chip testbench with its SystemVerilog reference model |
| `model/` | Python reference model, vector generator and the Murphi models |
| `tests/` | model tests, unit benches, generated vectors (`tests/cases/`) |
| `constraints/` | SDC for the modes func, shift, capture and mbist |
| `flow/` | floorplan, pad ring, macro placement, power grid, scan swap, placement |
| `tools/` | tool include, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, constraints, design review |
| `runs/` | run table and run records |

## Open items

Every miss stands in `signoff/pending` with its figure.

- Mutants: 25 of 30 caught, one short of the bar. The five survivors change
  no output at the ports under any input that the specification allows, and
  the command's proofs did not settle them at this size.
- Global routing ends 1,360 tracks over the router's adjusted capacity, in
  the gaps between the core edge and the west and east pads beside the SRAM
  strips. No edge is over its real tracks and detailed routing is clean. A
  60 um gap cut it to 52 tracks (r24), but raised the shift IR drop on VDD to
  3.34%, so it was not kept (run record 09).
- The design is about 49% above the planned cell count; flip-flops are more
  than half of the cell area (run record 05). The locked cell limit (62,000)
  is twice the requirements' estimate, and the measured count is below it.
- The bench fails in its `drops` and `basic` runs when the simulator starts
  every RTL variable at a random value (`+verilator+rand+reset+2`); the cause
  is not found. The gate-level runs of the sign-off command, which also start
  at random, pass.
- The interface does not yet say whether the far end may send a receive
  abort while `rx_ready` is low. The bench's backpressure run assumes that it
  may, and the receive FIFO keeps room for one such word beyond the skid.

## RTL freeze

The RTL is frozen at commit `09cb918`, the last change to `rtl/` (the BIST
compare strobe registered in each SRAM wrapper). Layout r23 measured
1.096 mm2 of standard cells and 1.961 mm2 of SRAMs over 5.939 mm2 of core rows,
51.46%. At exactly 52% the core rows would cover 5.878 mm2, which gives a core
of 2,427 um a side and a die of 3,147 um with the 360 um pad ring.
