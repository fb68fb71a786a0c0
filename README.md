# Unimak-CSE

Unimak-CSE is the press controller's six-ink color separation engine. It takes
one 8-bit CMYK pixel per cycle of a 115 MHz pixel clock and gives six
linearized 10-bit inks (C, M, Y, K, orange, green) through input curves, a
four-dimensional simplex interpolation over five node banks, a total-ink
limiter and piecewise-linear output curves. Tables load over AHB-Lite. The
block is hardened flat on IHP SG13G2 as `unimak_cse`, with spare cells for a
metal-only respin (stepping A1).

![routed layout](runs/route_final.png)

The picture is the final routed A0 database of the release 1.0 run, record 11
(`runs/11_release.rst`), whose layout release 1.0.1 keeps: banks 0 and 1 at the north, 2 and 3 at the
south, bank 4 in the band with the ink lanes above and below it, the curve
tables at the west end and the output side and AHB port in the east region.

## Status

Release 1.0.1 is commit 6eaff9e. It keeps the layout of release 1.0 (commit
0272dbb) and corrects the power figure: the sign-off now judges power and
static IR drop while pixels stream, in a window from the workload's first
accepted pixel to its last ink, and no longer over a run that spends 91% of
its time loading tables. `make signoff` in a fresh clone of that commit, with
an empty build folder and pinned thread counts, gave `SIGNOFF PASS` on A0 (30
checks) and A1 (31), every own check passed on both, and `signoff run
--release` passed on both (`runs/12_streaming_power.rst`). The final DEF
files of A0 and A1 are identical, byte for byte, to those of a rebuild of
release 1.0.

- Streaming power is 83.29 mW on A0 and 83.34 mW on A1 at the typical
  corner, against the 10.19 mW whole-run average that 1.0 reported. SRAM
  reads draw 55% of it, the clock tree with its gates and dummy loads 17%,
  register clock pins and internal power 16% and combinational logic 11%
  (`make power-breakdown`, `runs/12_streaming_power.rst`). The static IR
  drop at that power is 0.102% on VDD and 0.067% on VSS.
