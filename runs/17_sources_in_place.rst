Release 1.3's sources in their own files
========================================

Release 1.3 was first built from release 1.1's locked RTL, testbench, model
and cases with patches applied to a copy in the build folder (run record
"Release 1.3"). The locked file set now holds release 1.3's sources: the 22
RTL files (six differ from release 1.1: ``vse.sv``, ``vse_config.sv``,
``vse_hfilter.sv``, ``vse_normalizer.sv``, ``vse_sequencer.sv`` and
``vse_vfilter.sv``), the testbench, the model and case generator, the
seventeen case folders and ``design.json`` with paths from the project root.
They are copied into ``rtl/``, ``tb/``, ``model/``, ``tests/cases`` and
``design.json`` at commit ``c1ad350``, and the patches and their make rules
left the build. This record covers that move and the clean-checkout
sign-off that followed it.

The move
--------

- Each copied file was compared with the file that the patches produced on
  the previous commit (a patched copy of ``785a766``, every case written
  again by the patched model): all equal. ``tests/test_vse_model.py``, which
  the lock does not hold, takes the patched model's unit tests.
- ``rsync -rl`` from the lock kept the old ``tests/cases/random/expected.hex``:
  the new file has the same size and modification time, so rsync's quick
  check skipped it. ``rsync -rlc`` (compare by checksum) copied it; it is the
  only case file of release 1.1 whose expected output changes, since the
  random case writes to 0x05, which release 1.3 takes as ``BORDER``.
- ``signoff/vse.toml`` names ``design.json`` again, synthesis is keyed by
  the content of ``rtl/`` and ``design.json``, and the four-state and
  workload checks and their bad inputs read ``rtl/``.

On the working tree at ``c1ad350``: ``signoff lock`` passed (64 locked
files, none missing or changed, no pending row off the locked list);
``make check-cases`` and ``make model-test`` (18 tests) passed;
``make front-end`` (sign-off command 1.6d, ``-j 3``): lock 3/3, design 14/14,
bench 15/15 (line time 12,092 cycles), coverage 3/3, mutants 2/2 with the one
survivor of release 1.1 (``rtl/vse_splat.sv`` line 328, the reset condition of
the splat's drain select).

Clean checkout
--------------

A fresh clone of ``c1ad350`` with an empty build folder and an empty HOME
ran ``make final`` (every stage with 12 threads) in 89 min 37 s, while a
drc coverage pass ran beside it at three threads:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 162 s
     - 0.8 GB
   * - floorplan
     - 76 s
     - 1.0 GB
   * - global placement
     - 379 s
     - 1.8 GB
   * - placement (repair, detailed)
     - 202 s
     - 1.4 GB
   * - clock tree
     - 212 s
     - 1.9 GB
   * - global route
     - 633 s
     - 2.9 GB
   * - detailed route
     - 1,641 s
     - 32.8 GB
   * - final report
     - 370 s
     - 4.7 GB

The results match those of run record "Release 1.3":

- The synthesised Verilog equals that run's, except the source paths in
  its ``src`` attributes (the earlier run read the RTL from another folder);
  ``1_synth.odb`` is equal byte for byte (SHA-1 ``57f16b5``).
- The detailed route has the same 707,637 vias, and the final netlist
  ``6_final.v`` is equal byte for byte (SHA-1 ``59777fe``).
- The ECO stage made the same edits (two clock drivers resized, one
  largest-size buffer shared with a copy, five port registers behind delay
  buffers, 26 new or resized instances) and took its patch.
- The final GDS has the same layout: ``strmcmp`` reports no difference, and
  the files differ only in the date fields of the library and structure
  headers (1 and 215 records).

``make signoff SIGNOFF_ARGS=--record`` in that clone at ``cf99848`` (which
changes no input of the flow or of sign-off) took about 30 minutes: SIGNOFF
PASS, 29 passed (lock 3/3; record not compared, since it was written), and
every own check passed. The renewed ``runs/signoff.csv`` equals the
committed one. ``signoff run signoff/vse.toml --release`` on the same
database then gave the verdict in ``17_clean_signoff_summary.txt``, with the
record check comparing against that file.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - setup WNS at SS
     - +2.02 ps (TNS 0)
   * - hold WNS at FF / SS / TT
     - +0.98 / +20.2 / +10.3 ps
   * - register-file loop
     - +2.0 ps from ``u_accum_rf/read_select[25]``, 1,486.3 um2 (14.7%)
   * - insertion at SS / TT / FF (mean flop)
     - 294.3 / 231.8 / 198.3 ps
   * - skew at SS / TT / FF
     - 55.8 / 45.3 / 40.3 ps
   * - clock slew at TT, every clock pin
     - 55.3 ps, none over 60 ps
   * - power in the workload
     - 52.368 mW
   * - synthesised cells
     - 65,719
   * - SLVT share
     - 25.33%
   * - scan chains
     - 8 chains of 1,216 and 1,217 flops, 9,730 of 9,732 flops
   * - line time in the bench
     - 12,092 cycles

``make views`` and ``make views-bad`` in the same clone passed: every
timing model, the LEF, the netlist, the constraints and the three comparison
reports are equal byte for byte to those of run record "Release 1.3" (same
SHA-256 in the manifest, largest difference 0.74 ps); the GDS differs only
in its dates, and the SPEF only in its ``*DATE`` line.

The sign-off, own-check and release lines are in
``17_clean_signoff_summary.txt``.

``.ci/run`` on a clean clone of ``52b4d2d`` with an empty HOME and an empty
build folder passed in 860 s, with a drc coverage pass of three threads on
the same machine.

drc window coverage
-------------------

``make drc-cover`` ran on the final GDS of run record "Release 1.3" (the
same geometry as this run's, by ``strmcmp``), counting that run's sign-off
draw: seeds 1 to 5 with 3 threads (1,432 to 1,834 s a draw) beside the flow,
then seeds 6 to 17 with 12 threads (470 to 703 s a draw), after which the
pass was stopped. No draw found a judged marker. Windows judged together,
of 696, after the sign-off draw and each seed::

    140 201 239 266 279 288 302 311 327 338 348 358 365 372 379 384 392 400

400 windows are 57.5% of the die; 90% is 627. The last six draws added 5 to
8 windows each, since the draw favours windows that hold cells, so the
target needs over 30 more draws, and about 91 in all by the estimate of
release 1.1. The remaining draws were not run.
