# vse: multiview view-synthesis engine

`vse` renders six views of a 12-view slanted-lenticular 4K panel from one
eye's 1080p60 stereo source with per-pixel depth. It warps each source pixel
by a depth-interpolated homography, splats it into a 12-entry accumulator
register file with depth test, normalizes, and resamples onto the view's
subpixel lattice with separable 4-tap, 16-phase filters. It is one flat ASAP7
hard macro at 1.0625 GHz (941 ps) with nine SRAM macros; the display
processor carries two copies, one per eye.

![vse final database: units coloured, macros named, pins by interface](runs/vse.png)

The final database of release 1.3 (`runs/vse.png`, drawn by
`scripts/layout_picture.py`): standard cells coloured by unit, the nine SRAM
macros outlined and named, and the pins on the west, east and south edges
marked by interface.

## Targets and results

Release 1.3 is the current design: release 1.1's function with the border
colour register `BORDER` (0x05) and the mends of three RTL faults
(horizontal filter with `PHASE0` of 3 pixels or more on line 0, the
vertical history at the line index's wrap, and `STATUS_CLEAR` against a bad
line right behind it), laid out anew with release 1.1's flow, floorplan
and frozen outline. Its sources are `rtl/`, `tb/`, `model/`,
`tests/cases` and `design.json`, which lists them.

Release 1.3 is **signed off**. The figures below are from `make signoff
SIGNOFF_ARGS=--record` in a clean checkout with an empty build folder and an
empty HOME: the flow built at commit `c1ad350` (every stage with 12 threads,
89 min 37 s), the sign-off at `cf99848`, which changes no input of the flow
or of sign-off. It gave **SIGNOFF PASS** (29 passed; sign-off command 1.6d,
8 jobs, extracted parasitics; the record check is not compared in a run that
writes it) and every own check passed; the release run `signoff run
signoff/vse.toml --release` on that database gave **SIGNOFF PASS** (30
passed, the record check among them). Run record "Release 1.3's sources in
their own files" and `runs/17_clean_signoff_summary.txt` hold the lines. The
layout is the one first signed off in the working checkout at `c65b543` (run
record "Release 1.3"): the same netlist, the same ECO and a GDS with the
same geometry, and every figure that the sign-off command printed came out
the same.

