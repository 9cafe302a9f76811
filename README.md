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

The design is **not signed off**. The full RTL, bench, constraints by mode and
the flow run from synthesis through scan stitching, clock trees, routing, an
ECO round and a GDS with seal ring and fill (layout r19). One whole sign-off run
was made on that layout and stopped in its last DRC part; its failing items are
listed in `signoff/pending` and below. The RTL is not frozen yet.

## Targets and results

Figures come from the runs named, recorded in `runs/` (table `runs/runs.csv`).
The layout figures are from layout r19, which the flow made before the two
fixes named first under Open items. The bench, coverage and mutant figures
hold for the commit of this README.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, 1,200-byte packets back to back | at most 1,800 core cycles a packet | 1,730 | bench `test=workload` |
| Context lookup latency | at most 9 core cycles | 9 in every run | bench, `LOOKUP_MAX` register |
| Setup at the slow corner, 5% OCV, 250 ps uncertainty | no negative slack, every mode | -0.227 ns on one BIST path in func and mbist; shift and capture met | sign-off on r19 |
| Hold at the fast corner | no negative slack, every mode | -0.044 ns at one scan input in shift; others met | sign-off on r19 |
| Placed func WNS (trial netlist) | -0.43 ns or better | +0.43 ns | run r06 |
| Clock insertion and skew | 3.5 ns, 0.6 ns | tree builder's estimate 2.5 to 2.9 ns and 124 to 183 ps on core_clk; the project's script not yet run on r19 | run records 06, 08 |
| Cells | about 31,000 | 46,136 with 8 S-box columns (48,777 with 16) | runs r01, r08 |
| SRAMs, pads | 14, 72 | 14, 72 | floorplan check |
| Square die, core utilization | 52% | 3,160 um die, 2,440 um core, 51.2% | r19 |
| Scan chains | 8, two per shift clock, within 5% | 8 chains of 1,210 or 1,211 flops (0.08%) | `runs/scan_chains.rst` |
| Hold buffers | under 10% of cell area | 1.08% | r19 |
| Global route | no overflow | 402 tracks over (detailed routing clean) | run r16 |
| DRC and LVS | clean | LVS clean; DRC clean but for density (Metal1 34.7%, Metal2 25.4%, 95 windows) | sign-off on r19 |
| Static IR drop, both workloads | under 2% per rail | not run on the routed layout; shift read 3.02% on VDD when placed | open |
| Mutants | 85% | 25 of 30 (83%), survivors listed | sign-off mutants check |
| Coverage | 90% lines and branches | met | sign-off coverage check |

## Test

The test command is

    bash .ci/run

It runs the reference model's tests, `signoff run signoff/tevel_chip.toml
--only lock,design,bench,coverage,mutants,goals`, the flow through global placement (which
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

Every miss stands in `signoff/pending` with its figure. The main ones:

- The scan stitch named each lockup latch's output net after the latch, which
  stopped the netlist checks of the whole sign-off run (rtl, equiv, structure,
  crossings, power, ir, gatesim). The ECO round now renames such nets, and the
  pad ring now gives each port one pin, but neither is in a signed-off layout.
- One setup miss on a BIST path (-0.227 ns) and one hold miss at a scan input
  (-0.044 ns).
- Metal1 and Metal2 fill density, and fill over the SRAM strips.
- The signal ports sit on TopMetal2 at their bond pads, above the Metal5
  signal limit.
- Global routing reports 402 tracks over beside the east SRAM strips.
- The project's IR drop and clock tree scripts have not run on the routed
  layout, and the hand-off views (LEF, Liberty, SPEF, SDC) are not written.
- The design is about 49% above the planned cell count; flip-flops are more
  than half of the cell area (run record 05).
