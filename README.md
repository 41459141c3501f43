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
has run to the end with SIGNOFF FAIL: 23 checks pass, among them DRC, antenna, IR drop,
equivalence, the RTL comparison, crossings, clocks and the gate-level bench; routing,
LVS, parasitics, slack and electrical fail, each listed with its figure in
`signoff/pending`. The block is flat, so its sign-off timing is the flat timing.

RTL freeze: commit b2cf451. After it an RTL change needs a reason from a report, a
review finding or a failing test, written in its commit message.

## Targets and results

"release c586357" is `make signoff` in one checkout: the flow through routing and fill
was built from a clean checkout of commit 3c6bf9c (40 minutes on 8 threads), and the
timing ECO, the sign-off command and the own checks were then run at commit c586357,
whose changes since touch only the ECO stage and the sign-off configuration (45
minutes). The run record is `runs/macro_column.rst`. Timing is the sign-off command's,
with its extracted parasitics and 5% OCV.

| Target                                   | Limit              | Measured                 | Run |
|------------------------------------------|--------------------|--------------------------|-----|
| TX / RX throughput, sustained workload   | at least 1000 MB/s | 1041 / 1096 MB/s         | release c586357, bench `workload` |
| Header interval                          | at most 2.0 cycles | 2.00                     | release c586357, bench `workload` |
| First R beat after a response header     | at most 7 cycles   | 7                        | release c586357, bench `model_cases` |
| Setup, func, slow corner                 | 0 ns or better     | -0.334 ns, 4 endpoints (miss) | release c586357 |
| Hold, every mode and corner              | 0 ns or better     | +0.035 ns (fast)         | release c586357 |
| Clock insertion / register skew (own script, extracted) | at most 2.7 / 0.6 ns | 1.545 / 0.317 ns | release c586357, `final-clock` |
| Hold buffers                             | under 8% of cell area | 2.30%                 | release c586357, `final-hold-buffers` |
| Outline / utilization at floorplan       | 3:2 / 52%          | 1.5045 / 52.67%          | release c586357, `final-outline` |
| Excluded cells, synthesis to final       | 0                  | 0 at every stage         | release c586357, `final-cells` |
| Scan shift through the eight chains      | no wrong bit       | pass, 3010 bits          | release c586357, `final-scan` |
| Four-state reset simulation              | no unknown control output | pass              | release c586357, `final-fourstate` |
| Static IR drop                           | at most 2% per rail | 0.148%                  | release c586357 |
| DRC / LVS                                | clean              | 0 / 3 opens (miss)       | release c586357 |
| Cells as placed                          | about 31,000       | 54,417 final (miss)      | release c586357 |
| Line and branch coverage                 | at least 90%       | 99.9% / 99.4%            | release c586357 |
| Power, sustained workload                | none               | 69.2 mW                  | release c586357 |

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

Open, each in `signoff/pending`: three clock nets that the ECO inserted and never
routed (routing, LVS, parasitics), setup at -0.334 ns on four endpoints, slew at 24
SRAM inputs, two hold-buffer loads and the pclk root's fanout, the run record, the
hand-off views (the target copied the wrong Liberty name) and the cell count. The ECO
script and the hand-off target were fixed after the release run (commit ec685d7), and a
`make signoff` of that commit was started but had not finished when this was written, so
those fixes are not yet measured.
