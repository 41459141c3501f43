# Stawell-TOE

Stawell-TOE (`toe`) is the initiator-side RapidIO transaction ordering engine of a space
payload DSP. DSP masters reach it through a 64-bit AXI4 slave with 4-bit IDs. It cuts
each burst into RapidIO NREAD, NWRITE_R and SWRITE requests, holds a request while an
earlier one of the same flow or the same 64-byte block is pending, sends the requests
under link credits on a 64-bit packet interface to the neighboring PHY block, matches the
returning responses, and returns read data and write responses to each AXI ID in request
order. Registers, counters and timeout status sit behind APB. It is one flat block in
IHP SG13G2 on the yield-approved (restricted) cell list, at 137 MHz, with eight SRAM
macros.

![Routed layout: SRAM column (navy) with Metal5 stripes, TopMetal1 grid (green), signals on Metal2 to Metal5, pins (magenta)](runs/toe_layout.png)

## Releases

Release 1.0 is commit 795128f. `make signoff` in a clean clone of that commit beside
the project checkout, so that the sign-off command compared the locked limits, ended
with **SIGNOFF PASS toe: 29 passed** (not applicable: frozen, rebuilt, levels, faults,
record), every own check passed, and `make` exited 0. It stays buildable from its
commit and was the signed-off block until release 1.2. At 260e68d the command was run again with
`--record` on the unchanged database: SIGNOFF PASS, with `power_mw` moved from 70.19 to
72.52 mW because the bench checks added after 795128f drive noise on the idle PHY
receive lines (`runs/release_1_1.rst`, section 1). A commit that moves a recorded
figure is followed by a run that records it.

Release 1.4 is commit 3165456, the block handed to the chip. The core side of the APB
handshake samples the APB side's synchronized reset instead of `presetn`, so that a
`presetn` pulse between two `clk` edges can no longer make it execute the last access
again (design review record table 4-1, F-5). The GDS filler keeps away from every net
whose driver has setup slack under 0.5 ns, the second ECO round repairs on the
extraction of the first round's layout with its filler grounded, and the timing
abstracts keep the port driving cells. `make signoff THREADS=12 SIGNOFF_FLAGS=--record`
in a clean clone of 3165456 beside the checkout (23:22 to 02:19 UTC, 177 minutes) ended
with **SIGNOFF PASS toe: 29 passed** (not applicable: frozen, rebuilt, levels, faults,
record), and the density run with SIGNOFF PARTIAL toe-fill, open on TM2.c alone under
its `tool:` row. Every own check passed, including the filler timing (+0.117 ns of
setup with the filler grounded) and the abstract check (within 13 ps), and `make`
exited 0. The excluded-cell count is 0 at every stage. Release 1.4 is **signed off**
(`runs/release_1_4.rst`).

Release 1.3 is commit 58756c6. It mends four RTL faults of release 1.2. The posted-write
floor is kept per queue, and an answered fence clears only its own queue. The pieces of
one write block stay in one queue, so the block's payload slot is freed only after its
last piece. The core reset and the core side of the APB handshake enter reset at a
`clk` edge, and no `clk`-domain output or APB capture changes between edges
(`runs/release_1_3.rst`, design review record table 4-1). The block was
laid out again from synthesis with the flow of release 1.2. `make signoff THREADS=12
SIGNOFF_FLAGS=--record` in a clean clone of 58756c6 beside the checkout (17:40 to about
20:14 UTC, 154 minutes) ended with **SIGNOFF PASS toe: 29 passed** (not applicable:
frozen, rebuilt, levels, faults, record), and the density run with SIGNOFF PARTIAL
toe-fill, open on TM2.c alone under its `tool:` row. The excluded-cell count is 0 at
every stage. Two own checks failed, so `make` exited 1: the filler timing, where one
endpoint reads -0.095 ns of setup with every filler rectangle grounded, and the Liberty
abstract check, where the abstract's PHY input setup at the slow corner is 21 ps more
pessimistic than flat timing against a tolerance of 20 ps (`runs/release_1_3.rst`,
section 4). Release 1.3 is therefore **not signed off**, and release 1.4 replaces it.

