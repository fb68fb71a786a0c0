# Unimak-CSE

Unimak-CSE is the press controller's six-ink color separation engine. It takes
one 8-bit CMYK pixel per cycle of a 115 MHz pixel clock and gives six
linearized 10-bit inks (C, M, Y, K, orange, green) through input curves, a
four-dimensional simplex interpolation over five node banks, a total-ink
limiter and piecewise-linear output curves. Tables load over AHB-Lite. The
block is hardened flat on IHP SG13G2 as `unimak_cse`, with spare cells for a
metal-only respin (stepping A1).

![routed layout](runs/route_final.png)

The picture is the final routed A0 database of the run of record 10
(`runs/10_clean_a0_a1.rst`): banks 0 and 1 at the north, 2 and 3 at the
south, bank 4 in the band with the ink lanes above and below it, the curve
tables at the west end and the output side and AHB port in the east region.

## Status

The design is **not signed off**, and release 1.0 is not declared. One
target stays open on both steppings, port skew, which is listed in
`signoff/pending` with its figure and cause.

`make signoff` from a fresh clone of commit 9602349 built A0 from synthesis
to GDS and views, cut A1 as a metal-only change of A0's final database, and
ran the sign-off command and the project's own checks on both steppings
(`runs/10_clean_a0_a1.rst`). Every own check passed on both, the layer
comparison and its refusal of a GDS with one moved cell included. The
command passed 27 checks on each stepping, DRC, LVS, IR drop, equivalence
and gate-level simulation among them, and failed on setup (-0.003 ns on one
endpoint), on port skew (0.565 ns against 0.5 ns on the scan chain end
`sort/channel_fraction[1]`), on A1's frozen table, which froze the very
layers of the change, and on the recorded figures, which moved as intended.

A third scripted ECO round (commit 22e769e), run on a copy of that build with
A1's frozen table corrected (commit a693577), gave setup +0.148 ns and hold
+0.045 ns. `signoff run --record` on that database (figures in
`runs/signoff.csv`, commit 587146c) passed 28 checks on A0 and 29 on A1,
frozen among them, and failed only port skew (0.561 ns) on each. The pending
row turns that check to OPEN (`signoff run --only clocks` on the same
database). The figures below are that database's where the run column says
"third round", else the clean run's.

A1 also has a fault that no check caught: its ECO moved the hold delay cell
that carries `linear_ink[20]` to a spare flop's scan input onto the lane 2
zero gate, so that shift through that point depends on lane 2's zero test.
The ECO script now leaves such cells on the register's net (commit 54b130a).
The flow now counts the scan ports' registers as port registers for its
clock-gate pull-in, the cause of the port skew miss (commit 5d8d451). Neither
change has been through a whole run.

The sign-off command's DRC ran without the kit's extra rules and without a
density check (its own notes). Known weaknesses of the project's own tests:

- The scan flush passed on the A1 netlist with the moved scan connection
  above, because its patterns were even random bits. Half of each pattern is
  now sparse ones in zeros, and the flush then fails that netlist (chain 2)
  while it passes A0 and the fixed A1 (commit c1b1026, run on the
  9602349 netlists).
- The A1 bench derives the pclk edge at which a STATUS clear takes effect
  from the clear's answer, assuming a crossing without delay as in every
  simulation the project runs. It fails a planted clear-wins LIMITED flop
  (sweep trial 8) and passes the A1 RTL (`make
  a1-bench`). A simulation with more than about 3 ns of delay on the
  acknowledge crossing would move the answer by one hclk edge and fail the
  bench on a correct design.

| target | specification | A0 | A1 | run |
|---|---|---|---|---|
| throughput | at least 108 Mpixel/s | 114.94 Mpixel/s | 114.94 Mpixel/s | bench `test=workload`, record 10 |
| line rate | at least 45,000 lines/s | 47,890 lines/s | 47,890 lines/s | bench `test=workload`, record 10 |
| latency | at most 16 pclk cycles | 14 cycles | 14 cycles | bench `test=workload`, record 10 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 11 runs, 99.2% and 99.2%, 30 of 30 and 20 of 20 | 11 runs, 99.2% and 99.2%, 30 of 30 and 20 of 20 | sign-off, record 10 |
| pclk setup, slow corner | 8.70 ns with 0.26 ns uncertainty and 5% OCV | -0.003 ns; +0.148 ns | -0.003 ns | sign-off, record 10; third round |
| hold, every corner | 50 ps uncertainty | +0.043 ns; +0.045 ns | +0.043 ns | sign-off, record 10; third round |
| port skew | 0.5 ns at port registers | 0.565 ns; 0.561 ns (pending) | 0.565 ns (pending) | sign-off, record 10; third round |
| slew, capacitance, fanout, port buffers | the Liberty limits, a buffer at every port | met | met | sign-off, record 10 |
| utilization | 56% with spares, judged at placement | 56.93% placed, 59.4% final | same cells | `make check-utilization`; final from the sign-off |
| die area | at most 2,760,000 um2 | 2,754,216 um2 | same | sign-off goal, record 10 |
| spares | 3.0 to 3.5% of cell area, every cell within 75 um | 3.23%, 68.8 um | 3.23%, 68.8 um | `make check-spares`, record 10 |
| A1 change | spares only, base layers untouched | | 31 spares, 0 cells added or moved, 116 nets routed again, base layers equal | ECO report, sign-off frozen, `make check-layers-a0-a1`, record 10 |
| A1 reserve | 2.5 ns slack, linear register to output buffer | 7.09 to 7.29 ns | 4.70 to 5.93 ns | ECO report `a1_eco.rpt`, record 10 |
| static IR drop | under 3% per rail | 0.053% | 0.053% | sign-off, record 10 |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | met | sign-off routing; `make check-tm2` |
| scan | full scan, chains of at most 250 flops | 17 chains, 3,736 cells, longest 226, all flushed | same | `scripts/scan_flush.py`, record 10 |
| four-state reset | no control output unknown after reset | 0 unknown of 396 samples | 0 unknown of 396 samples | `scripts/fourstate_reset.py`, record 10 |
| DRC, LVS | no marker, every pin matched | both pass | both pass | sign-off, record 10 |
| standard-cell area | none set | 742,511 um2 (+9.9% over placement) | same | `make area-growth`, record 10 |
| power | none set | 10.19 mW on the workload at typical | 10.19 mW | sign-off, record 10 |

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

`.ci/run` installs what is missing and calls `make ci`. From a fresh clone of commit 62e2403 with an empty home folder it passed in 3 min 52 s.
