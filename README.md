# Tevel-SRTP

Tevel-SRTP is the SRTP media protection chip of a conferencing gateway. It sits
between the gateway's media processor and its network FPGA and protects or
unprotects RTP packets for up to 512 streams over two 16-bit valid/ready links,
with AES-128 counter mode and HMAC-SHA1 (80-bit tag), a 64-packet replay window
and rollover-counter estimation. A two-bit register ring loads stream contexts,
reads statistics and runs the memory test. The chip is built in IHP SG13G2 as
one flat level, `tevel_chip`: 72 pads, 14 single-port SRAMs and the core
`srtp_core`. Release 2.2 runs the core at 125 MHz (8.0 ns), with the clocks of
the register banks that hold their value gated, and mends two faults of the
sequence state by which a packet that was accepted and sent could lose its
commit. Its layout also meets the 117.5 MHz (8.51 ns) grade, so one mask set
serves both.

![Routed tevel_chip, release 2.2](runs/routed.png)

Release 2.2 is **signed off** under the limits of both grades. It is release
2.1's function, ports, pinout order, memories and clocks with the mended
`seq_unit`, on a 3,120 um die. `make signoff SIGNOFF_ARGS=--record` from a
clean clone of commit `54af772`, with an empty build folder, built layout
r39 (final DEF `cb621cb4...`), passed every step, and its whole sign-off run
under `signoff/tevel_chip_125.toml` ended SIGNOFF PASS with nothing pending.
The whole run under the 117.5 MHz limits (`signoff/tevel_chip.toml`) on the
same build's files ended SIGNOFF PASS, 29 passed. The release run
(`--release`) was not made for release 2.2. Timing is met in every mode and
corner, every SRAM is clocked
ahead of its read registers, and the functional IR case is measured at 1.25
times the power of the workload's traffic interval, where 1,200-byte packets
follow back to back (run record 31).

## Targets and results

Release 2.2's figures come from the layout r39 and the `make signoff` run that
built it from a clean clone of commit `54af772` (run record 31; sign-off
figures in `runs/signoff.csv`, timing in `runs/timing_summary.rst`, the run
table in `runs/runs.csv`). Release 2.1's come from its own `make signoff` run
(run record 30), with its traffic-interval figures measured on r37 rebuilt
from `f4def83` (run record 31).

| Target | Limit | Release 2.2 (r39) | Release 2.1 (r37) | Source |
|---|---|---|---|---|
| Core clock | 8.0 ns | 8.0 ns | 8.0 ns | `design.json`, sign-off sdc |
| Power, whole workload run at 125 MHz | at most 62.0 mW (2.1) | 47.4 mW (46.1 mW at 117.5 MHz, `make power-117`) | 48.1 mW | sign-off power and goal |
| Power, the workload's traffic interval at 125 MHz | | 73.0 mW | 73.4 mW | `make power-traffic` |
| Throughput, 1,200-byte packets back to back | at most 1,800 core cycles a packet | 1,728 (13.8 us) | 1,728 | bench `test=workload` |
| Context lookup latency | at most 9 core cycles | 9 in every run | 9 | bench, `LOOKUP_MAX` register |
| Setup at the slow corner, 5% OCV, 250 ps uncertainty | no negative slack, every mode | +0.210 ns worst (the rx_ready output; core paths from +0.325 ns, the AES round) | +0.212 ns | sign-off slack, 78 of 78 |
| Hold at the fast and slow corners | no negative slack, every mode | +0.111 ns worst (func and mbist, fast) | +0.133 ns | sign-off slack |
| Clock insertion from the pad | at most 3.5 ns, every mode and corner | 3.499 ns worst (shift_clk2, slow); core_clk 3.085 ns | 3.370 ns | `make clock-tree` |
| Clock skew | at most 0.6 ns | 0.538 ns worst (shift_clk3, slow); core_clk 0.504 ns | 0.528 ns | `make clock-tree` |
| SRAM clock against its read registers | no later | all 14 SRAMs 25 to 226 ps ahead in every mode and corner | 31 to 250 ps ahead | `make clock-tree` |
| Cells | about 31,000 planned | 36,287 after synthesis, the 52 signal pads included | 36,051 | sign-off size |
| SRAMs, pads | 14, 72 | 14, 72; pad order equal to 2.1's | 14, 72 | floorplan check, `doc/pinout.csv` |
| Square die, core utilization | 52% for die cost; die at most 3,148 um | 3,120 um die, 2,400 um core, 52.57% | 52.65% | `make die-util`, sign-off goals |
| Scan chains | 8, two per shift clock, within 5% | 8 chains of 1,215 to 1,216 flops (0.08%), 2 lockup latches | 1,215 to 1,216 | `make chain-check`, `make scan-sim` |
| Hold buffers | under 10% of cell area | 3.26% | 3.15% | `make hold-buffers` |
| Static IR drop, 1.25 x traffic interval | under 2% per rail | VDD 0.309%, VSS 0.345% | 0.309% / 0.345% (whole run: 0.231% / 0.222%) | `make ir-drop` |
| Static IR drop, shift at 50% toggle | under 2% per rail | VDD 1.694%, VSS 1.836% | 1.459% / 1.431% | `make ir-drop` |
| Routing, DRC and LVS | clean | 0 router violations; DRC and density clean; LVS 25 of 25 | clean, LVS 25 of 25 | sign-off routing, drc, lvs |
| Mutants | at least 26 of 30, and 14 of 20 in control | 27 of 30 (90%), 17 of 20 (85%) | 27 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 99.4% lines, 99.1% branches | 99.4% / 99.1% | sign-off coverage |

