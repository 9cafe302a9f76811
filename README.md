# Tevel-SRTP

Tevel-SRTP is the SRTP media protection chip of a conferencing gateway. It sits
between the gateway's media processor and its network FPGA and protects or
unprotects RTP packets for up to 512 streams over two 16-bit valid/ready links,
with AES-128 counter mode and HMAC-SHA1 (80-bit tag), a 64-packet replay window
and rollover-counter estimation. A two-bit register ring loads stream contexts,
reads statistics and runs the memory test. The chip is built in IHP SG13G2 as
one flat level, `tevel_chip`: 72 pads, 14 single-port SRAMs and the core
`srtp_core`. Release 2.0 runs the core at 125 MHz (8.0 ns). Its layout also
meets the 117.5 MHz (8.51 ns) grade of releases 1.0 and 1.1, so one mask set
serves both.

![Routed tevel_chip, release 2.0](runs/routed.png)

Release 2.0 is **signed off** at 125 MHz. It is a new layout of release 1.1's
function on the same die, pinout, memories and floorplan, built from release
1.1's RTL with the core period set to 8.0 ns. No RTL change was needed: the
trial placement met 8.0 ns with 0.233 ns to spare (run record 24). `make
signoff` from a clean clone of commit `b1c7548`, with an empty build folder,
ended its whole sign-off run under the 125 MHz limits with SIGNOFF PASS
(29 checks passed, no sign-off item pending) and passed every step. The same
layout under the 117.5 MHz limits also ended SIGNOFF PASS
(29 passed), and the release run `signoff run
signoff/tevel_chip_125.toml --release` on the same build also ended SIGNOFF PASS (30 passed, the record's 17 figures within 2%, 62 minutes; run record 25).

## Targets and results

Release 2.0's figures come from the layout r34 and the `make signoff` run that
built it from a clean clone of commit `b1c7548` (run record 25; sign-off
figures in `runs/signoff.csv`, the timing of every mode and corner in
`runs/timing_summary.rst`, the run table in `runs/runs.csv`). Release 1.1's
come from its own release run (run record 22).

| Target | Limit | Release 2.0 (125 MHz) | Release 1.1 (117.5 MHz) | Source |
|---|---|---|---|---|
| Core clock | 8.0 ns (2.0), 8.51 ns (1.1) | 8.0 ns | 8.51 ns | `design.json`, sign-off sdc |
| Throughput, 1,200-byte packets back to back | at most 1,800 core cycles a packet | 1,728 (13.8 us) | 1,730 | bench `test=workload` |
| Context lookup latency | at most 9 core cycles | 9 in every run | 9 | bench, `LOOKUP_MAX` register |
| Setup at the slow corner, 5% OCV, 250 ps uncertainty | no negative slack, every mode | +0.061 ns worst (func, an SRAM read) | +0.224 ns | sign-off slack, 78 of 78 |
| Hold at the fast and slow corners | no negative slack, every mode | +0.137 ns worst (fast) | +0.060 ns | sign-off slack |
| Clock insertion from the pad | at most 3.5 ns, every mode and corner | 3.226 ns worst (shift_clk2, slow); core_clk 2.788 ns | 3.006 ns | `make clock-tree` |
| Clock skew | at most 0.6 ns | 0.472 ns worst (shift_clk3, slow, from a lockup latch); core_clk 0.378 ns | 0.527 ns | `make clock-tree` |
| Cells | about 31,000 planned | 46,568 after synthesis at 8.0 ns with 8 S-box columns, the 52 signal pads included | 46,287 | sign-off size |
| SRAMs, pads | 14, 72 | 14, 72; pad order and positions equal to 1.1's | 14, 72 | floorplan check, `doc/pinout.csv` |
| Square die, core utilization | 52% for die cost; die at most 3,148 um | 3,140 um die, 2,420 um core, 52.56% | 52.41% | `make die-util`, sign-off goals |
| Scan chains | 8, two per shift clock, within 5% | 8 chains of 1,213 to 1,214 flops (0.08%), 2 lockup latches | 1,212 to 1,215 (0.25%) | `make chain-check`, `make scan-sim` |
| Hold buffers | under 10% of cell area | 2.68% | 2.41% | `make hold-buffers` |
| Static IR drop, 1.25 x workload | under 2% per rail | VDD 0.234%, VSS 0.231% | 0.233% / 0.230% | `make ir-drop`, maps `runs/ir_workload_*.png` |
| Static IR drop, shift at 50% toggle | under 2% per rail | VDD 1.453%, VSS 1.433% | 1.475% / 1.560% | `make ir-drop`, maps `runs/ir_shift_*.png` |
| Routing, DRC and LVS | clean | 0 router violations; main, wells and density decks clean; LVS 25 of 25 | same | sign-off routing, drc, lvs |
| Power, functional workload | | 82.0 mW at 125 MHz | 78.5 mW | sign-off power |
| Mutants | at least 26 of 30, and 14 of 20 in control | 27 of 30 (90%), 16 of 20 (80%) | same | sign-off mutants |
| Coverage | 90% lines and branches | 99.3% lines, 99.1% branches | 99.1% / 98.7% | sign-off coverage |

## Test

The test command is

    bash .ci/run

It runs the reference model's tests, `signoff run signoff/tevel_chip_125.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), the equivalence check of the
placed netlist against the RTL, the early sign-off run on the placed DEF and
the floorplan check, and ends with a count of passed and failed steps.

## Build and sign-off

`make signoff` builds the layout from synthesis to the final GDS and runs the
sign-off command whole on it under the 125 MHz limits (output in
`build/flow/so_full`), then the project's own checks (die and utilization, hold
buffers, TopMetal2 spacing, clock trees, IR drop), the chain check, the netlist
simulations of scan shift and capture, memory BIST with its faulty memories and
reset, the hand-off views with their check, and the timing reports of every
mode and corner. It prints a PASS or FAIL line for each step, and fails unless
the command's verdict is SIGNOFF PASS or OPEN and every step passes. From a
clean checkout it took 75 minutes on this machine.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_CONFIG=signoff/tevel_chip.toml` judges the layout under the 117.5 MHz
limits.

The core period is set once, as `core_clk`'s `period_ns` in `design.json`.
The constraints of every mode, synthesis, the layout flow and the benches read
it there (`doc/constraints.rst`).

Earlier releases are built from their own commits:

    git worktree add ../tevel-1.1 a5fb155
    cd ../tevel-1.1 && make eco-layout     # release 1.1's layout; make signoff judges it too

    git worktree add ../tevel-1.0 1d624b7
    cd ../tevel-1.0 && make signoff

Release 1.1's `make eco-layout`, run once from a clean clone of `a5fb155` in a
folder with nothing beside it, rebuilt release 1.1's final DEF byte for byte
(`2cff4394...`, with release 1.0's base `bf3825d8...` on the way; run record
25). Release 1.0's `make signoff` took 69 minutes (run record 17).

`make model` runs the two Murphi models (needs Debian's rumur). `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make eco` and `make
gds` run the flow's stages. `make chain-check`, `make scan-sim`, `make
mbist-sim` and `make reset-xcheck` run the chain check and the netlist
simulations alone, and `tests/unit/*/run.sh` run the unit benches, at both
grades' periods where the clock ratio matters.

`make views` writes the hand-off views of the final layout into
`build/flow/views`: GDS, LEF, netlist, Liberty and SPEF at the slow, typical
and fast corners, the SDC of each mode with the core period written in, and
`manifest.txt` with each file's size and SHA-256. No view carries a time
stamp, so a rebuild gives the same checksums (run record 20). `make
views-check` checks them against each other, `make timing-reports` writes the
full timing reports into `build/flow/timing` and `runs/timing_summary.rst`,
`make ir-maps` cuts the IR maps for `runs/`, and `make pinout` writes
`doc/pinout.csv` from the final DEF. `doc/signoff_scripts.rst` says what each
step reads.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) with their versions and the steps each
runs. The layout flow is OpenROAD-flow-scripts with the IHP SG13G2 platform.
Verilator builds the bench, and Python 3 runs the reference model.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `design.json` lists them and gives the clock periods |
| `tb/` | self-checking chip testbench with its SystemVerilog reference model (locked), the pending list, and the netlist simulations |
| `model/` | Python reference model, vector generator and the Murphi models |
| `tests/` | model tests, unit benches, vectors (`tests/cases/`) |
| `constraints/` | SDC for the modes func, shift, capture and mbist, and the core period's reader |
| `flow/` | floorplan, pad ring, macro placement, power grid, scan swap and stitch, clock trees, routing, ECO round |
| `tools/` | tool include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations for both grades and their locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, constraints, design review, integration, release notes |
| `runs/` | run table and run records |

## Open items

`tb/pending` holds the locked row `*` and three rows of the project's own,
none of them a sign-off item (run record 23):

- `mutant_mbist_ramp_off`: the memory test's ramp-off timer stuck at 1 ends
  the test three core cycles early. It is reachable, but the specification
  gives no test length to the cycle, so no bench written from it can fail the
  mutant yet.
- `bench_resets_cut_write_select` and `bench_tx_before_link_reset`: two faults
  of the locked bench that fail with correct RTL from some random start states
  (not those of the sign-off runs). Each row gives the case that the next bench
  must change.

What is still weak or only partly covered:

- The SRAM reads into their registers beside the macros are the closest
  paths at 8.0 ns, +0.061 ns. Nothing in the flow clocks a macro ahead of its
  read registers; the repair after the tree and the routed round hold them on
  sign-off's extraction (design review CR-3).
- The synchronizers of one reset can leave reset a cycle apart. The unit
  bench `reset_skew_tb` tries each one early and late and passes, but with
  the ring-side synchronizer late the host's four idle ring cycles after a
  ring reset have no cycle to spare (design review CR-9).
- When the loader's handshake reset lands on the clock edge of a decode step,
  the RTL simulation shows `rq_ack` pulse for zero time, which in silicon is
  a runt pulse into the ring clock's synchronizer. Both sides of the
  handshake are reset from the same pads, so we expect no effect, but no
  reset-crossing check has judged it.
- At 8.0 ns the core clock is exactly 4 to 5 of the link clock and 1 to 5 of
  the ring clock. Each run has its own bench seed, and `crossings` and
  `ordering` run at 8.51 ns so that their sweeps drift; the netlist
  simulations of memory BIST and reset run at 8.0 ns only.
- Mutant survivors: six of the seven are unreachable from the ports; two of
  them are proved, and for three the verdict rests on reasoning, monitors and
  directed runs (run record 23). The ring handshake reset synchronizer mutant
  is caught by `memory_faults` from its all-ones start and by `contention`
  from its random start.
- The equivalence job starts both designs from the resets (run record 22).
- The timing views cover mode func only. Their arcs on inputs under a
  `set_max_delay` bound come from an ideal-clock model (run record 13).
- Shift IR drop is the closest target to its limit: 1.45% on VDD.

The locked limits and the requirements, where they differ in form:

- `cells = 62000` in the limits is a ceiling at twice the planned size of
  about 31,000 cells. Sign-off's size check measures the synthesized netlist
  against it, and the design is under it with 46,568 cells.
- The 3.5 ns clock insertion and 0.6 ns skew limits of the requirements are
  not in the limits file. `make clock-tree` measures both on the final layout
  in every mode and corner and fails on a miss, and is a step of `make
  signoff`.
- `tx_ready` is listed in the limits' link input budget (0 to 4.5 ns against
  the pin). The chip takes `tx_ready` through a two-stage synchronizer into
  `rx_clk`, and sign-off applies no input delay to it: it times the path from
  the pin to the synchronizer's first stage by the project's `set_max_delay`
  of 10 ns, with hold cut, and its crossings check passes the synchronizer.
  That bound is met with 5.478 ns to spare at the slow corner.

## RTL freeze and outline

The RTL of release 1.0 was frozen at commit `09cb918`. One change followed,
with its failing run named in the commit (`89a83b8`): `ctx_loader` keeps a
captured ring request through a ring reset (run record 10). Release 1.1 changed
`link_rx` and `pkt_rx` for the receive abort (run record 18). Release 2.0
keeps that RTL; its freeze commit is `99686af`, which folds release 1.1's
patches into `rtl/`. The outline derived at freeze from layout r23 (1.096 mm2
of standard cells and 1.961 mm2 of SRAMs) is a die of at most 3,148 um. We use
a 2,420 um core with the 360 um pad ring, a 3,140 um die, and the west and
east strips stand 40.32 um in from the core edge so that the buses of the
outer rows have a channel there (run records 15 and 16).
