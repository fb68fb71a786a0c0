# Unimak-CSE

Unimak-CSE is the press controller's six-ink color separation engine. It takes
one 8-bit CMYK pixel per cycle of a 115 MHz pixel clock and gives six
linearized 10-bit inks (C, M, Y, K, orange, green) through input curves, a
four-dimensional simplex interpolation over five node banks, a total-ink
limiter and piecewise-linear output curves. Tables load over AHB-Lite. The
block is hardened flat on IHP SG13G2 as `unimak_cse`, with spare cells for a
metal-only respin (stepping A1).

![routed layout](runs/route_final.png)

The picture is the final routed A0 database of the release run, record 11
(`runs/11_release.rst`): banks 0 and 1 at the north, 2 and 3 at the
south, bank 4 in the band with the ink lanes above and below it, the curve
tables at the west end and the output side and AHB port in the east region.

## Status

Release 1.0 is commit 0272dbb. Both steppings are signed off: `make signoff`
in a fresh clone of that commit, with an empty build folder and pinned thread
counts, built A0 from synthesis to GDS and views, cut A1 as a metal-only
change of A0's final database, and gave `SIGNOFF PASS` on both
(`runs/11_release.rst`). `signoff run --release` then passed on both
configurations in the same clone (`SIGNOFF PASS unimak_cse: 30 passed` and
`SIGNOFF PASS unimak_cse_a1: 31 passed`, each with release true in its
report). Every own check passed on both steppings, and the layer comparison
found the 8 base layers of the two GDS identical and refused a GDS with one
moved cell. Nothing is pending: `signoff/pending` was removed in 0272dbb.

A first clean run of commit 8e0fa24 gave the same databases and failed only
because its pending row for port skew no longer covered a failure. The
release run differs from it by that row and by the A1 bench, which now tells
a set that wins over a clear from one that loses.

Still open, without a sign-off target behind it:

- The routed database misses setup before the ECO (-0.316 ns, TNS
  -6.55 ns), and three scripted ECO rounds bring it to +0.151 ns. The goal
  of an ECO that mends only tens of picoseconds is not met.
- Hold at the fast corner passes by 2.7 ps on `scan_in[4]` to
  `crossbar/slot_data[56]`, and port skew by 1.2 ps on
  `output_stage/pipe_idle` (0.499 ns against 0.5 ns). Any later change of
  the back end can tip either.

The sign-off command's DRC ran without the kit's extra rules, which it leaves
out of a release of over 10,000 cells, and without a density check (its own
notes). Known weaknesses of the project's own tests:

- The scan flush compares patterns, so it proves no chain. With even random
  bits it passed an A1 netlist whose ECO had moved a scan connection onto the
  lane 2 zero gate (record 10). Half of each pattern is now sparse ones in
  zeros, and the flush fails that netlist (chain 2) while it passes A0 and
  the fixed A1 (commit c1b1026).
- The A1 bench derives the pclk edge at which a STATUS clear takes effect
  from the clear's answer, assuming a crossing without delay as in every
  simulation the project runs. It fails a planted clear-wins LIMITED flop
  (sweep trial 8) and passes the A1 RTL (`make
  a1-bench`). A simulation with more than about 3 ns of delay on the
  acknowledge crossing would move the answer by one hclk edge and fail the
  bench on a correct design.

| target | specification | A0 | A1 | run |
|---|---|---|---|---|
| throughput | at least 108 Mpixel/s | 114.94 Mpixel/s | 114.94 Mpixel/s | bench `test=workload`, record 11 |
| line rate | at least 45,000 lines/s | 47,890 lines/s | 47,890 lines/s | bench `test=workload`, record 11 |
| latency | at most 16 pclk cycles | 14 cycles | 14 cycles | bench `test=workload`, record 11 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 11 runs, 99.23% and 99.21%, 30 of 30 and 20 of 20 | 11 runs, 99.23% and 99.22%, 30 of 30 and 20 of 20 | sign-off, record 11 |
| pclk setup, slow corner | 8.70 ns with 0.26 ns uncertainty and 5% OCV | +0.151 ns | +0.151 ns | sign-off, record 11 |
| hold, every corner | 50 ps uncertainty | +0.0027 ns | +0.0026 ns | sign-off, record 11 |
| port skew | 0.5 ns at port registers | 0.499 ns | 0.499 ns | sign-off, record 11 |
| slew, capacitance, fanout, port buffers | the Liberty limits, a buffer at every port | met | met | sign-off, record 11 |
| utilization | 56% with spares, judged at placement | 56.93% placed, 59.4% final | same cells | `make check-utilization`; final from the sign-off |
| die area | at most 2,760,000 um2 | 2,754,216 um2 | same | sign-off goal, record 11 |
| spares | 3.0 to 3.5% of cell area, every cell within 75 um | 3.23%, 70.3 um | 3.23%, 70.3 um | `make check-spares`, record 11 |
| A1 change | spares only, base layers untouched | | 31 spares, 0 cells added, removed, moved or resized, 119 nets routed again, base layers equal | ECO report, sign-off frozen and goals, `make check-layers-a0-a1`, record 11 |
| A1 reserve | 2.5 ns slack, linear register to output buffer | 7.10 ns (worst lane) | 4.89 to 5.87 ns | ECO report `a1_eco.rpt`, record 11 |
| static IR drop | under 3% per rail | 0.057% | 0.057% | sign-off, record 11 |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | met | sign-off routing; `make check-tm2` |
| scan | full scan, chains of at most 250 flops | 17 chains, 3,736 cells, longest 226, all flushed | same | `scripts/scan_flush.py`, record 11 |
| four-state reset | no control output unknown after reset | 0 unknown of 396 samples | 0 unknown of 396 samples | `scripts/fourstate_reset.py`, record 11 |
| DRC, LVS | no marker, every pin matched | both pass | both pass | sign-off, record 11 |
| standard-cell area | none set | 742,287 um2 (+9.9% over placement) | same | `make area-growth`, record 11 |
| power | none set | 10.19 mW on the workload at typical | 10.20 mW | sign-off, record 11 |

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
| `eco/` | stepping A1: RTL, model and bench patches, A1 synthesis, the metal-only ECO, spare map |
| `signoff/` | sign-off configurations of both steppings and the locked limits |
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
| `make views` | A0 hand-off views in `build/views/a0` (GDS, LEF, Liberty per corner, Verilog, SPEF per corner, SDC per mode) |
| `make a1-bench` | A1 sources, then lock, design, bench, coverage and mutants on the A1 RTL |
| `make a1-eco a1-views spare-map` | A1 as a metal-only ECO of A0's final database, its views in `build/views/a1`, the spare map of both |
| `make area-growth` | standard-cell area from placement to the final database, by the step that added each cell |
| `make signoff` | every stage of A0 and A1 from a clean checkout, the sign-off command on both and the project's own checks on both |

`.ci/run` installs what is missing and calls `make ci`. From a fresh clone of commit 773eece with an empty home folder it passed in 4 min 1 s.
