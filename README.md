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

The block is **signed off** by the sign-off command: `make signoff` at commit ae502e9,
run from a clean clone, ended with SIGNOFF PASS toe: 29 passed (not applicable: lock,
which a clone without the lock cannot compare, frozen, rebuilt, levels, faults), and
every own check passed. That run's `make` still exited 1, because the summary script
compared the whole verdict line with "SIGNOFF PASS"; the script is fixed since, and was
run again alone on that run's folder (exit 0), but `make signoff` has not been run again
end to end after the fix. The block is flat, so its sign-off timing is the flat timing.
The one item in `signoff/pending` is the cell count against the plan.

RTL freeze: commit b2cf451. After it an RTL change needs a reason from a report, a
review finding or a failing test, written in its commit message.

## Targets and results

"release ae502e9" is `make signoff THREADS=8` in a fresh clone of commit ae502e9 with an
empty `build/` (104 minutes). Its figures equal those of "release 25c8566", the same target
with `SIGNOFF_FLAGS=--record` at the commit before, which wrote `runs/signoff.csv`; the
command's `record` check found all 22 figures of ae502e9 within 2% of it. "release
32213de" is the same target before the two-round ECO. The run records are in
`runs/make_signoff.rst`. Timing is the sign-off command's, with its extracted parasitics
and 5% OCV.

| Target                                   | Limit              | Measured                 | Run |
|------------------------------------------|--------------------|--------------------------|-----|
| TX / RX throughput, sustained workload   | at least 1000 MB/s | 1041 / 1096 MB/s         | release ae502e9, bench `workload` |
| Header interval                          | at most 2.0 cycles | 2.00                     | release ae502e9, bench `workload` |
| First R beat after a response header     | at most 7 cycles   | 7                        | release ae502e9, bench `model_cases` |
| Setup, every mode, slow corner           | 0 ns or better     | +0.045 ns (func)         | release ae502e9 |
| Hold, every mode and corner              | 0 ns or better     | +0.075 ns                | release ae502e9 |
| Slew, capacitance, fanout, port buffers  | within limits      | pass                     | release ae502e9 |
| Clock insertion / register skew (own script, extracted) | at most 2.7 / 0.6 ns | 1.545 / 0.317 ns | release ae502e9, `final-clock` |
| Hold buffers                             | under 8% of cell area | 2.59%                 | release ae502e9, `final-hold-buffers` |
| Outline / utilization at floorplan       | 3:2 / 52%          | 1.5045 / 52.67%          | release ae502e9, `final-outline` |
| Excluded cells, synthesis to final       | 0                  | 0 at every stage         | release ae502e9, `final-cells` |
| Scan shift through the eight chains      | no wrong bit       | pass, 3010 bits          | release ae502e9, `final-scan` |
| Four-state reset simulation              | no unknown control output | pass              | release ae502e9, `final-fourstate` |
| Static IR drop                           | at most 2% per rail | 0.143%                  | release ae502e9 |
| DRC / LVS                                | clean              | clean / clean            | release ae502e9 |
| Cells as placed                          | about 31,000       | 54,919 final (miss)      | release ae502e9 |
| Line and branch coverage                 | at least 90%       | 99.9% / 99.4%            | release ae502e9 |
| Power, sustained workload                | none               | 69.3 mW                  | release ae502e9 |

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
the mutant check, `make signoff` the full sign-off (from a clean checkout, about 80 to
110 minutes on 8 threads). `make signoff SIGNOFF_FLAGS=--record` also writes the run's
figures to `runs/signoff.csv`, which the command's `record` check compares later runs with;
the file is generated by that run and committed as written.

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

Open in `signoff/pending`: the cell count (54,919 against about 31,000 planned, with
`PENDING_ENTRIES` at its lowest value). The ECO runs in two rounds on the sign-off
command's extraction (`flow/scripts/eco_timing.tcl`); its last setup slack is 0.045 ns,
so a change anywhere upstream can bring the APB read path back below zero. The
hand-off views (GDS, LEF, Liberty for the slow and fast corners, each written in a
session of its own and without the constraints' driving cells, netlist, SPEF, SDC for
both modes) are written by `make signoff` into `build/flow/handoff`.
