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

![Routed layout](runs/toe_routed.png)

The block is **not signed off**. It is routed and filled, with a GDS, and `make signoff`
has run to the end with SIGNOFF FAIL: 26 checks pass, among them routing, DRC, LVS, antenna, IR drop,
equivalence, the RTL comparison, crossings, clocks and the gate-level bench; slack and
electrical fail, and the run record is open, each listed with its figure in
`signoff/pending`. The block is flat, so its sign-off timing is the flat timing.

RTL freeze: commit b2cf451. After it an RTL change needs a reason from a report, a
review finding or a failing test, written in its commit message.

## Targets and results

"release ec685d7" is `make signoff` in one checkout: the flow through routing and fill
was built from a clean checkout of commit 3c6bf9c (40 minutes on 8 threads), and the
checkout was then brought to commit ec685d7, whose changes since touch only the ECO
stage, the hand-off target and the sign-off configuration, so `make signoff` rebuilt the
ECO, the GDS and the hand-off views and ran the command and every own check (44
minutes). The run record is `runs/macro_column.rst`. Timing is the sign-off command's,
with its extracted parasitics and 5% OCV.

| Target                                   | Limit              | Measured                 | Run |
|------------------------------------------|--------------------|--------------------------|-----|
| TX / RX throughput, sustained workload   | at least 1000 MB/s | 1041 / 1096 MB/s         | release ec685d7, bench `workload` |
| Header interval                          | at most 2.0 cycles | 2.00                     | release ec685d7, bench `workload` |
| First R beat after a response header     | at most 7 cycles   | 7                        | release ec685d7, bench `model_cases` |
| Setup, func, slow corner                 | 0 ns or better     | -0.414 ns, 13 endpoints (miss) | release ec685d7 |
| Hold, every mode and corner              | 0 ns or better     | -0.082 ns, 7 SRAM inputs (miss) | release ec685d7 |
| Clock insertion / register skew (own script, extracted) | at most 2.7 / 0.6 ns | 1.545 / 0.317 ns | release ec685d7, `final-clock` |
| Hold buffers                             | under 8% of cell area | 2.23%                 | release ec685d7, `final-hold-buffers` |
| Outline / utilization at floorplan       | 3:2 / 52%          | 1.5045 / 52.67%          | release ec685d7, `final-outline` |
| Excluded cells, synthesis to final       | 0                  | 0 at every stage         | release ec685d7, `final-cells` |
| Scan shift through the eight chains      | no wrong bit       | pass, 3010 bits          | release ec685d7, `final-scan` |
| Four-state reset simulation              | no unknown control output | pass              | release ec685d7, `final-fourstate` |
| Static IR drop                           | at most 2% per rail | 0.143%                  | release ec685d7 |
| DRC / LVS                                | clean              | clean / clean            | release ec685d7 |
| Cells as placed                          | about 31,000       | 54,384 final (miss)      | release ec685d7 |
| Line and branch coverage                 | at least 90%       | 99.9% / 99.4%            | release ec685d7 |
| Power, sustained workload                | none               | 69.2 mW                  | release ec685d7 |

`PENDING_ENTRIES` is 32, the lowest allowed value, and still gives far more cells than
planned (`runs/pending_entries.rst`).

## Test command

CI (`.ci/run`) installs what it uses and runs

    make test

which runs `signoff run signoff/toe.toml --only lock,design,bench`, the reference-model
tests (`python3 -m pytest -q tests/model`), the flow through detailed placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the excluded-cell count, the floorplan and scan check,
`signoff run --early` on the placed database, and the four-state simulation.

Other targets: `make model` runs the Murphi protocol models (outside CI), `make mutants`
the mutant check, `make signoff` the full sign-off.

## Tools

The project needs, as installed on the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur (from
Debian's packages) for `make model`.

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
| `doc/`        | Specification, interface datasheet, design review, protocol models |
| `runs/`       | Table of runs, run records and layout pictures |

## Status

Open, each in `signoff/pending` with its figure: setup on the APB read path (-0.414 ns),
hold at seven table inputs (-0.082 ns at the fast corner), a shift-mode recovery path
from `rst_n` (-0.031 ns), slew at five SRAM inputs, one hold buffer over its load limit,
six `scan_in` ports without an input buffer, the run record, and the cell count. The
ECO repairs on estimates for the nets that it changes, so a second ECO round on fresh
parasitics is the next step. The hand-off views (GDS, LEF, Liberty for the slow and
fast corners, netlist, SPEF, SDC for both modes) are written by `make signoff` into
`build/flow/handoff`.
