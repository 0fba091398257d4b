# Rufiji-DPA

Rufiji-DPA is the compute array of a processor's on-chip inference accelerator: a
residue-checked, block-scaled INT8 dot-product array in ASAP7 at 889 ps (1.125 GHz,
SS 0.63 V 100 C). Eight hardened tiles (`dpa_tile`, three lanes of eight INT8
products each) sit under the top level `rufiji_dpa`, which holds the operand input,
the broadcast to the tiles, the replay sequencer and error log, the output quantizer
and the register port. Every product, alignment and accumulation is checked by mod-3
and mod-7 residues, duplicated shift and overflow decisions and parity, and a tile
that sees a mismatch replays its unverified beats from its own buffers.

![routed tile, the notch at the lower right](runs/tile_routed.png)

**The design is not signed off.** The tile is routed to GDS and has had its first
sign-off run, which fails on setup slack (-41 ps), port-register skew, unstitched scan
and coverage; each miss stands in `signoff/pending`. The top is placed at full size on the
routed tile's views, and its clock tree, routing and sign-off are still to come.

## Targets and results

Figures at placement come from the flow's own reports with estimated parasitics, tile
sign-off figures from `signoff run signoff/dpa_tile.toml` on the routed tile (run
tile-route-2); runs/runs.rst names the run behind each one.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained RUN job | 192 MACs a cycle | 192.00 | bench `test=workload` |
| RTL coverage, all runs | 90% of lines and branches | 99.8% and 99.0% | signoff coverage, top level |
| Mutants caught | 26 of 30 and 14 of 20 | passed on three draws | signoff mutants, top level |
| Tile setup slack at SS, placed | >= -45 ps | -5.8 ps | tile placement, CI run |
| Tile setup slack at SS, signed off | >= 0 | -41.05 ps, open | tile-route-2 sign-off |
| Tile hold, slow and fast corners | >= 0 | met | tile-route-2 sign-off |
| Top notch and spine paths at SS, placed | >= -45 ps (0 at sign-off) | -9.7 ps (reset synchronizer to the notches) | top placement T8 |
| Top quantizer paths at SS, placed | 0 at sign-off | -151.3 ps, open | top placement T8 |
| Top hold at FF, both modes | >= 0 | not measured yet | |
| Tile static IR drop at the power-virus load | <= 0.8% | VDD 0.20%, VSS 0.25% (16.4 mW) | tile-route-2 sign-off |
| Static IR drop per rail, both levels, 1.25 x power virus | <= 3% | top not measured yet | |
| Drop at clock buffers and gates | <= 2% | not measured yet | |
| SLVT share of cells | <= 25% | tile 3.4% routed, top 10.2% placed | tile-route-2, top placement T8 |
| Tile utilization of the L | 58% | 56.8% | tile placement |
| Tile cells | about 24,000 | 37,153 placed, 42,624 routed | tile placement, tile-route-2 |
| Top cells | about 14,000 | 21,804 placed | top placement T8 |

The tile and top are larger than planned. The residue checks (two 48-bit mod-3 trees
and the mod-7 trees per lane), the Booth trees mapped without the library's full adders
(which meets the clock where the adder map did not), and the four quantizer block buffers
cost more than the plan estimated. LANES stays at 3, which the throughput goal needs. The
tile outline is 106.92 um square (an L of 9,099 um2), and the die 226.8 x 491.4 um.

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
