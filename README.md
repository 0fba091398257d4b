# Rufiji-DPA

Rufiji-DPA is the compute array of a processor's on-chip inference accelerator: a
residue-checked, block-scaled INT8 dot-product array in ASAP7 at 889 ps (1.125 GHz,
SS 0.63 V 100 C). Eight hardened tiles (`dpa_tile`, three lanes of eight INT8
products each) sit under the top level `rufiji_dpa`, which holds the operand input,
the broadcast to the tiles, the replay sequencer and error log, the output quantizer
and the register port. Every product, alignment and accumulation is checked by mod-3
and mod-7 residues, duplicated shift and overflow decisions and parity, and a tile
that sees a mismatch replays its unverified beats from its own buffers.

![placed tile](runs/tile_placed.png)

**The design is not signed off.** It is placed at full size at both levels; clock
trees, routing, GDS and the sign-off runs are still to come.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained RUN job | 192 MACs a cycle | 192 | bench `test=workload` |
| Tile setup slack at SS, placed | >= -45 ps at placement, 0 at sign-off | see runs/runs.rst | tile placement |
| Top setup slack at SS, placed | >= -45 ps at placement, 0 at sign-off | see runs/runs.rst | top placement |
| Hold at FF, both modes | >= 0 | not measured yet | |
| Static IR drop per rail, both levels, 1.25 x power virus | <= 3% | not measured yet | |
| Drop at clock buffers and gates | <= 2% | not measured yet | |
| SLVT share of cells | <= 25% | see runs/runs.rst | placement |
| Tile utilization of the L | 58% | see runs/runs.rst | placement |
| Cells, tile and top | about 24,000 and 14,000 | see runs/runs.rst | synthesis |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and unit benches |
| `model/` | the reference model, the vector generator and the Murphi models |
| `tests/cases/` | generated directed vectors and the project's own bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs, run records and layout pictures |

## Building and testing

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), Verilator,
Icarus Verilog, Python 3 and, for `make model` only, rumur (Debian package).

| Command | What it does |
|---|---|
| `make test` | the landing checks, `.ci/run` |
| `make bench` | every testbench run with Verilator |
| `make model` | both Murphi models (outside CI) |
| `make -f flow/flow.mk DESIGN=dpa_tile flow-place` | the tile through placement |
| `make signoff` | every level through `signoff run` |

The test command that CI calls is `bash .ci/run`.
