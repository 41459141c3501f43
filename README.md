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

![Placed layout](runs/toe_placed.png)

The block is **not signed off**. The RTL, testbench, protocol models, constraints and the
flow through detailed placement are in place; clock tree, routing and the full sign-off
run are open (section "Status").

## Targets and results

Each figure names the run and the commit that gave it. The bench figures come from
`signoff run signoff/toe.toml --only lock,design,bench`; the layout figures from the flow
run recorded in `runs/runs.csv`.

| Target                                   | Limit            | Measured   | Run, commit |
|------------------------------------------|------------------|------------|-------------|
| Core clock                               | 137 MHz (7.299 ns) | see placed WNS | |
| TX throughput, sustained workload        | >= 1000 MB/s     | 1041 MB/s  | bench workload, 38d4c1a |
| RX throughput, sustained workload        | >= 1000 MB/s     | 1096 MB/s  | bench workload, 38d4c1a |
| Header interval                          | <= 2.0 cycles    | 2.00       | bench workload, 38d4c1a |
| First R beat after a response header     | <= 7 cycles      | 7 at the AXI port | toe_response smoke test (not a bench figure) |
| Cells as placed                          | about 31,000     | TBD        | |
| Excluded cells at every stage            | 0                | TBD        | |
| Setup WNS at placement, slow corner      | >= -0.36 ns      | TBD        | |
| Clock insertion / skew                   | <= 2.7 / 0.6 ns  | not built  | |
| Hold buffers                             | < 8% of cell area | not built | |
| Static IR drop                           | <= 2% per rail   | not run    | |
| Outline / starting utilization           | 3:2 / 52%        | TBD        | |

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

Closed: TBD. Open: TBD.
