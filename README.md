# Unimak-CSE

Unimak-CSE is the press controller's six-ink color separation engine. It takes
one 8-bit CMYK pixel per cycle of a 115 MHz pixel clock and gives six
linearized 10-bit inks (C, M, Y, K, orange, green) through input curves, a
four-dimensional simplex interpolation over five node banks, a total-ink
limiter and piecewise-linear output curves. Tables load over AHB-Lite. The
block is hardened flat on IHP SG13G2 as `unimak_cse`, with spare cells for a
metal-only respin (stepping A1).

![routed layout](runs/route_final.png)

The picture is the final routed A0 database of the release 1.3 run, record 17
(`runs/17_sram_pin_diodes.rst`): banks 0 and 1 at the north, 2 and 3 at
the south, bank 4 in the band with the ink lanes above and below it, the curve
tables at the west end and the output side and AHB port in the east region.

## Status

Release 1.3 is commit 2ef6915; the previous releases, 1.2 (e2954bf) and 1.1
(d85c7ea), still build from their commits. `make signoff` in a fresh clone
with an empty build folder and pinned thread counts (8 flow, 12 back-end
threads) gave `SIGNOFF PASS` on A0 (30 checks) and A1 (31), every own check
passed on both, and `signoff run --release` passed on both
(`runs/17_sram_pin_diodes.rst`). tb/pending has no row. The record check
compared the run with `runs/signoff.csv`, which still holds the figures of
release 1.2, and found every figure within its tolerance.

- Release 1.3 mends a fault of 1.2 that the sign-off does not show: three
  SRAM address nets of banks 1 and 3 broke the kit's antenna limit of 200 on
  Metal3 (ratios 234.1 to 248.8 by the project's strict antenna check on a
  rebuild of 1.2) once the gates and metal inside the SRAMs are counted. Every SRAM input that a cell drives, and every gate that an SRAM
  output drives, now has an antenna diode within 25 um of its pin (881
  pins), and the project's own antenna check, the kit's deck made strict, runs
  on the GDS of both steppings. It found no marker on either. The RTL is
  that of 1.2; the layout is a new run of A0 from synthesis, and A1 is cut
  again on it by the same ECO script.
- The documents give the minimum reset length in test_mode (4 pclk plus 4
  hclk cycles of the clocks in use), the bound on an access (9 hclk plus 16
  pclk cycles of its capture), slower and stopped clocks, and the resets
  after test mode.
- Streaming power is 43.13 mW on A0 and 43.18 mW on A1 at the typical
  corner (1.2: 43.13 mW; 1.0.1: 83.29 mW). The maximum streaming power is
  102.79 mW (every channel alternating between 0 and 255; noise 101.74 mW),
  an estimate on the typical corner (`make max-power`); the chip sizes its
  grid and package from it and budgets the average from the workload figure.
- Setup before the ECO is +0.512 ns, after it +0.513 ns (1.2: +0.567 and
  +0.562 ns); hold at the fast corner +0.075 ns; port skew 0.387 ns (1.2:
  0.402 ns).

Open, without a sign-off target behind it:

- The A1 ECO has no DRC repair stage; its rerouted nets are judged by the
  sign-off's DRC alone.
- Against the SRAM enable registers the SRAM clock lead is down to 0.575 ns;
  the specification's 0.8 ns lead over the address and write-data registers
  holds (0.923 ns or more).
- The sign-off command's DRC ran without the kit's extra rules, which it
  leaves out of a release of over 10,000 cells, and without a density check
  (its own notes).

Known weaknesses of the project's own tests:

- The scan flush compares patterns, so it proves no chain. Half of each
  pattern is sparse ones in zeros, and the flush fails a netlist whose ECO
  moved a scan connection onto a lane zero gate (record 10).
- The A1 bench derives the pclk edge at which a STATUS clear takes effect
  from the clear's answer, assuming a crossing without delay as in every
  simulation the project runs; a simulation with more than about 3 ns of
  delay on the acknowledge crossing would fail it on a correct design.
- The bound read-skip checks run in a second bench, because the sign-off
  refuses a bind in the design's own; they do not count at a release, and the
  mutant check cannot see them (design review row 30). The bank checker's
  first pixel after ENABLE 0 with a repeated word is reached only at random,
  once each in two extra seeds of the reset run (tb/skip_checks.rst).
- The antenna check with the SRAMs' insides runs only on a finished GDS
  (about 22 minutes a stepping, in `make signoff`; `make ci` runs its
  self-test). The flow's own antenna repair still judges nets from the LEF
  alone. The check lets an Ant.b ratio of up to 220 stand and lists it.
  Tied SRAM inputs have no diode and rest on the tie cell beside each pin;
  they passed the check in both steppings of record 17.
- The A1 ECO cannot add a diode, so a metal change that took an SRAM pin off
  its diode's net would stop the ECO without a repair.
- The power figures come from a simulation without cell delays, so glitch
  power is left out, and the SRAM shares rest on the kit's typical SRAM
  Liberty only.
- The bound on an access in the interface (9 hclk plus 16 pclk cycles of its
  capture) is derived by hand; no bench check compares an access with it.

Every figure below comes from the release run of record 17 (fresh clone of
8f894f5, brought to 2ef6915 before its checks ran).

