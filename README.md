# Tevel-SRTP

Tevel-SRTP is the SRTP media protection chip of a conferencing gateway. It sits
between the gateway's media processor and its network FPGA and protects or
unprotects RTP packets for up to 512 streams over two 16-bit valid/ready links,
with AES-128 counter mode and HMAC-SHA1 (80-bit tag), a 64-packet replay window
and rollover-counter estimation. A two-bit register ring loads stream contexts,
reads statistics and runs the memory test. The chip is built in IHP SG13G2 as
one flat level, `tevel_chip`: 72 pads, 14 single-port SRAMs and the core
`srtp_core`, at 117.5 MHz (8.51 ns).

![Routed tevel_chip, layout r32](runs/routed.png)

The design is **signed off**. Layout r32, built by `make signoff` from a fresh
clone of commit `1d624b7`, ends its whole sign-off run with SIGNOFF PASS (29
checks passed, nothing pending), and every project step of `make signoff`
passes on it. The release run `signoff run signoff/tevel_chip.toml --release`
on the same GDS also ends SIGNOFF PASS (30 passed, its figures within 2% of
the record). This is release 1.0 (`doc/release.rst`, run record
`runs/17_release.rst`).

## Targets and results

Figures come from layout r32 and the `make signoff` run that built it from a
fresh clone of commit `1d624b7` (run record `runs/17_release.rst`; sign-off
figures in `runs/signoff.csv`, the timing of every mode and corner in
`runs/timing_summary.rst`, the run table in `runs/runs.csv`).

| Target | Limit | Measured on r32 | Source |
|---|---|---|---|
| Throughput, 1,200-byte packets back to back | at most 1,800 core cycles a packet | 1,730 | bench `test=workload` |
| Context lookup latency | at most 9 core cycles | 9 in every run | bench, `LOOKUP_MAX` register |
| Setup at the slow corner, 5% OCV, 250 ps uncertainty | no negative slack, every mode | +0.224 ns worst (func, mbist) | sign-off slack, 78 of 78 |
| Hold at the fast and slow corners | no negative slack, every mode | +0.060 ns worst (shift, fast) | sign-off slack |
| Clock insertion from the pad | at most 3.5 ns, every mode and corner | 3.006 ns worst (shift_clk2, slow); core_clk 2.547 ns | `make clock-tree` |
| Clock skew | at most 0.6 ns | 0.527 ns worst (shift_clk3, slow, from a lockup latch); core_clk 0.231 ns | `make clock-tree` |
| Cells | about 31,000 planned | 46,177 standard cells after synthesis with 8 S-box columns, 46,229 with the 52 signal pads (breakdown in `doc/spec.rst`) | sign-off size |
| SRAMs, pads | 14, 72 | 14, 72 | floorplan check |
| Square die, core utilization | 52% for die cost; die at most 3,148 um | 3,140 um die, 2,420 um core, 52.41% | `make die-util`, sign-off goals |
| Scan chains | 8, two per shift clock, within 5% | 8 chains of 1,212 to 1,214 flops (0.16%), 2 lockup latches | `make chain-check`, `make scan-sim` |
| Hold buffers | under 10% of cell area | 2.41% | `make hold-buffers` |
| Static IR drop, 1.25 x workload | under 2% per rail | VDD 0.233%, VSS 0.230% | `make ir-drop`, maps `runs/ir_workload_*.png` |
| Static IR drop, shift at 50% toggle | under 2% per rail | VDD 1.475%, VSS 1.560% | `make ir-drop`, maps `runs/ir_shift_*.png` |
| Global route | no overflow | none, at every global route of the flow and the ECO round | flow logs of r32 |
| Routing, DRC and LVS | clean | 0 router violations; main, wells and density decks clean; LVS 25 of 25 | sign-off routing, drc, lvs |
| Power, functional workload | | 78.4 mW | sign-off power |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 17 of 20 (85%) | sign-off mutants |
| Coverage | 90% lines and branches | 99.1% lines, 98.7% branches | sign-off coverage |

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
simulations alone, and `tests/unit/*/run.sh` run the unit benches.

`make signoff` builds the layout from the checkout to the final GDS and then
runs the sign-off command whole (output in `build/flow/so_full`), the
project's own checks (die and utilization, hold buffers, TopMetal2 spacing,
clock trees, IR drop), the chain check, the netlist simulations of scan shift,
memory BIST with its faulty memories and reset, the hand-off views with their
check, and the timing reports of every mode and corner. It prints a PASS or
FAIL line for each step, and fails unless the command's verdict is SIGNOFF
PASS or OPEN and every step passes. From a clean checkout it took 69 minutes
on this machine. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

`make views` writes the hand-off views into `build/flow/views`: GDS, LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners, the SDC of
each mode, and `manifest.txt` with each file's size, SHA-256 and commit.
`make views-check` checks them against each other, `make timing-reports`
writes the full timing reports into `build/flow/timing` and
`runs/timing_summary.rst`, `make ir-maps` cuts the IR maps for `runs/`, and
`make pinout` writes `doc/pinout.csv` from the final DEF.
`doc/signoff_scripts.rst` says what each step reads.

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

`signoff/pending` is empty. What is still weak or only partly covered:

- The mutant bars are met with no margin in all modules: 26 of 30. Four
  survivors change no output at the ports under any input that the
  specification allows (the header extension bound's bit 0, a cancelled ring
  read's pipe entry, the reset of one receive FIFO pointer synchronizer, and
  stage 0 of the ring handshake's core-side reset synchronizer stuck at 1);
  run record 11 gives the reasons.
- The interface allows one receive abort in each period of `rx_ready` low
  besides the 8-word skid. A second one is lost, and the next packet is then
  dropped too (run record 10).
- The split of logic cells by unit in the specification is approximate, since
  the netlist is flat (run record 14). The register counts are exact.
- The timing views cover mode func only. Their arcs on inputs under a
  `set_max_delay` bound come from an ideal-clock model (run record 13).
- Shift IR drop is the closest target to its limit: 1.56% on VSS, at a hot
  spot in the west of the logic band.
- The locked limits misstate the requirements in three places, and were not
  edited: the planned cells are 62,000, twice the requirements' about 31,000;
  `tx_ready` sits in the link input budget although the design review makes
  it asynchronous; the 3.5 ns insertion and 0.6 ns skew limits are not in the
  lock, so `make clock-tree` measures them.

## RTL freeze and outline

The RTL was frozen at commit `09cb918`. One change followed, with its failing
run named in the commit (`89a83b8`): `ctx_loader` keeps a captured ring request
through a ring reset, since the bench's reset sweep across a ring write showed
a key row written but not reported (run record 10). The outline derived at
freeze from layout r23 (1.096 mm2 of standard cells and 1.961 mm2 of SRAMs) is
a die of at most 3,148 um. We use a 2,420 um core with the 360 um pad ring, a
3,140 um die, and the west and east strips stand 40.32 um in from the core
edge so that the buses of the outer rows have a channel there (run records 15
and 16).
