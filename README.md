# vse: multiview view-synthesis engine

`vse` renders six views of a 12-view slanted-lenticular 4K panel from one
eye's 1080p60 stereo source with per-pixel depth. It warps each source pixel
by a depth-interpolated homography, splats it into a 12-entry accumulator
register file with depth test, normalizes, and resamples onto the view's
subpixel lattice with separable 4-tap, 16-phase filters. It is one flat ASAP7
hard macro at 1.0625 GHz (941 ps) with nine SRAM macros; the display
processor carries two copies, one per eye.

![Placed vse: line buffers west, matrix memory top middle, warp (blue), register file (red), splat (green), normalizer (purple), horizontal filter (cyan), vertical filter (orange) between the line-memory columns](runs/placed.png)

Global placement of the CI run on commit `eab4b67` (`runs/placed.png`, drawn
by `scripts/layout_picture.py`).

## Targets and results

Figures from the runs named; "placement" is the 12-entry run of
`runs/02_placement.rst` (RTL of commit `ccf75d3`, flow of commit
`eab4b67`), and the bench figures are from `make bench` on commit
`8ee2e4f`. Nothing here has passed the sign-off command's full run.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup WNS +16.2 ps, TNS 0 | placement, estimated parasitics, ideal clock |
| hold | 8 ps uncertainty, SS and FF | FF -8.9 ps before the tree | placement; not yet repaired |
| register-file loop | one cycle, no exception | +114.8 ps, 14.0% of cell area | placement |
| throughput | at least 1000 pixels per kcycle | 1000 | bench `workload` |
| line time | at most 16,397 cycles | 12,089 | bench `workload` |
| size | about 50,000 cells, at most 100,000 | 65,208 at 12 entries | first synthesis |
| SLVT share | at most 28% of cells | 27.8% | placement |
| utilization at the outline | 52% at RTL freeze | 55.3% on the 224 x 280 um pre-freeze outline | placement |
| insertion delay, skew | at most 350 ps, 80 ps | not yet measured | no clock tree yet |
| port registers | within 25 ps of the mean arrival | not yet measured | no clock tree yet |
| static IR drop | at most 3% per rail | not yet measured | not routed |
| sign-off | SIGNOFF PASS | not run | |

## Status

The block is **not signed off**. Closed: the specification and interface
description, the bit-exact reference model and its twelve cases, the full RTL
at 12 register-file entries, the self-checking bench (all twelve runs pass,
with the throughput figures above), mutants and coverage of the sign-off
command, the constraints of both modes, and the flow through detailed
placement with setup met at SS on the pre-freeze outline. The own checks
for four-state reset behaviour, scan shift through all eight chains and the
SLVT share pass on the placed design.

Open:

- The clock tree, routing, GDS and hand-off views are being written
  (`flow/stages.mk` is not yet part of the build), so `make signoff` stops at
  the clock-tree stage and the sign-off command's full run has not been made.
- The RTL is not frozen, so the outline is still the pre-freeze 224 x 280 um
  and not yet the one that 52% utilization gives.
- On a panel whose subpixel color follows the column, a slant that is not a
  multiple of half a pixel puts some channels on columns of another color
  (design review S-2). Fixing it needs three times the line memory.
- Two mutants survive: the reset of the splat's drain select and the reset
  value of the register file's drain-valid flag. Neither is visible at any
  port, since every unit restarts at the next pass start, so no test was
  found for them.
- The cell count (65,208) is well above the estimate of 50,000, mostly in
  the warp's divider pipeline and the filters (`runs/01_first_synthesis.rst`).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks, synthesis and
the flow through global placement with its constraint and supply checks, the
early sign-off on the placed database, and the floorplan and scan check.
Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | hand-worked cases of the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each saved as a database and redone only when its inputs' content changes |
| `make signoff` | every stage from a clean checkout, then the full sign-off and the project's own checks |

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