| target | specification | A0 | A1 | run |
|---|---|---|---|---|
| throughput | at least 108 Mpixel/s | 114.94 Mpixel/s | 114.94 Mpixel/s | bench `test=workload`, record 17 |
| line rate | at least 45,000 lines/s | 47,890 lines/s | 47,890 lines/s | bench `test=workload`, record 17 |
| latency | at most 16 pclk cycles | 14 cycles | 14 cycles | bench `test=workload`, record 17 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | bench 15 of 15 items, 99.3% and 99.3%, 100% and 100% | bench 15 of 15 items, coverage and mutants pass | sign-off, record 17 |
| streaming power | at most 50 mW (goal of the locked limits) | 43.13 mW at typical: bank reads 8.04 and curve reads 5.81 (estimates), clock network 6.37, registers 14.17, combinational and hold cells 8.02, spares 0.71, leakage 0.01 (1.2: 43.13 mW) | 43.18 mW | sign-off and `make power-breakdown`, record 17 |
| maximum streaming power | none set; the chip sizes its grid from it | 102.79 mW alternating, 101.74 mW noise (estimates; 1.2: 102.77 mW) | not measured | `make max-power`, record 17 |
| pclk setup, slow corner | 8.70 ns with 0.26 ns uncertainty and 5% OCV | +0.513 ns (+0.512 ns before the ECO) | +0.513 ns | sign-off and flow, record 17 |
| hold, every corner | 50 ps uncertainty | +0.075 ns | +0.075 ns | sign-off, record 17 |
| port skew | 0.5 ns at port registers | 0.387 ns | 0.388 ns | sign-off, record 17 |
| slew, capacitance, fanout, port buffers | the Liberty limits, a buffer at every port | met | met | sign-off, record 17 |
| utilization | 56% with spares, judged at placement | 56.93% placed | same cells | `make check-utilization`, record 17 |
| die area | at most 2,760,000 um2 | 2,754,216 um2 | same | sign-off goal, record 17 |
| spares | 3.0 to 3.5% of cell area, every cell within 75 um | 3.36%, 68.7 um | 3.36%, 68.7 um | `make check-spares`, record 17 |
| A1 change | spares only, base layers untouched | | 31 spares, 0 cells added, removed, moved or resized, 126 nets routed again, base layers equal | ECO report, sign-off frozen and goals, `make check-layers-a0-a1`, record 17 |
| A1 reserve | 2.5 ns slack, linear register to output buffer | 6.874 ns (worst lane) | 5.207 to 5.731 ns | ECO report `a1_eco.rpt`, record 17 |
| static IR drop | under 3% per rail, at the streaming power | 0.087% VDD, 0.053% VSS (flow's grid at the maximum: 0.98% and 0.24%) | 0.087% VDD | sign-off, `make max-power`, record 17 |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | met | sign-off routing; `make check-tm2` |
| scan | full scan, chains of at most 250 flops | 17 chains, 3,844 cells, longest 231, all flushed | same | `scripts/scan_flush.py`, record 17 |
| four-state reset | no control output unknown after reset | 0 unknown of 396 samples | 0 unknown of 396 samples | `scripts/fourstate_reset.py`, record 17 |
| DRC, LVS | no marker, every pin matched | both pass | both pass | sign-off, record 17 |
| antenna with the SRAMs' insides | the technology LEF's limits (200 for metal) | 0 markers | 0 markers | `make check-antenna`, record 17 |
| standard-cell area | none set | 715,206 um2 | same | sign-off, record 17 |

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
| `tb/` | self-checking bench and its test plan (locked), bound read-skip checks, power streams |
| `model/` | bit-exact Python model, node-map check, vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS, ECO, DRC repair and views |
| `scripts/` | the project's own checks (floorplan, scan flush, four-state reset, spares, utilization, TopMetal2, clock slew, A0/A1 layers, antenna with the SRAMs' insides) |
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
| `make finish` | clock tree, routing, ECO rounds, DRC repair and GDS |
| `make views` | A0 hand-off views in `build/views/a0` (GDS, LEF, Liberty per corner, Verilog, SPEF per corner, SDC per mode and corner, each read in a plain OpenSTA session) |
| `make a1-bench` | A1 sources, then lock, design, bench, coverage and mutants on the A1 RTL |
| `make a1-eco a1-views spare-map` | A1 as a metal-only ECO of A0's final database, its views in `build/views/a1`, the spare map of both |
| `make integration-figures` | every measured figure of the integration notes from a finished build (`INTEGRATION_BUILD`), one corner a session |
| `make power-breakdown` | the sign-off's A0 power by class, with the SRAM check against the Liberty and the reads counted from the enable activity |
| `make max-power` | power and static IR drop of the final database on a noise stream and a stream alternating 0 and 255 (`tb/power_streams_tb.sv`) |
| `make clock-tree-report` | tree cells, insertion delay, skew, clock-pin slew and port-register spread of the final database per corner |
| `make skip-cover` | sums the cover points of the bound read-skip checks over the runs of `make ci` |
| `make area-growth` | standard-cell area from placement to the final database, by the step that added each cell |
| `make signoff` | every stage of A0 and A1 from a clean checkout, the sign-off command on both and the project's own checks on both |
| `make check-antenna`, `make check-antenna-a1` | the kit's antenna deck made strict on the GDS of A0 or A1, SRAM layouts included (about 22 minutes each) |

`.ci/run` installs what is missing and calls `make ci`. From a fresh clone of
commit 86dffb4 with an empty home folder it passed in 10 min 57 s, beside
another layout build.
