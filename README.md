# vse: multiview view-synthesis engine

`vse` renders six views of a 12-view slanted-lenticular 4K panel from one
eye's 1080p60 stereo source with per-pixel depth. It warps each source pixel
by a depth-interpolated homography, splats it into a 12-entry accumulator
register file with depth test, normalizes, and resamples onto the view's
subpixel lattice with separable 4-tap, 16-phase filters. It is one flat ASAP7
hard macro at 1.0625 GHz (941 ps) with nine SRAM macros; the display
processor carries two copies, one per eye.

![vse final database: units coloured, macros named, pins by interface](runs/vse.png)

The final database of the second closure pass (`runs/vse.png`, drawn by
`scripts/layout_picture.py`): standard cells coloured by unit, the nine SRAM
macros outlined and named, and the pins on the west, east and south edges
marked by interface.

## Targets and results

The figures come from the second closure pass (run record "Second closure
pass" in `runs/`): `make signoff` from a clean checkout of commit `59e8bbd`,
every flow stage with 12 threads, sign-off command 1.6d on the final database
with extracted parasitics. Its ECO stage rejected its own patch (the
incremental route stopped at 31 violations), so the final database is the
routed one. The verdict is SIGNOFF FAIL: the block is **not signed off**, and
release 1.0 has not been made. Two checks fail (clock slew at TT and slew at
SS, both in `signoff/pending`); the slack and rtl checks failed only on the
pending rows of the previous run, which are removed.

| target | limit | measured | run and stage |
|---|---|---|---|
| clock `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup WNS +0.16 ps, TNS 0 (register-file loop) | sign-off, final database |
| hold | 8 ps uncertainty, every corner and mode | functional +22.9 SS, +14.0 TT, +4.8 FF; shift mode +14.5 SS, +14.0 TT, +4.8 FF | sign-off, final database |
| register-file loop | one cycle, no exception | every path that ends in the register file: +0.2 ps from `read_select[4]`; 1,430.6 um2 = 14.2% of the cell area | own check on the final database |
| insertion delay | at most 350 ps | 302.0 ps SS, 237.7 ps TT, 203.2 ps FF (mean flop arrival) | own clock report, final database and SPEF |
| skew | at most 80 ps, flops and macros | 59.9 ps SS, 47.7 ps TT, 41.3 ps FF | own clock report |
| port registers | within 25 ps of the mean arrival | 12.2 ps SS, 8.4 ps TT, 7.4 ps FF (sign-off: 12.2 ps functional, 16.1 ps shift) | own clock report and sign-off |
| clock slew | 60 ps at TT | **60.8 ps on 4 of 9,669 pins (misses)** | sign-off and own clock report |
| throughput | at least 1000 pixels per kcycle | 1000 | sign-off bench |
| line time | at most 16,396 cycles | 12,089 | sign-off bench |
| four taps a cycle | every tap inside the line written | 967 per mille of active cycles with four lane writes; the rest are pixels outside the line (1,431) or at its end (75), none unexplained; 44,083 back-to-back entry updates | own workload check |
| size | about 50,000 cells, at most 100,000 | 64,875 synthesised, 70,002 placed (without taps, fill, decap) | sign-off and own Vt check |
| outline | frozen die 66,303 to 66,304 um2 | 230.364 x 287.820 um = 66,303.4 um2, 54.3% utilization routed | sign-off placement and goals |
| routing | no overflow, no DRC marker | no overflow; router and trace clean; no judged drc marker on 140 of the 696 windows | sign-off routing and drc |
| electrical | Liberty's slew and capacitance limits | **5 pins over the 320 ps slew limit at SS, worst 375.2 ps (misses)**; none at TT or FF | sign-off |
| static IR drop | at most 3% per rail | VDD 2.17%, VSS 2.57% at 53.4 mW | sign-off |
| SLVT share | at most 28% of cells | 27.21% | own check, final database |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: clocks, electrical (and the stale pending rows of slack and rtl) | sign-off, final database |

## Status

The block is **not signed off**. The RTL was frozen at commit `9c71f39`; two
changes followed on failing reports: the tap-entry select moved into the
register file (setup), and the horizontal filter's column limit keeps its
constant lowest bit out of a register (rtl). The outline is frozen at
230.364 x 287.820 um and is written into the flow as numbers.

Closed in the second closure pass: setup (-7.4 to +0.16 ps; repair may now
size scan flops, and the register-file loop's select flops are SDFHx3 and
SDFHx4), hold in both modes (the flow repairs port hold with a 15 ps margin
for its different reference pin), and the rtl check (every register matches).
Closed earlier and held: drc, IR drop, the `scan_en` tree, routing, equivalence,
gate-level simulation, mutants and coverage.

Open (each stands in `signoff/pending` with its figure and cause):

- Clock slew at TT: 60.8 ps on 4 pins behind clock gates that drive 32 flops
  within 8 um (51.1 ps at the tree with placement parasitics).
- Slew at SS: 5 pins over 320 ps on one flop output that also feeds a scan
  input 27 um away, under the limit at global route.
- Four ECO attempts on the second pass's routed block (run record "ECO in
  the chain and the release run") sized the clock gates and repaired the
  slew, but none routed clean: two stopped with DRT-1231, one at 5 and one
  at 180 router violations, and the last also left 11 pins over the slew
  limit and FF hold 1.1 ps worse. Both misses are now fixed before routing:
  the tree's repair sizes up every clock driver over 63 ps at SS with
  placement parasitics, and repair_design fixes slew 25% under the limit.
  These changes, and an ECO route of twelve iterations, have not yet run
  through routing; the figures above are still those of commit `59e8bbd`,
  whose routed block the rebuild at commit `f846140` reproduced.
- The flow's own pre-route drop estimate (35% to 41%) uses the default
  switching activity, seven times the workload's cell power; sign-off's
  figure is the one to read (run record "Closure pass").
- The Liberty views are nominal, without the 5% OCV of the block's
  constraints, and carry only the late clock-to-output (integration notes).
  The integration notes' figures are from the closure pass's database and
  were not taken again from the second closure pass.
- One mutant survives: the reset of the splat's drain select. Nothing reads
  it before the next pass start reloads it, so no port can show it.
- On a panel whose subpixel color follows the column, a slant that is not a
  multiple of half a pixel puts some channels on columns of another color
  (design review S-2). Fixing it needs three times the line memory.
- The cell count (64,875) is well above the estimate of 50,000, mostly in
  the warp's divider pipeline and the filters (run record "First synthesis and the entry count").
- The clock tree's cells are SLVT, not LVT as the plan first had it, since an
  LVT tree gave 407 ps of insertion (run record "First full pass").

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make -j 4 --output-sync=target ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks beside synthesis and the flow through global placement with its
constraint and supply checks, then the early sign-off on the placed
database, the floorplan and scan check, and the own checks that need no
routed layout (four-state reset, workload figures, SLVT share, scan shift),
each also on a bad input that it must fail. CI places without the
placer's routability mode (321 s instead of 579 to 1,006 s at 12 threads):
its checks judge constraints, taps, floorplan, scan and threshold voltages,
not congestion, and the mode enters the placement stage's key, so a sign-off
run never reuses a CI placement. CI takes about 32 minutes (1,944 s in the
last CI run), against the 20 aimed at. A trial that also left out the
placer's timing mode placed in 219 s and brought a local CI
run to 22 minutes, but it failed the SLVT check: the timing mode's repair
keeps buffers (64,982 cells after global placement instead of 61,057, with
the same 17,513 SLVT cells), and without them the placed netlist read 28.68%
SLVT against the 28% limit (26.95% with them). So CI keeps the timing
mode; the SLVT share of the final database (27.21%) likewise rests on the
buffers that repair adds. Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | hand-worked cases of the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final` | flow stages, each saved as a database and redone only when its inputs' content changes; `eco` times the routed block on extracted parasitics, repairs and reroutes incrementally where setup or hold misses its margin, a pin is over its slew or capacitance limit, or a clock pin is over 70 ps at SS, and its patch feeds the final stage only if it routes clean, no more pins are over a limit and no slack gets worse |
| `make signoff` | every stage from a clean checkout, the full sign-off run, then the project's own checks |
| `make views` | hand-off views under `build/views/` (GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC), read back and compared with the block; `VIEWS_DB` names another database |
| `make picture` | `runs/vse.png` from the final database |

The flow runs every stage with 12 threads (`FLOW_THREADS` in
`flow/flow.mk`), and `scripts/stage_times.py` reads each step's wall time
and peak memory from the logs. The project's own checks in `make signoff`
are the scan shift through every chain on the final netlist, the four-state
reset simulation, the workload figures of the register file, the SLVT
share, the floorplan check on the final database (the frozen die among
them), the clock report (insertion, skew, port registers at SS and FF, clock
slew at TT) with the extracted parasitics, the register-file loop's slack
and area share, and a comparison of the committed feed points with those
written from the final database. There is no flat timing check across a
hierarchy, because the block is one flat netlist.

Tools the project needs, all as installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the behavioural SRAM models |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated bench cases (stimulus and expected output) |
| `flow/` | constraints by mode, ORFS configuration and the floorplan, power-grid, scan, clock and repair scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |
