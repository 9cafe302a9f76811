# Tevel-SRTP

Tevel-SRTP is the SRTP media protection chip of a conferencing gateway. It sits
between the gateway's media processor and its network FPGA and protects or
unprotects RTP packets for up to 512 streams over two 16-bit valid/ready links,
with AES-128 counter mode and HMAC-SHA1 (80-bit tag), a 64-packet replay window
and rollover-counter estimation. A two-bit register ring loads stream contexts,
reads statistics and runs the memory test. The chip is built in IHP SG13G2 as
one flat level, `tevel_chip`: 72 pads, 14 single-port SRAMs and the core
`srtp_core`, at 117.5 MHz (8.51 ns).

![Routed tevel_chip, release 1.1](runs/routed.png)

Release 1.1 is **signed off**. It is a functional ECO on release 1.0's routed
layout r32, so that no receive abort is lost (`doc/interface.rst`, Abort). The
RTL and bench changes are patches in `eco/`, applied to a copy, and the ECO
stage `eco/rx_abort.tcl` adds 13 cells beside the receive link and the packet
receiver, moves no cell and reroutes the nets that it touched, with 8
neighbours that the router moved, all inside the ECO area. `make signoff` from
a clean clone of commit `3411425` rebuilt release 1.0's layout equal to r32,
applied the ECO, ended its whole sign-off run with SIGNOFF PASS (30 checks
passed, nothing pending) and passed every step. The release run `signoff run
signoff/tevel_chip.toml --release` on the same build also ended SIGNOFF PASS
(31 passed, its figures within 2% of the record). This is release 1.1
(`doc/release.rst`, run record 22).

Release 1.0 stays buildable (see Build and sign-off) and is described in
`doc/release.rst`.

## Targets and results

Figures come from the ECO layout and the `make signoff` run that built it from
a clean clone of commit `3411425` (run record 22; sign-off figures in
`runs/signoff.csv`, the timing of every mode and corner in
`runs/timing_summary.rst`, the run table in `runs/runs.csv`). The ECO left
release 1.0's timing, IR and area figures as they were to the digits given
here; core_clk's skew moved from 0.231 to 0.228 ns and the power from 78.4 to
78.5 mW.

| Target | Limit | Release 1.1 | Source |
|---|---|---|---|
| Throughput, 1,200-byte packets back to back | at most 1,800 core cycles a packet | 1,730 | bench `test=workload` |
| Context lookup latency | at most 9 core cycles | 9 in every run | bench, `LOOKUP_MAX` register |
| Every receive abort honoured | no abort lost, any number while `rx_ready` is low | two and three aborts in one low period pass; release 1.0's RTL fails the case | bench `test=backpressure`, run record 18 |
| Setup at the slow corner, 5% OCV, 250 ps uncertainty | no negative slack, every mode | +0.224 ns worst (func, mbist, at the `rx_ready` output) | sign-off slack, 78 of 78 |
| Hold at the fast and slow corners | no negative slack, every mode | +0.060 ns worst (shift, fast) | sign-off slack |
| Clock insertion from the pad | at most 3.5 ns, every mode and corner | 3.006 ns worst (shift_clk2, slow); core_clk 2.547 ns | `make clock-tree` |
| Clock skew | at most 0.6 ns | 0.527 ns worst (shift_clk3, slow, from a lockup latch); core_clk 0.228 ns | `make clock-tree` |
| Cells | about 31,000 planned | 46,287 cells after synthesis of the ECO's RTL with 8 S-box columns, the 52 signal pads included (46,235 standard cells); the ECO layout adds 13 cells to release 1.0's | sign-off size, frozen |
| SRAMs, pads | 14, 72 | 14, 72 | floorplan check |
| Square die, core utilization | 52% for die cost; die at most 3,148 um | 3,140 um die, 2,420 um core, 52.41% | `make die-util`, sign-off goals |
| Scan chains | 8, two per shift clock, within 5% | 8 chains of 1,212 to 1,215 flops (0.25%), 2 lockup latches; `abort_held` follows `in_abort` in chain 6 | `make chain-check`, `make scan-sim` |
| Hold buffers | under 10% of cell area | 2.41% | `make hold-buffers` |
| Static IR drop, 1.25 x workload | under 2% per rail | VDD 0.233%, VSS 0.230% | `make ir-drop`, maps `runs/ir_workload_*.png` |
| Static IR drop, shift at 50% toggle | under 2% per rail | VDD 1.475%, VSS 1.560% | `make ir-drop`, maps `runs/ir_shift_*.png` |
| ECO footprint | no cell of release 1.0 moved | 13 cells added, none removed, moved or resized; 30 nets rerouted (22 touched by the ECO, 8 neighbours moved by the router); every GDS difference inside the ECO area | sign-off frozen, `make eco-footprint` |
| ECO equivalence | the ECO netlist equals the ECO's RTL | proved (after reset); different from release 1.0's RTL | `make eco-equivalence`, sign-off equiv and rtl |
| Routing, DRC and LVS | clean | 0 router violations; main, wells and density decks clean; LVS 25 of 25 | sign-off routing, drc, lvs |
| Power, functional workload | | 78.5 mW | sign-off power |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 16 of 20 (80%) | sign-off mutants |
| Coverage | 90% lines and branches | 99.1% lines, 98.7% branches | sign-off coverage |

## Test

The test command is

    bash .ci/run

It runs the reference model's tests, applies the ECO patches (`make
eco-src`), runs `signoff run signoff/tevel_chip.toml --only
lock,design,bench,coverage,mutants` on the ECO's RTL and bench, the flow of the
frozen RTL through global placement (which fails on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence check of the placed netlist against the frozen RTL, the early
sign-off run on the placed DEF and the floorplan check, and ends with a count
of passed and failed steps.

## Build and sign-off

`make signoff` builds release 1.0's layout from the frozen sources, checks
that its final DEF equals release 1.0's byte for byte (`make eco-base-check`),
runs the ECO stage on its routed database (`make eco-layout`), writes the
ECO's sources and their synthesis for the sign-off command (`make
eco-inputs`), and then runs the sign-off command whole on the ECO layout
(output in `build/flow/so_full`), the project's own checks (die and
utilization, hold buffers, TopMetal2 spacing, clock trees, IR drop), the chain
check, the netlist simulations of scan shift and capture, memory BIST with its
faulty memories and reset, the ECO's equivalence proof and footprint report,
the hand-off views with their check, and the timing reports of every mode and
corner. It prints a PASS or FAIL line for each step, and fails unless the
command's verdict is SIGNOFF PASS or OPEN and every step passes. From a clean
checkout it took 74 minutes on this machine. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.

Release 1.0 stays buildable from its own commit:

    git worktree add ../tevel-1.0 1d624b7
    cd ../tevel-1.0 && make signoff

which took 69 minutes from a clean clone (run record 17). Its layout is also
the base of every 1.1 build, and `make eco-base-check` shows that it comes out
the same.

`make model` runs the two Murphi models (needs Debian's rumur). `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make eco` and `make
gds` run the frozen flow's stages, and `make eco-layout` the ECO on top.
`make chain-check`, `make scan-sim`, `make mbist-sim` and `make reset-xcheck`
run the chain check and the netlist simulations alone, and
`tests/unit/*/run.sh` run the unit benches (in `build/eco/src` for the ECO's
RTL).

`make views` writes the hand-off views of the ECO layout into
`build/flow/views`: GDS, LEF, netlist, Liberty and SPEF at the slow, typical
and fast corners, the SDC of each mode, and `manifest.txt` with each file's
size and SHA-256. No view carries a time stamp, so a rebuild gives the same
checksums (run record 20). `make views-check` checks them against each other,
`make timing-reports` writes the full timing reports into `build/flow/timing`
and `runs/timing_summary.rst`, `make ir-maps` cuts the IR maps for `runs/`,
and `make pinout` writes `doc/pinout.csv` from the final DEF.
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
| `rtl/` | SystemVerilog of release 1.0 (frozen), one module per file; `design.json` lists them |
| `tb/` | self-checking chip testbench of release 1.0 with its SystemVerilog reference model, and the netlist simulations |
| `eco/` | release 1.1: RTL and bench patches, the ECO stage, `design.json` of the patched copy |
| `model/` | Python reference model, vector generator and the Murphi models |
| `tests/` | model tests, unit benches, generated vectors (`tests/cases/`) |
| `constraints/` | SDC for the modes func, shift, capture and mbist |
| `flow/` | floorplan, pad ring, macro placement, power grid, scan swap, placement |
| `tools/` | tool include, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, constraints, design review, integration, release notes |
| `runs/` | run table and run records |

## Open items

`signoff/pending` is empty. What is still weak or only partly covered:

- The mutant draw of the ECO's RTL leaves three survivors over all modules and
  four in control logic, with both bars met (run record 19). Three of them
  (the header extension bound's bit 0, a cancelled ring read's pipe entry,
  one receive FIFO pointer synchronizer stage without reset) change no output
  under the inputs that the specification allows, as argued in run record 11,
  not proved. `wr_full` of the receive FIFO stuck at 0 needs a sender that
  ignores `rx_ready`, since no receive abort takes an entry while `rx_ready`
  is low any more. The other three control survivors are not analysed.
- Stage 0 of the ring handshake's core-side reset synchronizer stuck at 1 is
  reachable from the ports, but only from a power-up state: with its stages 1
  and 2 starting high, the handshake reset never reaches `ctx_loader`, and in
  about one random start in eight every ring memory request then goes
  unanswered. A ring reset in mid-request does not expose it. Release 1.1's
  bench catches it from the all-ones start of `memory_faults` (run record 19);
  that catch depends on that run having no start seed.
- The bench reads `+seed=`, which the sign-off runs do not pass, so every run
  uses bench seed 1 and the same clock offsets; only the start state varies.
- The equivalence job starts both designs from the resets: without that, the
  ECO netlist gave no answer within 900 s (run record 22).
- The split of logic cells by unit in the specification is approximate, since
  the netlist is flat (run record 14). The register counts are exact.
- The timing views cover mode func only. Their arcs on inputs under a
  `set_max_delay` bound come from an ideal-clock model (run record 13).
- Shift IR drop is the closest target to its limit: 1.56% on VSS, at a hot spot in the west of the logic band.

The locked limits and the requirements, where they differ in form:

- `cells = 62000` in the limits is a ceiling at twice the planned size of
  about 31,000 cells. Sign-off's size check measures the synthesized netlist
  against it, and the design is under it with 46,287 cells.
- The 3.5 ns clock insertion and 0.6 ns skew limits of the requirements are
  not in the limits file. `make clock-tree` measures both on the final layout
  in every mode and corner and fails on a miss, and is a step of `make
  signoff`.
- `tx_ready` is listed in the limits' link input budget (0 to 4.5 ns against
  the pin). The chip takes `tx_ready` through a two-stage synchronizer into
  `rx_clk`, and sign-off applies no input delay to it: it times the path from
  the pin to the synchronizer's first stage by the project's `set_max_delay`
  of 10 ns, with hold cut, and its crossings check passes the synchronizer.
  That bound is met with 4.951 ns to spare at the slow corner.

## RTL freeze and outline

The RTL of release 1.0 was frozen at commit `09cb918`. One change followed,
with its failing run named in the commit (`89a83b8`): `ctx_loader` keeps a
captured ring request through a ring reset (run record 10). Release 1.1
changes `link_rx` and `pkt_rx` by `eco/rx_abort_rtl.patch` only. The outline
derived at freeze from layout r23 (1.096 mm2 of standard cells and 1.961 mm2
of SRAMs) is a die of at most 3,148 um. We use a 2,420 um core with the 360 um
pad ring, a 3,140 um die, and the west and east strips stand 40.32 um in from
the core edge so that the buses of the outer rows have a channel there (run
records 15 and 16).