- The hand-off views hold one SDC for each mode and corner, with the port
  budgets as plain delays against the stepping's mean clock arrival. `make
  views` and `make a1-views` read each in a plain OpenSTA session with only
  the views and the kit, and time every port path within 0.1 ps of the
  sign-off constraints.

### Release 1.1, in progress

Release 1.1 lowers the streaming power under the 50 mW goal of the locked
limits. A pixel skips every node bank and curve table read whose word equals
the previous pixel's, the clock tree is built for power (leaves of at most
eight registers on sg13g2_buf_2, each leaf directly on its clock gate, no
delay chains or dummy loads), the slot-stage fractions stand in two copies,
and ties share cells at placement. The first whole build of it (commit
f64fbc6, with the A1 ECO of 5aed159, `runs/14_power_recovery.rst`) gave
`SIGNOFF PASS` on A0 (29 checks) and A1 (30) with every own check passing, at 35.57 mW by the sign-off and 42.43 mW with
the SRAM reads priced from their counts (`make power-breakdown`), against
83.29 mW at 1.0.1. The clock network draws 6.29 mW (13.76 mW at 1.0.1), setup
is +0.125 ns, hold +0.084 ns and port skew 0.439 ns. The maximum streaming
power of that build is 101.88 mW (every channel alternating between 0 and
255, `make max-power`, an estimate). Release 1.1 is not declared: its
release run has not been made, and tb/pending holds one row.

- The sign-off prices an SRAM read by the product of the MEN and REN
  probabilities. With the read skip they are one signal high in a fifth of
  the cycles, so the node bank reads come out five times too low and
  power_mw reads 35.57 mW. `make power-breakdown` counts the reads from
  MEN's activity and stands in (42.43 mW). The row in tb/pending says so.
- The routed database before the ECO misses setup by 0.429 ns (goal 0.1 ns).
  The worst path is now the crossbar's rotation select, decoded after
  `banks/read_rotation` and fanned out to 300 multiplexer bits.

Still open from release 1.0.1, without a sign-off target behind it:

- The routed database misses setup before the ECO (-0.316 ns, TNS
  -6.55 ns), and three scripted ECO rounds bring it to +0.151 ns. The goal
  of an ECO that mends only tens of picoseconds is not met.
- Hold at the fast corner passes by 2.7 ps on `scan_in[4]` to
  `crossbar/slot_data[56]`, and port skew by 1.2 ps on
  `output_stage/pipe_idle` (0.499 ns against 0.5 ns). Any later change of
  the back end can tip either.
- Power is reported, not yet lowered. The clock-leaf structure of power
  review finding 16 and the bench file for power-only enables of finding 17
  (`doc/design_review.rst`) wait for the power recovery work. Seven clock
  buffers that the first ECO round put on antenna diodes (0.031 mW) stay in
  the 1.0 layout.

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
- The power figures come from a simulation without cell delays, so glitch
  power is left out, and the SRAM shares rest on the kit's typical SRAM
  Liberty only.

Every figure below comes from the release run of commit 6eaff9e (record 12),
which reproduced each figure of release 1.0 (record 11) but the power and the
IR drop.

| target | specification | A0 | A1 | run |
|---|---|---|---|---|
| throughput | at least 108 Mpixel/s | 114.94 Mpixel/s | 114.94 Mpixel/s | bench `test=workload`, record 12 |
| line rate | at least 45,000 lines/s | 47,890 lines/s | 47,890 lines/s | bench `test=workload`, record 12 |
| latency | at most 16 pclk cycles | 14 cycles | 14 cycles | bench `test=workload`, record 12 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 11 runs, 99.23% and 99.21%, 30 of 30 and 20 of 20 | 11 runs, 99.23% and 99.22%, 30 of 30 and 20 of 20 | sign-off, record 12 |
| pclk setup, slow corner | 8.70 ns with 0.26 ns uncertainty and 5% OCV | +0.151 ns | +0.151 ns | sign-off, record 12 |
| hold, every corner | 50 ps uncertainty | +0.0027 ns | +0.0026 ns | sign-off, record 12 |
| port skew | 0.5 ns at port registers | 0.499 ns | 0.499 ns | sign-off, record 12 |
| slew, capacitance, fanout, port buffers | the Liberty limits, a buffer at every port | met | met | sign-off, record 12 |
| utilization | 56% with spares, judged at placement | 56.93% placed, 59.4% final | same cells | `make check-utilization`; final from the sign-off |
| die area | at most 2,760,000 um2 | 2,754,216 um2 | same | sign-off goal, record 12 |
| spares | 3.0 to 3.5% of cell area, every cell within 75 um | 3.23%, 70.3 um | 3.23%, 70.3 um | `make check-spares`, record 12 |
| A1 change | spares only, base layers untouched | | 31 spares, 0 cells added, removed, moved or resized, 119 nets routed again, base layers equal | ECO report, sign-off frozen and goals, `make check-layers-a0-a1`, record 12 |
| A1 reserve | 2.5 ns slack, linear register to output buffer | 7.10 ns (worst lane) | 4.89 to 5.87 ns | ECO report `a1_eco.rpt`, record 12 |
| static IR drop | under 3% per rail, at the streaming power | 0.102% VDD, 0.067% VSS | 0.102% VDD, 0.067% VSS | sign-off, record 12 |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | met | sign-off routing; `make check-tm2` |
| scan | full scan, chains of at most 250 flops | 17 chains, 3,736 cells, longest 226, all flushed | same | `scripts/scan_flush.py`, record 12 |
| four-state reset | no control output unknown after reset | 0 unknown of 396 samples | 0 unknown of 396 samples | `scripts/fourstate_reset.py`, record 12 |
| DRC, LVS | no marker, every pin matched | both pass | both pass | sign-off, record 12 |
| standard-cell area | none set | 742,287 um2 (+9.9% over placement) | same | `make area-growth`, record 12 |
| power | none set; judged while pixels stream | 83.29 mW at typical: SRAM reads 46.02 (estimate), clock tree, gates and dummy loads 13.76, registers 14.02, combinational and hold cells 8.77, spares 0.71, leakage 0.01 (1.0 whole-run average 10.19 mW) | 83.34 mW | sign-off and `make power-breakdown`, record 12 |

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
| `make views` | A0 hand-off views in `build/views/a0` (GDS, LEF, Liberty per corner, Verilog, SPEF per corner, SDC per mode and corner, each read in a plain OpenSTA session) |
| `make a1-bench` | A1 sources, then lock, design, bench, coverage and mutants on the A1 RTL |
| `make a1-eco a1-views spare-map` | A1 as a metal-only ECO of A0's final database, its views in `build/views/a1`, the spare map of both |
| `make power-breakdown` | the sign-off's A0 power by class, with the SRAM check against the Liberty and the reads counted from the enable activity |
| `make max-power` | power and static IR drop of the final database on a noise stream and a stream alternating 0 and 255 (`tb/power_streams_tb.sv`) |
| `make clock-tree-report` | tree cells, insertion delay, skew, clock-pin slew and port-register spread of the final database per corner |
| `make skip-cover` | sums the cover points of the bound read-skip checks over the runs of `make ci` |
| `make area-growth` | standard-cell area from placement to the final database, by the step that added each cell |
| `make signoff` | every stage of A0 and A1 from a clean checkout, the sign-off command on both and the project's own checks on both |

`.ci/run` installs what is missing and calls `make ci`. From a fresh clone of commit 2f3f995 with an empty home folder it passed in 5 min 2 s.