Release 1.2 is commit 8844b54. It checks the block as release 1.0 did, with the kit's
main and extra rules and LVS, and runs the kit's density deck on the same GDS in a
configuration of its own (`signoff/toe_fill.toml`), since that deck is a chip-level
check whose TopMetal2 minimum concerns a layer the block may not draw. It keeps the
database fill to TopMetal1, places GDS filler that keeps away from clock wires and from
the nets of setup paths near the limit, and times the filled layout with the filler as
grounded metal. The tree stage regroups clock nets over the fanout limit of 8, so that
the ECO adds no clock buffer, and the endpoint report reads the ports as the command
does. `make signoff THREADS=12 SIGNOFF_FLAGS=--record` in a clean clone of 8844b54
beside the checkout (04:00 to 06:48 UTC, 168 minutes) ended with **SIGNOFF PASS toe: 29
passed** (not applicable: frozen, rebuilt, levels, faults, record), and the density run
with SIGNOFF PARTIAL toe-fill, open on TM2.c alone under its `tool:` row. Every own
check passed and `make` exited 0. Release 1.2 was the last signed-off block before
release 1.4. With the filler as grounded metal, setup reads +0.114 ns and hold +0.071 ns, and the largest
`clk` insertion 2.695 ns against 2.7 (`runs/release_1_2.rst`).

Release 1.1 is commit 9fb8845. It times the block with the Liberty files that the flow
reads (the kit's standard-cell revision 0.1.4 through the restricted views, and the
kit's SRAM views), builds the clock tree from its loads without dummy loads, registers
the response header's table-port claim at the PHY port, checks the kit's density rules,
places decap cells in place of filler cells away from the logic, and adds Activ and
metal filler to the GDS. `make signoff THREADS=12 SIGNOFF_FLAGS=--record` in a clean
clone of 9fb8845 beside the checkout (22:42 to 00:43 UTC, 121 minutes) ended with
**SIGNOFF OPEN toe: 28 passed; open: drc** (not applicable: frozen, rebuilt, levels,
faults, record). The one open item is the kit's global TopMetal2 density (TM2.c), which
the command applies to the block although its limits leave TopMetal2 to the chip. It is
held by a `tool:` row in `signoff/pending`, and the outline and LEF checks, which find
nothing on TopMetal2, stand in for it. Every own check passed and `make` exited 0.
Release 1.1 is therefore **not signed off** by the command's verdict, and release 1.0
stays the signed-off block. Against release 1.0 with the same bench it reads 51.9 mW at
the sustained workload with 14.0 mW in the clock, against 72.5 and 34.4 mW, and register
skew 0.365 ns at the slow corner (`runs/release_1_1.rst`, sections 8 to 10). Two earlier
release runs, at 9bb8ef8 and 146a960, failed on ECO faults that 9fb8845 mends.
The gating of every enabled register group (commit d7c356a, 83.7% of the flops behind
96 gates) passed the locked bench, coverage and both mutant bars, but its tree missed
the insertion and skew limits at the slow corner, and cloning its gates met them only
by raising the clock power, so release 1.1 keeps the gating of release 1.0
(`runs/release_1_1.rst`, section 5).

RTL freeze: commit b2cf451. After it the register read was registered in two stages
(commits 916ed85 and df64c6c), with the reason from the sign-off report in each commit
message, four faults were mended for release 1.3 (commit 6a6b452) and one for release
1.4 (commit 0013e56), each with a new layout run instead of an ECO. No ECO or metal-change
script of an earlier layout is therefore kept.

## Hand-off views

`make handoff` (run by `make signoff` after the sign-off command) writes into
`build/flow/handoff`: the GDS with filler cells and metal and Activ filler, the netlist for
timing (`toe.v`) and with supplies for LVS (`toe_pwr.v`), the LEF abstract (signal pins
on Metal2 north and Metal3 east and west, VDD and VSS on TopMetal1 only, nothing on
TopMetal2), late and early Liberty timing abstracts at the slow, typical and fast
corners (each written in a session of its own), SPEF at the three corners, stand-alone
SDC for the modes `func` and `shift`, and the cell-list report of every stage with its
count of excluded cells. Two own checks of `make signoff` hold the LEF against the
database and the Liberty abstracts against flat timing. `doc/integration.rst` is the
chip team's datasheet of the block.

## Targets and results

"release 3165456" is `make signoff THREADS=12 SIGNOFF_FLAGS=--record` in a fresh clone
of 3165456 beside the project checkout, with an empty `build/`, and "release 58756c6"
the same at 58756c6. Timing is the sign-off command's, with its extracted parasitics and
5% OCV, on the kit's Liberty files (revision 0.1.4). The run records are
`runs/release_1_4.rst`, sections 4 and 5, and `runs/release_1_3.rst`, sections 3 and 4.

| Target                                   | Limit              | Release 1.4 (3165456)    | Release 1.3 (58756c6) | Run of 1.4 |
|------------------------------------------|--------------------|--------------------------|-----------------------|-----|
| TX / RX throughput, sustained workload   | at least 1000 MB/s | 1041 / 1096 MB/s         | 1041 / 1096 MB/s      | bench `workload` |
| Header interval                          | at most 2.0 cycles | 2.00                     | 2.00                  | bench `workload` |
| First R beat after a response header     | at most 7 cycles, plus 1 for each doubleword of the NREAD region before the one that holds the burst's first byte | 7 (first byte in the region's first doubleword) | 7 | bench `model_cases` |
| APB wait states (interface datasheet 2.4)| 5 to 6             | 5 in every access        | 5 in every access     | bench, every run |
| Setup, every mode, slow corner           | 0 ns or better     | +0.195 ns (func)         | +0.208 ns (func)      | command |
| Hold, every mode and corner              | 0 ns or better     | +0.047 ns (fast)         | +0.043 ns (fast)      | command |
| Setup / hold with the filler grounded    | 0 ns or better     | +0.117 / +0.073 ns       | **-0.095** / +0.048 ns (missed) | `final-fill-timing` |
| Slew, capacitance, fanout, port buffers  | within limits      | pass                     | pass                  | command |
| Clock insertion / register skew, slow    | at most 2.7 / 0.6 ns | 2.608 / 0.396 ns (command: 0.398); 2.680 / 0.411 ns with the filler grounded | 2.483 / 0.515 ns | `final-clock`, `final-fill-timing` |
| Clock buffers added by the ECO           | none               | 0                        | 0                     | ECO log |
| Hold buffers                             | under 8% of cell area | 1.99%                 | 1.86%                 | `final-hold-buffers` |
| Outline / utilization at floorplan       | 3:2 / 52%          | 1.5053 / 52.72%          | 1.5053 / 52.72%       | `final-outline` |
| Die area (goal)                          | at most 2,925,000 um2 | 2,914,056 um2         | 2,914,056 um2         | command |
| Excluded cells, synthesis to final       | 0                  | 0 at every stage and round| 0 at every stage and round | `final-cells` |
| Scan shift through the eight chains      | no wrong bit       | pass, 3023 bits          | pass, 3023 bits       | `final-scan` |
| Four-state reset simulation              | no unknown control output | pass              | pass                  | `final-fourstate` |
| APB capture at an APB reset, short APB reset pulses | changes only at `clk` edges, no access repeated | pass, 30 points and 16 pulses | pass, 30 points (pulses not run) | `make apb-reset` (CI) |
| Static IR drop, worst rail               | at most 2%         | 0.127%                   | 0.168%                | command |
| DRC (main and extra rules) / LVS         | clean              | clean / clean            | clean / clean         | command |
| Density deck, run on its own             | kit's rules        | open on TM2.c alone (tool row); Metal1 to Metal5 37.03 to 37.13%, Activ 37.32% | open on TM2.c alone (tool row) | `signoff-fill` |
| LEF abstract against the database        | exact              | pass                     | pass                  | `final-lef` |
| Liberty abstracts against flat timing    | 20 ps per port group | within 13 ps            | **21 ps** at slow PHY inputs (missed) | `final-abstract` |
| Cells as placed                          | about 55,000 (corrected plan; first estimate about 31,000) | 53,318 | 53,278 | command |
| Line and branch coverage                 | at least 90%       | 100% / 99.7%             | 100% / 99.7%          | command |
| Mutants, all / control                   | locked bars        | 90% / 95% (second draw 96.7% / 95%) | 86.7% / 95%  | command |
| Power, sustained workload                | none (clock aim 20 mW) | 52.6 mW (14.3 mW clock); light load 46.8 mW | 52.4 mW (14.2 mW clock) | command |
| Registers behind a clock gate            | aim 75%            | 2,431, 33.0% (pending)   | 2,431, 33.0%          | `clock-stats` |

The release 1.1 figures are in `runs/release_1_2.rst`, section 5, and the release 1.0
figures in `runs/release_1_1.rst`, section 10.

## Test command

CI (`.ci/run`) installs what it uses and runs

    make test

which runs `signoff run signoff/toe.toml --only lock,design,bench`, the APB reset bench
(`make apb-reset`, `presetn` falling at 30 points of the core's capture cycle and 16
short `presetn` pulses between `clk` edges), the reference-model
tests (`python3 -m pytest -q tests/model`), the flow through detailed placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the excluded-cell count, the floorplan and scan check,
`signoff run --early` on the placed database, the four-state simulation, and the
judgements of the density run and of the filler timing on recorded bad inputs.

Other targets: `make model` runs the Murphi protocol models (outside CI), `make mutants`
the mutant check, `make signoff` the full sign-off (from a clean checkout, about 110 to
130 minutes on 8 threads with the machine to itself, 234 minutes for release 795128f
beside other runs, and 154 to 177 minutes for releases 1.2 to 1.4 on 12 threads, density run included). `make layout-pictures` draws `runs/toe_layout.png` and
`runs/toe_congestion.png`, and `make size-report` tabulates the final database by unit
and cell class, and `make worst-endpoints` lists the ten worst setup and hold endpoints of
the final database on the command's extraction. `make trace-path` lists the worst setup paths with their nets and the registers in
the fanin of each stage, and `make liberty-inventory` lists the Liberty files that each tool read in a build,
failing on any file that is not one of the flow's. `make signoff SIGNOFF_FLAGS=--record` also writes the run's
figures to `runs/signoff.csv`, which the command's `record` check compares later runs with;
the file is generated by that run and committed as written. `make fill-timing` times the
final database with its GDS filler as grounded metal, `make coupling-probe` tabulates
the capacitance that filler adds to a lone wire, and `make density-run-case` and `make
fill-timing-case` show that the judgements of the density run and of the filler timing
fail on a bad input.

## Tools

The project needs, as installed on the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur (from
Debian's packages) for `make model`. Where the command judges something that it cannot
judge right for this block, the item is listed in `signoff/pending` with a reason that
starts with `tool:` and names the own check that stands in. The one such row is the
kit's TopMetal2 density (TM2.c) in the separate density run (`toe-fill`), for which the
outline and LEF checks stand in.

## Layout of the repository

| Folder        | Contents |
|---------------|----------|
| `rtl/`        | SystemVerilog, one module per file; `toe_pkg.sv` holds `PENDING_ENTRIES` |
| `tb/`         | Self-checking top-level testbench |
| `model/`      | Python reference model and Murphi protocol models |
| `tests/`      | Model tests, the four-state simulation, and inputs in `tests/cases/` |
| `constraints/`| SDC by clock and interface, lists for the modes `func` and `shift` |
| `flow/`       | ORFS configuration and the project's Tcl and Python hooks |
| `signoff/`    | Sign-off configuration, locked limits, pending list |
| `doc/`        | Specification, interface datasheet, integration datasheet, design review, protocol models |
| `runs/`       | Table of runs, run records and layout pictures |

## Status

Release 1.4 (3165456) is **signed off**: its `make signoff` gave SIGNOFF PASS toe: 29
passed, every own check passed, and `make` exited 0 (`runs/release_1_4.rst`).

Open in `signoff/pending`:
- the cell count against the first estimate (53,318 in release 1.4 against about
  31,000, with `PENDING_ENTRIES` at its lowest value; the plan is corrected to about
  55,000 cells in the specification, section 12.1),
- the kit's global TopMetal2 density (TM2.c, 0% against 25%) in the density run
  (`signoff/toe_fill.toml`), which is not the block's sign-off. This is a `tool:` row:
  the deck can't be limited to the layers that a block draws, and the block's limits
  and requirements leave TopMetal2 to the chip. It was tried again in release 1.4 and
  still fails. The own outline check (no TopMetal2 shape in the final database) and LEF
  check (no TopMetal2 pin or obstruction) stand in for it. Every other main, extra and
  density rule must pass in that run, and `make signoff` fails when one doesn't,
- the share of registers behind a clock gate (33.0% against the aim of 75%), whose
  gated RTL missed the tree limits, or met them with cloned gates at a higher clock
  power (`runs/release_1_1.rst`, section 5).

The metal filler is not in the extraction, so its coupling is bounded with the filler
as grounded metal (`make fill-timing`) and not extracted as floating metal. The second
ECO round repairs on that bound. The largest `clk` insertion at the slow corner grew from
2.483 ns in release 1.3 to 2.608 ns, and reads 2.680 ns with the filler grounded, 20 ps
inside the limit of 2.7 ns. Its cause was not traced. The timing abstracts' setup arcs
of `rst_n` and `presetn` are up to 1.91 ns optimistic at the slow corner, and the hold
check of `axi_wstrb[1]` is 70 ps optimistic against flat timing of `toe.v`; neither is
in a group of the abstract check (`runs/abstract_drivers.rst`, section 5). The ordering
of the APB side's reset and the cleared request toggle at the core side's synchronizers
rests on the toggle's clear-to-output, and no timing check bounds it. The run records
are `runs/release_1_4.rst`, `runs/abstract_drivers.rst`, `runs/release_1_3.rst`,
`runs/release_1_2.rst`,
`runs/release_1_1.rst`, `runs/clock_tree.rst`, `runs/density_fill.rst`,
`runs/make_signoff.rst`, `runs/rc_correlation.rst`, `runs/pdn_metal5.rst` and
`runs/size_and_buffers.rst`, and `runs/runs.csv` is the table of runs.