Release 1.2 (the border colour as an ECO on release 1.1's database) was
never signed off, since its incremental route did not come clean; release
1.3 replaces it. Release 1.1 (commit `b859c6b`) was signed off, with
SIGNOFF PASS from a clean checkout at `48334e4` and in its release run.

| target | limit | measured | run and stage |
|---|---|---|---|
| clock `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup WNS +2.02 ps, TNS 0 | sign-off, final database |
| hold | 8 ps uncertainty, every corner and mode | functional +20.2 SS, +10.3 TT, +0.98 FF; shift mode the same | sign-off, final database |
| register-file loop | one cycle, no exception | every path that ends in the register file: +2.0 ps from `u_accum_rf/read_select[25]`; 1,486.3 um2 = 14.7% of the cell area | own check on the final database |
| insertion delay | at most 350 ps | 294.3 ps SS, 231.8 ps TT, 198.3 ps FF (mean flop arrival) | own clock report, final database and SPEF |
| skew | at most 80 ps, flops and macros | 55.8 ps SS, 45.3 ps TT, 40.3 ps FF | own clock report |
| port registers | within 25 ps of the mean arrival | 8.8 ps SS, 5.8 ps TT, 5.4 ps FF | own clock report and sign-off |
| clock slew | 60 ps at TT | 55.3 ps at a flop clock pin, no clock pin over (sign-off: register clock pins; own report: every clock pin, gates and buffers too) | sign-off and own clock report |
| throughput | at least 1000 pixels per kcycle | 1000 | sign-off bench |
| line time | at most 16,396 cycles | 12,092 | sign-off bench |
| four taps a cycle | every tap inside the line written | 967 per mille of active cycles with four lane writes; the rest are pixels outside the line (1,431) or at its end (75), none unexplained; 44,083 back-to-back entry updates | own workload check |
| size | about 50,000 cells, at most 100,000 | 65,719 synthesised, 61,144 logic cells at sign-off, 70,111 placed (without taps, fill, decap) | sign-off |
| outline | frozen die 66,303 to 66,304 um2 | 230.364 x 287.820 um = 66,303.4 um2, 54.4% utilization routed | sign-off placement and goals |
| routing | no overflow, no DRC marker | no overflow; router and trace clean; no judged drc marker on the deck's 140 of 696 windows | sign-off routing and drc |
| electrical | Liberty's slew and capacitance limits | no pin over | sign-off |
| static IR drop | at most 3% per rail | 2.04% `VDD`, 2.31% `VSS` at 52.4 mW | sign-off |
| SLVT share | at most 28% of cells | 25.33% | own check, final database |
| hand-off views | model within 5 ps of the block | within 0.74 ps (late arrival of `scan_out[2]`, shift mode, TT); setup and hold within 0.01 ps; `make views-bad` fails each bad view | own views check |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 passed, record written) from a clean checkout of `c1ad350` / `cf99848`; **SIGNOFF PASS** (30 passed) in its release run | sign-off, final database |

## Status

The block is signed off at release 1.3 (see above).
What landed for release 1.3:

- The three RTL mends and the border colour register in the sources, each
  fault with a bench case that fails on the RTL before the mends (run record
  "Release 1.3"). The RTL, testbench, model and cases of release 1.3 are the
  locked files in `rtl/`, `tb/`, `model/` and `tests/cases`, and a clean
  checkout builds the same layout from them (run record "Release 1.3's
  sources in their own files").
- The interface description and the specification corrected where the
  design did not bear them out (the input buffer when both line-buffer
  halves are full, the reset of configuration beats, the backward disparity
  step, the wrap of `phi` with `PHASE0` of 3 pixels or more) and settled
  where they left a rule open (status lags, waiting configuration packets,
  the line after index 2047, long lines, exact depth sums, status outputs in
  reset).
- A new layout with release 1.1's flow, and an ECO stage that now also
  shares the loads of a clock buffer at its largest size and delays port
  registers that sit too early, which closed the two limits of the own
  clock report that the first layout missed.

Open, or shown only in part:

- The hold slack at FF is +0.98 ps, against +4.59 ps in release 1.1, and
  setup +2.02 ps against +5.32 ps: both pass, with less room than before.
- The drc deck judges 140 of the 696 windows in each draw. On release
  1.3's GDS the sign-off draw and seeds 1 to 17 of `make drc-cover` judged
  400 windows (57.5%), no marker; the last six draws added 5 to 8 windows
  each, so the 90% coverage needs over 30 more draws (about 91 in all by an
  estimate) and is not met (`signoff/pending`, design review R5-2).
- The `clear_order` case covers one order of a clear and a bad line; a bad
  line right before a clear has no case of its own, since the bench judges
  the flags at the end of a case.
- One mutant survives: the lost reset condition of the splat's drain select.
  Nothing reads it before the next pass start reloads it, so no port can
  show it.
- On a panel whose subpixel color follows the column, a slant that is not a
  multiple of half a pixel puts some channels on columns of another color
  (design review S-2). Fixing it needs three times the line memory.
- The cell count (65,719) is well above the estimate of 50,000, mostly in
  the warp's divider pipeline and the filters (run record "First synthesis
  and the entry count").
- The clock tree's cells are SLVT, not LVT as the plan first had it, since
  an LVT tree gave 407 ps of insertion (run record "First full pass").
- The flow's own pre-route drop estimate (35% to 41%) uses the default
  switching activity; sign-off's figure is the one to read (run record
  "Closure pass").
- The sign-off command's timing of the SRAM paths, power and IR drop are
  estimates, since the SRAM views are typical only and their power is their
  given figure.
- CI's time rests on the build machine: a local run of `.ci/run` at commit
  `52b4d2d` took 14 min 20 s while a drc coverage pass (three threads)
  shared the machine.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make -j 6 --output-sync=target ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks (`signoff/vse.toml`), the check that the committed cases equal the
model's and the model's unit tests, beside synthesis and the flow through
global placement; then, side by side on the placed database, the
functional and shift-mode constraint checks, the layout session (macros,
supply pins, legalised copy), the supply grid check for VDD and VSS, the
early sign-off run, the floorplan and scan checks and the own checks that
need no routed layout (four-state reset, workload figures, SLVT share, scan
shift), each also on a bad input that it must fail. CI places without the
placer's routability mode, since its checks judge constraints, taps,
floorplan, scan and threshold voltages, not congestion; the mode enters the
placement stage's key, so a sign-off run never reuses a CI placement. CI
keeps the placer's timing mode, since the SLVT share of the placed netlist
rests on the buffers that its repair keeps (28.68% without them against the
28% limit, in release 1.1). In a local run of `.ci/run` on a clean checkout of
commit `52b4d2d` with an empty HOME, CI took 860 s, with a drc coverage pass
of three threads on the same machine; at commit `e7e63d4`, before release 1.3,
it took 682 s alone (run record "CI time" says where the time goes). Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on release 1.3's RTL |
| `make cases` | regenerates the bench cases in `tests/cases` from the model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | hand-worked cases of the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final` | flow stages, each saved as a database and redone only when its inputs' content changes; `eco` times the routed block on extracted parasitics, repairs and reroutes incrementally where setup or hold misses its margin, a pin is over its slew or capacitance limit, a clock pin is over 70 ps at SS (a driver at its largest size shares its loads with a copy of itself) or a port register lies more than 23 ps before the mean clock arrival at SS, and its patch feeds the final stage only if it routes clean, nothing gets worse and no slack drops below its margin |
| `make signoff` | every stage from a clean checkout, the full sign-off run, then the project's own checks |
| `make views` | hand-off views under `build/views/` (GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC), read back and compared with the block; `VIEWS_DB` names another database |
| `make picture` | `runs/vse.png` from the final database |
| `make drc-cover` | the drc check again with further seeds on the final GDS, counting the windows judged together against 90% of the die |

The flow runs every stage with 12 threads (`FLOW_THREADS` in
`flow/flow.mk`), and `scripts/stage_times.py` reads each step's wall time
and peak memory from the logs. The project's own checks in `make signoff`
are the scan shift through every chain on the final netlist, the four-state
reset simulation, the workload figures of the register file, the SLVT
share, the floorplan check on the final database (the frozen die among
them), the clock report (insertion, skew, port registers at SS, TT and FF,
clock slew at TT) with the extracted parasitics, the register-file loop's
slack and area share, and a comparison of the committed feed points with
those written from the final database. There is no flat timing check across
a hierarchy, because the block is one flat netlist.

The border colour ECO of release 1.2 (`eco/`: patches, insertion and route
scripts, make rules and `signoff/vse_eco.toml`) is no longer part of the
build or of CI. Its rules run at commit `e495fc8`, where `eco/eco.mk` is
included by the Makefile.

Tools the project needs, all as installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.3, locked) |
| `tb/` | top-level testbench and the behavioural SRAM models (release 1.3, locked) |
| `model/` | bit-exact Python reference model and the case generator (release 1.3, locked) |
| `tests/` | the bench cases (locked), the model's unit tests, bad inputs of the own checks and the fault patches |
| `design.json` | the design file: RTL in package order, bench runs and cases, macros and the model (locked) |
| `eco/` | the border colour ECO of release 1.2, outside the build (see above) |
| `flow/` | constraints by mode, ORFS configuration and the floorplan, power-grid, scan, clock, repair and ECO scripts |
| `scripts/` | the project's own checks and the readers of run reports |
| `signoff/` | sign-off configuration, limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |
