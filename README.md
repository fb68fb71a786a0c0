# Unimak-CSE

Unimak-CSE is the press controller's six-ink color separation engine. It takes
one 8-bit CMYK pixel per cycle of a 115 MHz pixel clock and gives six
linearized 10-bit inks (C, M, Y, K, orange, green) through input curves, a
four-dimensional simplex interpolation over five node banks, a total-ink
limiter and piecewise-linear output curves. Tables load over AHB-Lite. The
block is hardened flat on IHP SG13G2 as `unimak_cse`, with spare cells for a
metal-only respin (stepping A1).

![placed layout](runs/place_units.png)

The picture is the placed database of commit 83db205: banks 0 and 1 at the
north, 2 and 3 at the south, bank 4 in the band, the curve tables at the west
end and the output side in the east region. Colours mark the units.

## Status

The design is **not signed off**. The RTL, bench and flow through routing are
in place, and the misses of the last whole sign-off run stand in
`signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 108 Mpixel/s | 114.94 Mpixel/s | bench `test=workload`, commit 1fd1480 |
| line rate | at least 45,000 lines/s | 47,890 lines/s | bench `test=workload`, commit 1fd1480 |
| latency | at most 16 pclk cycles | 14 cycles | bench `test=workload`, commit 1fd1480 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85%/70% mutants | 11 runs pass, 99.2% lines and branches, 30/30 and 20/20 | `signoff --only bench,coverage,mutants`, commit 1fd1480 |
| pclk setup, slow corner | 8.70 ns, 0.26 ns uncertainty, 5% OCV | placed +0.023 ns (ideal clocks); routed -2.05 ns | placement report and first sign-off run, commit 1d3bd84 |
| hold, fast corner | 50 ps uncertainty | routed -0.081 ns | first sign-off run |
| utilization | 56% with spares | 56.4% placed | `make check-floorplan`, commit 83db205 |
| aspect | near 1.6:1 | 2078.40 x 1300.32 um, 1.598 | floorplan, commit 83db205 |
| spares | 3% of cell area, every cell within 75 um | 3.27%, reach met | flow spare report, commit 83db205 |
| A1 reserve | 2.5 ns slack, linear register to output buffer | 7.437 ns (placed) | placement report, commit 1d3bd84 |
| static IR drop | under 3% per rail | see `runs/` | first sign-off run |
| DRC, LVS | no marker, every pin matched | see `runs/` | first sign-off run |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `unimak_cse` |
| `tb/` | self-checking bench and its test plan |
| `model/` | bit-exact Python model, node-map check, vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS, ECO and views |
| `scripts/` | the project's own checks (floorplan, scan flush, four-state reset, spares, utilization, TopMetal2, clock slew, A0/A1 layers) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |

## Tools

The build needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and
the IHP SG13G2 kit under `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run`
counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, vectors, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff --early` on the placed database |
| `make bench` | lock, design and bench checks alone |
| `make place` | synthesis to the placed database `build/flow/8_place.odb` |
| `make finish` | clock tree, routing and GDS |
| `make views` | hand-off views in `build/views` |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the project's own checks |

`.ci/run` installs what is missing and calls `make ci`.
