# vse: multiview view-synthesis engine

`vse` renders six views of a 12-view slanted-lenticular 4K panel from one
eye's 1080p60 stereo source with per-pixel depth. It warps each source pixel
by a depth-interpolated homography, splats it into a 12-entry accumulator
register file with depth test, normalizes, and resamples onto the view's
subpixel lattice with separable 4-tap, 16-phase filters. It is one flat ASAP7
hard macro at 1.0625 GHz (941 ps) with nine SRAM macros; the display
processor carries two copies, one per eye.

STATUS_PICTURE

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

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
