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
flow through detailed placement are in place and pass, and the clock tree has been built
once; global routing overflows on this macro arrangement, so routing, GDS and the full
sign-off run are open (section "Status").

## Targets and results

Each figure names the run and the commit that gave it. "CI d97b386" is the CI script
(`.ci/run`) run on a clean checkout of commit d97b386; its bench figures come from
`signoff run signoff/toe.toml --only lock,design,bench` and its layout figures from the
flow through detailed placement, in the mode `func` at the slow corner with placement
parasitics and ideal clocks.

| Target                                   | Limit              | Measured                 | Run |
|------------------------------------------|--------------------|--------------------------|-----|
| TX throughput, sustained workload        | at least 1000 MB/s | 1041 MB/s                | CI d97b386, bench `workload` |
| RX throughput, sustained workload        | at least 1000 MB/s | 1096 MB/s                | CI d97b386, bench `workload` |
| Header interval                          | at most 2.0 cycles | 2.00                     | CI d97b386, bench `workload` |
| First R beat after a response header     | at most 7 cycles   | 7                        | bench `model_cases`, commit 18156e2 |
| Setup WNS at placement (137 MHz)         | no worse than -0.36 ns | -0.22 ns (TNS -3.06 ns) | CI d97b386, `make place` |
| Cells as placed                          | about 31,000       | 49,092 (miss)            | CI d97b386, `make place` |
| Excluded cells, synthesis to placement   | 0                  | 0 at every stage         | CI d97b386, `make check-cells` |
| Outline / utilization at floorplan       | 3:2 / 52%          | 1.505 / 52.7%            | CI d97b386, `make check-floorplan` |
| Scan chains                              | 8 (0-6 clk, 7 pclk) | 7 x 1033 on clk, 77 on pclk | CI d97b386, `make check-floorplan` |
| Line and branch coverage                 | at least 90%       | 99.9% / 99.4%            | `signoff run --only coverage`, commit 8987d9b |
| Mutants caught                           | 26 of 30, 14 of 20 | passed, 5 survivors      | `runs/mutants.rst` |
| Scan shift through the eight chains      | no wrong bit       | pass (placed database)   | `make scan-shift`, commit 1d9ff84 |
| Clock insertion / skew                   | at most 2.7 / 0.6 ns | 2.625 / 0.422 ns before routing | `runs/route_first_pass.rst` (cts 2), commit cd5690e |
| Hold buffers                             | under 8% of cell area | 1.51% before routing  | `runs/route_first_pass.rst` (cts 2), commit cd5690e |
| Global routing                           | no overflow        | 862 gcells (miss)        | `runs/route_first_pass.rst` (grt 4) |
| Static IR drop                           | at most 2% per rail | not run                 | open |

`PENDING_ENTRIES` is 32, the lowest allowed value, and still gives 58% more cells than
planned (`runs/pending_entries.rst`). The block is flat, so its sign-off timing is the
flat timing.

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

Closed: the specification and interface datasheet, the design review table, the Murphi
models (`make model` passes, with the three faults they found fixed in the rules), the
Python reference model, the full RTL, the testbench (twelve runs, all passing, with the
workload goals met), coverage, mutants, the restricted library, the constraints of both
modes, and the flow through detailed placement with its checks, all in CI.

Open, each with its figure in `signoff/pending`: routing, GDS and every sign-off check
that needs them. Global routing overflows (862 gcells at best) because the SRAM rows block
Metal2 to Metal4 across the core and the passages beside them fill, so the macro
arrangement has to change before the next pass (`runs/route_first_pass.rst`). Of three
arrangements with the macros stacked at the core edges, `west_stack` overflowed least at
global placement (585 gcells) and is the one to take next (`runs/macro_arrangement_route.rst`). Also open:
the placed cell count (49,092 against about 31,000), the reset tree, which synthesis
merges into one flop and placement buffers with chains of small buffers, and the timing of
the ordering unit's hold bit (WNS -0.22 ns at placement). No RTL freeze has been declared.
