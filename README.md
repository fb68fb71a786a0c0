# Unimak-CSE

Unimak-CSE is the press controller's six-ink color separation engine. It takes
one 8-bit CMYK pixel per cycle of a 115 MHz pixel clock and gives six
linearized 10-bit inks (C, M, Y, K, orange, green) through input curves, a
four-dimensional simplex interpolation over five node banks, a total-ink
limiter and piecewise-linear output curves. Tables load over AHB-Lite. The
block is hardened flat on IHP SG13G2 as `unimak_cse`, with spare cells for a
metal-only respin (stepping A1).

![routed layout](runs/route_final.png)

The picture is the final routed database of the clean-checkout run
(`runs/08_clean_signoff.rst`, back end of commit d8a0cf4): banks 0 and 1 at
the north, 2 and 3 at the south, bank 4 in the band with the ink lanes above
and below it, the curve tables at the west end and the output side and AHB
port in the east region.

## Status

The design is **not signed off**, because two of the project's own checks
still miss. RTL is frozen (below). `make signoff` from a fresh clone rebuilt
every stage to GDS, and with the second ECO round every check of the
sign-off command passes on that database: setup, hold, electrical, clocks,
port skew, gatesim, equivalence, crossings, routing, antennas, IR drop,
power, DRC and LVS. The command's verdict on that database, with the
pending list below, is `SIGNOFF PASS` (`runs/08_clean_signoff.rst`, figures
in `runs/signoff.csv`). What stays open are two of the project's own checks,
listed in `signoff/pending`:

- spare reach: one port buffer is 78.4 um from a spare group (limit 75 um).
  The fix is in the flow from commit fcbd609 and has not yet been through
  the back end.
- utilization: 56.94% at placement as planned, 61.2% of the core on the
  final database.

The sign-off command's DRC ran without the kit's extra rules and without a
density check (its own notes). A0 is the only stepping built. A1 has no
patch yet.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 108 Mpixel/s | 114.94 Mpixel/s | bench `test=workload`, sign-off of the d8a0cf4 database |
| line rate | at least 45,000 lines/s | 47,890 lines/s | bench `test=workload` |
| latency | at most 16 pclk cycles | 14 cycles | bench `test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 11 runs pass, 99.2% lines and branches, 30 of 30 and 20 of 20 | `signoff --only lock,design,bench,coverage,mutants`, commit c83d7af |
| pclk setup, slow corner | 8.70 ns with 0.26 ns uncertainty and 5% OCV | +0.037 ns | sign-off, d8a0cf4 database |
| hold, every corner | 50 ps uncertainty | +0.056 ns | sign-off, d8a0cf4 database |
| slew, capacitance, fanout, port buffers | the Liberty limits, a buffer at every port | met | sign-off, d8a0cf4 database |
| clock pins | 150 ps at typical | met | sign-off, d8a0cf4 database |
| utilization | 56% with spares | 56.94% placed, 61.2% final | `make check-utilization`; final from the sign-off cell area |
| outline | near 1.6:1 | core 2078.40 x 1300.32 um (1.598) | floorplan, commit 83db205 |
| spares | 3% of cell area, every cell within 75 um | 3.06% and 78.4 um on the final database | `make check-spares`, d8a0cf4 database |
| A1 reserve | 2.5 ns slack, linear register to output buffer | 7.400 ns placed | placement report, commits 7cc6507 and fcbd609 |
| static IR drop | under 3% per rail | 0.069% | sign-off, d8a0cf4 database |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | sign-off routing; `make check-tm2` |
| scan | full scan, chains of at most 250 flops | 17 chains, 3,735 cells, longest 226, all flushed | `scripts/scan_flush.py`, d8a0cf4 database |
| four-state reset | no control output unknown after reset | 0 unknown of 396 samples, RTL and netlist | `scripts/fourstate_reset.py`, d8a0cf4 database |
| DRC, LVS | no marker, every pin matched | both pass (the kit's extra DRC rules left out as at a release) | sign-off, d8a0cf4 database |
| power | none set | 12.89 mW on the workload at typical | sign-off, d8a0cf4 database |

Run records and the run table are in `runs/`.

## RTL freeze

The RTL is frozen at commit c83d7af (`runs/07_rtl_freeze.rst`). After
freeze an RTL change needs a reason from a report, a review finding or a
failing test.

| item | at freeze |
|---|---|
| cells after synthesis, without synthesis buffers | 40,549 (3,597 flops) |
| standard-cell area after synthesis | 539,040 um2 |
| standard-cell area placed, with scan, repair and spares | 674,539 um2 |
| macro area, nine SRAMs | 863,020 um2 |
| core outline | 2078.40 x 1300.32 um (derived at 56%: 2081.1 x 1300.7 um) |
| die outline | 2093.8 x 1315.4 um |
| utilization at placement | 56.89% |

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

`.ci/run` installs what is missing and calls `make ci`. From a fresh clone of commit 29eac70 with an empty home folder it passed in about 5 minutes.
