# vse: multiview view-synthesis engine

`vse` renders six views of a 12-view slanted-lenticular 4K panel from one
eye's 1080p60 stereo source with per-pixel depth. It warps each source pixel
by a depth-interpolated homography, splats it into a 12-entry accumulator
register file with depth test, normalizes, and resamples onto the view's
subpixel lattice with separable 4-tap, 16-phase filters. It is one flat ASAP7
hard macro at 1.0625 GHz (941 ps) with nine SRAM macros; the display
processor carries two copies, one per eye.

![vse final database: units coloured, macros named, pins by interface](runs/vse.png)

The final database of the closure pass (`runs/vse.png`, drawn by
`scripts/layout_picture.py`): standard cells coloured by unit, the nine SRAM
macros outlined and named, and the pins on the west, east and south edges
marked by interface.

## Targets and results

The figures come from the closure pass (run record "Closure pass" in `runs/`):
`make signoff` from a clean checkout of commit `b2920f3`, every flow stage
with 12 threads, sign-off command 1.6d on the final database with extracted
parasitics. Its ECO stage was stopped (see below), so the final database is
the routed one. The final stage was rerun once with the rename of commit
`f5a8357` applied, because the trunk's nets and buffers shared names. The
run's verdict is SIGNOFF FAIL: the block is **not signed off**. Commits after
`b2920f3` change the flow (setup margin, ECO guard, trunk names, the
constraint fix below) and have not yet been run through routing.

| target | limit | measured | run and stage |
|---|---|---|---|
| clock `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup WNS -7.4 ps, TNS -42.4 ps (13 of 21,697 endpoints, register-file loop) | sign-off, final database |
| hold | 8 ps uncertainty, every corner and mode | functional +12.2 SS, +3.5 TT, -3.5 FF (2 endpoints); shift mode +0.5 SS, -0.6 TT, -4.5 FF (one scan input) | sign-off, final database |
| register-file loop | one cycle, no exception | every path that ends in the register file: -7.4 ps from `read_select[31]`; 1,439.5 um2 = 14.1% of the cell area | own check on the final database, rerun with its sort fix |
| insertion delay | at most 350 ps | 309.7 ps SS, 243.5 ps TT, 208.0 ps FF (mean flop arrival) | own clock report, final database and SPEF |
| skew | at most 80 ps, flops and macros | 69.2 ps SS, 54.9 ps TT, 50.2 ps FF | own clock report |
| port registers | within 25 ps of the mean arrival | 14.3 ps SS, 9.4 ps TT, 7.7 ps FF (sign-off: 14.3 ps functional, 13.1 ps shift) | own clock report and sign-off |
| clock slew | 60 ps at TT | 45.0 ps, no pin over | sign-off and own clock report |
| throughput | at least 1000 pixels per kcycle | 1000 | sign-off bench |
| line time | at most 16,396 cycles | 12,089 | sign-off bench |
| four taps a cycle | every tap inside the line written | 967 per mille of active cycles with four lane writes; the rest are pixels outside the line (1,431) or at its end (75), none unexplained; 44,083 back-to-back entry updates | own workload check |
| size | about 50,000 cells, at most 100,000 | 64,496 synthesised, 70,898 placed (without taps, fill, decap) | sign-off |
| outline | frozen die 66,303 to 66,304 um2 | 230.364 x 287.820 um = 66,303.4 um2, 54.4% utilization routed | sign-off placement and goals |
| routing | no overflow, no DRC marker | no overflow; router and trace clean; no judged drc marker on two draws of 140 of the 696 windows | sign-off routing and drc |
| electrical | Liberty's slew and capacitance limits | no pin over at any corner or mode | sign-off |
| static IR drop | at most 3% per rail | VDD 1.99%, VSS 2.17% at 53.9 mW | sign-off |
| SLVT share | at most 28% of cells | 26.00% | own check, final database |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, rtl (2 registers), exceptions (fixed since), and stale pending rows | sign-off, final database |

## Status

The block is **not signed off**. The RTL was frozen at commit `9c71f39`; the
tap-entry select was moved into the register file after the freeze, on a
failing setup report. The outline is frozen at 230.364 x 287.820 um and is
written into the flow as numbers.

Closed in the closure pass: the drc markers of the supply grid (via stacks
replaced by a layer-by-layer grid with M7 stripes), static IR drop (1.99% and
2.17%), the unbuffered `scan_en` (trees built at placement from the flow's
own constraints), clock slew at TT (gates moved to their flops), 149 of the
151 registers that did not match the RTL (the warp's arrays mapped to flops
by name), and the netlist names (made at their source, with a rename of the
remaining trunk nets in the final stage). Hand-off views (`make views`) are
written, read back and compared with the block, within 2.9 ps, on the final
database of the closure pass.

Open (each stands in `signoff/pending` with its figure and cause):

- Setup misses by 7.4 ps at SS on 13 register-file loop endpoints. The flow
  now repairs with a 10 ps setup margin after the tree and at global route,
  which has not yet been run.
- Hold misses by 3.5 ps at FF (functional, `s_axis_tlast`) and by 4.5 ps at
  FF in the shift mode (`scan_in[5]`). The ECO repaired both, but its
  incremental route stalled at 37 spacing violations twice and was stopped;
  it now stops after six iterations and takes its patch only if clean.
- rtl: two registers of the horizontal filter differ, through a register
  without reset that synthesis made a constant.
- The exception check failed on a hold exception that case analysis leaves
  without a path; it moved into the flow's own constraints after the run.
- The flow's own pre-route drop estimate (35% to 41%) uses the default
  switching activity, seven times the workload's cell power; sign-off's
  figure is the one to read (run record "Closure pass").
- The Liberty views are nominal, without the 5% OCV of the block's
  constraints, and carry only the late clock-to-output (integration notes).
- One mutant survives: the reset of the splat's drain select. Nothing reads
  it before the next pass start reloads it, so no port can show it.
- On a panel whose subpixel color follows the column, a slant that is not a
  multiple of half a pixel puts some channels on columns of another color
  (design review S-2). Fixing it needs three times the line memory.
- The cell count (64,496) is well above the estimate of 50,000, mostly in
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
run never reuses a CI placement. Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | hand-worked cases of the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final` | flow stages, each saved as a database and redone only when its inputs' content changes; `eco` times the routed block on extracted parasitics, repairs and reroutes incrementally where setup or hold misses its margin, and its patch feeds the final stage only if it routes clean and no slack gets worse |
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