The power goal of release 2.1 was set on the sign-off power check's whole
workload run, whose first 464 us, up to the fifth packet sent, are mostly
the loading of eight contexts over the ring. The traffic interval alone,
from the fifth packet sent to the last, draws 73.0 mW, above that goal, and
the functional IR case takes that power.

Power by cell class at 125 MHz, on the whole workload run and on its traffic
interval (`scripts/power_table.py`, `runs/power_r39.txt` and
`runs/power_r39_traffic.txt`):

| Cell class | 2.2 cells | 2.2 whole run mW | 2.2 traffic interval mW | 2.1 whole run mW |
|---|---|---|---|---|
| scan flops | 9,724 | 10.21 | 17.08 | 10.19 |
| other flops and latches | 11 | 0.03 | 0.03 | 0.03 |
| clock gates | 680 | 1.33 | 1.46 | 1.33 |
| clock tree | 4,934 | 9.70 | 10.67 | 10.49 |
| pads | 72 | 21.63 | 34.08 | 21.63 |
| SRAMs | 14 | 1.91 | 3.52 | 1.91 |
| logic | 41,229 | 2.64 | 6.20 | 2.47 |
| total | | 47.45 | 73.04 | 48.05 |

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
buffers, TopMetal2 spacing, clock trees with each SRAM's clock against its
read registers, IR drop), the chain check, the netlist simulations of scan
shift and capture with every clock gate's enable, memory BIST with its faulty
memories and
reset, the hand-off views with their check, and the timing reports of every
mode and corner, the power tables by cell class and the power at 117.5 MHz.
Ahead of the project's checks, `make power-traffic` runs the sign-off power
check alone on the workload's traffic interval
(`signoff/tevel_chip_125_traffic.toml`), whose activity the IR drop script
takes. It prints a PASS or FAIL line for each step, and fails unless the
command's verdict is SIGNOFF PASS or OPEN and every step passes. From a clean
checkout it took 157 minutes on this machine, of which the whole sign-off
run took 95, most of them in the density deck, and the 117.5 MHz whole run
shared the machine for the last 45 (run record 31).
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_CONFIG=signoff/tevel_chip.toml` judges the layout under the 117.5 MHz
limits.

The core period is set once, as `core_clk`'s `period_ns` in `design.json`.
The constraints of every mode, synthesis, the layout flow and the benches read
it there (`doc/constraints.rst`).

`make power-117` runs the sign-off power check alone under the 117.5 MHz
limits with the core clock at 8.51 ns, on the final layout of `build/flow` or
of the build folder that `POWER_117_BUILD` names, and prints the power. It
runs from a project folder in `build/flow/power_117` that
`scripts/grade_project.py` derives from this one, with only `core_clk`'s
period changed. On layout r39 it gave 46.08 mW (run record 31).

Earlier releases are built from their own commits:

    git worktree add ../tevel-2.1 fc18383
    cd ../tevel-2.1 && make signoff

    git worktree add ../tevel-2.0 05ae27a
    cd ../tevel-2.0 && make signoff

    git worktree add ../tevel-1.1 a5fb155
    cd ../tevel-1.1 && make eco-layout     # release 1.1's layout; make signoff judges it too

    git worktree add ../tevel-1.0 1d624b7
    cd ../tevel-1.0 && make signoff

Release 2.0's `make gds`, run once from a clean clone of `05ae27a` in a folder
with nothing beside it, rebuilt release 2.0's final DEF byte for byte
(`f7f26c14...`; run record 28).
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
| `signoff/` | sign-off configurations for both grades and for the power of the workload's traffic interval, and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, constraints, design review, integration, release notes |
| `runs/` | run table and run records |

## Open items

No sign-off item is pending. `tb/pending` holds the locked row `*` and three
weaknesses of the bench (design review BR-1 and BR-2, run records 30 and 31):

- `bench_bist_length_one_cycle`: the bench takes the memory test timing
  exactly, but its STATUS reads land only on whole ring cycles and rx_ready
  moves in 10 ns steps, so a test one cycle long or short is caught from 19
  and 14 of 21 bench seeds at 8.0 ns, not from every one. The sign-off
  draw's mutant of the test's end is caught at 8.0 ns from every seed, and
  at 8.51 ns from none.
- `bench_power_up_reset_unjudged`: the transmit abort and rx_ready low are
  not judged during the power-up reset, only during every later one.
- `bench_decision_sequence_rows`: the sweep of a sequence row write across a
  packet's tag decision accepts a lost commit at up to three adjacent core
  offsets, one more than the tag pass cycle and the cycle after, because the
  receive crossing moves the tag pass by a cycle with the clock phase and
  the bench cannot group the offsets by phase from the pins.

What is still weak or only partly covered:

- Clock insertion is the closest target: shift_clk2 reaches its latest
  register (`u_ctx_lookup.bus[65]`) at 3.499 ns at the slow corner, against
  the limit of 3.5 ns. The mended RTL placed its trees about 0.13 ns later than
  release 2.1's (core_clk 3.085 ns against 2.951 ns), and no flow setting
  changed (run record 31).
- The SRAM clocks are placed at the clock tree step from placement
  estimates at the slow corner, and the ECO stage corrects them with the
  sign-off extraction at both corners, in both directions (run records 29
  and 31). On r39 it delayed `u_ctx_salt0` and `u_ctx_hash2`, which led by
  0.27 ns once routed, and `u_ctx_salt0` now leads by 25 ps at the fast
  corner, the least of the 14 (the ECO session read 40 ps). Layout r38,
  without that step, missed the core_clk skew limit by 8 ps, and the trial
  r35f by 38 ps (run record 27).
- The AES round's setup margin depends on where the tree builder puts its
  step register: on r35g it missed by 0.074 ns (run record 28).
- Stuck-at-1 faults on eleven of the new gate enables change no port and no
  register that is read: the gate only opens in cycles in which the register
  is not read. Each was tried on the chip bench and the unit benches and is
  listed with its reason in run record 28. The SRAM read register's is
  caught by `sram_tb`; the chip bench cannot see it.
- The enables of the tag shift register and the tag window run through 15 to
  18 logic levels. Sign-off times every gate's enable, and they pass, but they
  are the deepest enables of the design.
- The power check runs the core clock at the SDC's period, 8.0 ns under
  either grade's configuration. `make power-117` measures the 117.5 MHz
  grade in a derived project whose `design.json` sets 8.51 ns.
- The power goal is judged on the whole workload run, eight context loads and
  24 back-to-back packets in 805 us, on which release 2.1 set it. The
  traffic interval alone draws 73.0 mW, above the goal's 62.0 mW,
  and the functional IR case takes that interval. The gates save more in the
  loading part of the run than at full load: the SHA-1 core's gates are open
  in almost every cycle of a packet, so HMAC's flops keep most of their power
  under load.
- The Murphi pipeline model reads the committed state at the lookup's memory
  read and has no commit entries, so it could not show the stale commit entry
  that release 2.2 mends (run record 31). The chip bench's directed test and
  `tb_seq_unit` cover that case.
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
- Mutant survivors: the sign-off draw on the 2.2 RTL leaves the same six as
  on 2.1's, none in the gating logic or the mended sequence state (run
  records 28, 30 and 31). The draw was run at its default seed only.
- The memory test timing's 4 ns tolerance at a crossing on the chip is the
  specification's, not a measurement.
- The equivalence job starts both designs from the resets (run record 22).
- The timing views cover mode func only. Their arcs on inputs under a
  `set_max_delay` bound come from an ideal-clock model (run record 13). The
  view check allows a model up to 0.25 ns less setup slack than flat timing,
  because the layout tool's model writer calculates the transmit pads'
  delays with its own delay calculator, 52 ps slower at `ring_out[0]`, and
  has no option for it or for the load index (run record 28); every other
  difference is held to 50 ps.
- Shift IR drop is the closest IR figure to its limit: 1.836% on VSS and
  1.694% on VDD, where release 2.1 read 1.431% and 1.459%. The IR script's
  shift case gives 219.0 mW on r39 against 191.0 mW on r37 with the same
  10,565 flop outputs toggling, all of the rise in the AES unit. The case
  carries the flops' activity through the logic as if every input were
  independent, which through the AES round's XOR paths gives up to 680
  toggles a shift cycle on some nets. The figure is an overestimate that
  moves with each synthesis's cell mix; no simulation of a shift pattern
  gives the activity yet (run record 31).
- The ECO stage's timing session holds two scenes beside its six mode
  scenes: the flow's corner scenes, which become shift-mode scenes with no
  parasitics (the 54,260 nets of the STA-3366 warning). Hold repair acts on
  them: on r37 it put in 2,303 hold buffers where about 1,729 would have
  served (run record 30), and on r39 it put in 2,624, some of which no mode
  needs (3.26% of cell area in all). The SRAM clock steps read only the
  functional scenes, and sign-off times the layout with its own extraction,
  so its timing is right. The ECO session also leaves out the memory BIST
  mode, which sign-off times. Release 2.2 changes the ECO session only by its
  SRAM clock step.

The locked limits and the requirements, where they differ in form:

- `cells = 62000` in the limits is a ceiling at twice the planned size of
  about 31,000 cells. Sign-off's size check measures the synthesized netlist
  against it, and release 2.2 is under it with 36,287 cells (release 2.1:
  36,051).
- The 3.5 ns clock insertion and 0.6 ns skew limits of the requirements are
  not in the limits file. `make clock-tree` measures both on the final layout
  in every mode and corner and fails on a miss, and is a step of `make
  signoff`.
- `tx_ready` is listed in the limits' link input budget (0 to 4.5 ns against
  the pin). The chip takes `tx_ready` through a two-stage synchronizer into
  `rx_clk`, and sign-off applies no input delay to it: it times the path from
  the pin to the synchronizer's first stage by the project's `set_max_delay`
  of 10 ns, with hold cut, and its crossings check passes the synchronizer.
  That bound is met with 5.412 ns to spare at the slow corner.

## RTL freeze and outline

Release 2.2's RTL is release 2.1's with the two sequence-state mends
(`b0de5c5`, `112bb3c`), each preceded by the directed test that fails
without it (run record 31).

Release 2.1's RTL, with the clock gates, was frozen at commit `62ac7c6`,
when its placement met 8.0 ns at the slow corner with ideal clocks, +0.230 ns
(run record 27). One change followed (`09ba927`): each FIFO entry became a
register of its own generate block, because the storage array written on 32
gated clocks read as a memory that the sign-off rtl check cannot map (run
record 28). Its layout has a 2,400 um core and a 3,120 um die: the gated RTL placed
1.057 mm2 of cells on release 2.0's 2,420 um core, 51.6%, and 52% allows at
most 2,409 um (`flow/config.mk`, specification `Floorplan`).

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
