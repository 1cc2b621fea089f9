CI time
=======

This record covers where CI's time went, what was changed on that reading,
and the local runs of ``.ci/run`` that measured it: each on a clean clone of
the named commit with an empty HOME and an empty build folder, the flow with
12 threads. The build machine (15 cores, 48 GiB) was replaced by another of
the same size between the run at ``0e2c182`` and the run at ``d25e43e``; the
new one ran the same commit ``b043aac`` in half the time, so the runs are
compared on one machine at a time.

Where the time went
-------------------

The local run of ``.ci/run`` at ``b043aac`` took 1,886 s. Its critical path
was one chain: synthesis (from 17:06:46 to 17:12:08), floorplan (to
17:15:45), global placement (to 17:29:33), the functional constraint and
layout session (to 17:34:38), then the early sign-off run and the scan
checks side by side (to 17:37:47). The front-end checks had ended at 17:09,
beside synthesis.

Each step was then run again on that build with a time stamp on every line
of its log (the global placement at 12 threads, on the same floorplan):

- Synthesis: 283 s in Yosys, of which ABC took 186 s over the design's 26
  kept modules, one after another.
- Floorplan, 2_1 step: 114 s, of which the stock metric report took 75 s
  (from 19:09:07 to 19:10:22). The 2_2 (macro placement) step reported "No
  unfixed macros" and wrote a database equal byte for byte to its input
  (SHA-1 ``141c84e2``), as did the 3_1 step (placement without pins, "All
  pins are placed", SHA-1 ``ab870acc``); each took about 21 s, nearly all of
  it reading the libraries of both corners.
- Global placement: 684 s. The first timing-driven round took 440 s, 351 s
  of it in ``repair_design`` (755 nets, 2,555 buffers); the second 98 s; the
  Nesterov iterations about 40 s in all; the stock metric report 65 s.
- The functional session after placement: 305 s, of which
  ``check_power_grid`` on VDD and VSS took 134 s, reading the libraries 21 s,
  ``check_setup`` 17 s and legalisation 8 s.

The ``repair_design`` time was probed once on the placed database after
``remove_buffers``: 372 s in one session, and 335 s with every signal net of
more than 300 pins (only ``scan_en``, 9,818 pins, besides clock nets) held by
``set_dont_touch``. So the scan-enable tree costs about 37 s of it, and the
rest is spread over the netlist: a profile of the session showed the time in
the parasitic reduction of the delay calculator, and a loop that repaired
one net at a time spent about half a second on many two-pin nets. No setting
was found that shortens it without changing what the placer keeps.

The global placement step's time varied between runs with equal output
(database SHA-1 ``1aedf4c8`` in all three): 654 s in the run at ``b043aac``,
585 s in the time-stamped run, 800 s in the run at ``0e2c182``, with no other
job of the run on the machine during it.

What was changed
----------------

- Commit ``0e2c182``: the sessions that read the placed database run side by
  side: the functional constraints and endpoints, the shift-mode
  constraints, the layout session (macros, supply pins, legalised copy), and
  after it the supply grid and the early sign-off run. The scan and SLVT
  checks start from the globally placed database, which they read, instead
  of waiting for the legalised copy. CI sets ``SKIP_REPORT_METRICS`` (the
  reports are not read by any check). The 2_2 and 3_1 steps are copies in
  every build, since their databases equalled their inputs; the databases
  after the floorplan and after global placement stayed equal byte for byte
  (SHA-1 ``ab870acc`` and ``1aedf4c8``), so the sign-off build is unchanged
  through global placement. ``.ci/run`` makes with six jobs instead of four.
- Commit ``d25e43e``: the grid check runs once per supply net, side by side,
  and the constraint, endpoint and grid checks each fail on a bad input in
  CI: an SDC without the output delays of ``s_axis_tready`` and with a
  constraint on a port that does not exist (two failures, both named), and
  the legalised copy without the VDD rail nearest the core's centre row (57
  shapes, ``PSM-0069``). These bad cases were first run by hand on the
  build of the run at ``0e2c182`` and failed as expected.

Runs
----

.. list-table::
   :header-rows: 1

   * - machine
     - commit
     - result
     - total
     - synthesis
     - floorplan
     - global placement
     - after placement
   * - first
     - ``b043aac``
     - passed
     - 1,886 s
     - 322 s
     - 217 s
     - 828 s
     - 494 s
   * - first
     - ``0e2c182``
     - passed
     - 1,661 s
     - 346 s
     - 127 s
     - 864 s
     - 303 s
   * - second
     - ``b043aac``
     - passed
     - 939 s
     - 162 s
     - 107 s
     - 439 s
     - 218 s
   * - second
     - ``d25e43e``
     - passed
     - 737 s
     - 176 s
     - 68 s
     - 376 s
     - 104 s
   * - second
     - ``d25e43e``
     - passed
     - 745 s
     - 168 s
     - 68 s
     - 397 s
     - 99 s
   * - second
     - ``e671809``
     - passed
     - 712 s
     - 163 s
     - 62 s
     - 370 s
     - 104 s

Synthesis counts from the start of Yosys to the synthesised database,
floorplan and global placement each to their stage's last database, and
"after placement" to the end of the run; about 13 s before synthesis go to
the front-end checks' start and the stage keys. On the second machine every
run's databases after the floorplan and after global placement had the SHA-1
``ab870acc`` and ``1aedf4c8`` of the first machine's runs. The first run at
``d25e43e`` spent 202 s (21%) less than the run at ``b043aac`` on the same
machine: 39 s in the floorplan (the skipped metric report and the copied
macro step), 63 s in global placement (the copied step without pins and the
skipped metric report), 114 s after placement (the sessions side by side and
the grid check split by net), while synthesis took 14 s more, within the
spread of one run to the next. The second run at ``d25e43e`` took 745 s, and a run at ``e671809``, whose
build and check inputs are those of ``d25e43e`` (only records and the README
changed), 712 s.

The sign-off build after these changes
--------------------------------------

Since the copied steps and the split checks change the recipes that a
sign-off run also goes through, ``make signoff`` ran from a clean clone of
``3bbfbb0`` (the build inputs of ``d25e43e``) with an empty build folder on
the second machine, every flow stage with 12 threads. It ended with status 0
after 6,768 s (1 h 53 min; 3 h 33 min for the release run of 1.1 on the
first machine). Its sign-off verdict::

    SIGNOFF PASS vse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: ... setup_slack_ns=0.005322 hold_slack_ns=0.004586 ... power_mw=53.638 cell_area_um2=10165

The lock check was not applicable in that clone, which had no locked files
beside it; the record check compared the run's figures with
``runs/signoff.csv`` of release 1.1 and passed all 17. Every own check
passed with the release run's figures: SLVT 27.11%, insertion delay 304.6,
240.1 and 205.3 ps and skew 66.5, 53.2 and 46.3 ps at SS, TT and FF, port
registers within 15.5 ps at SS, register-file loop +5.3 ps, scan shift
through the 8 chains, four-state reset, workload. The sign-off report gave
hold +21.1, +12.6 and +4.6 ps at SS, TT and FF in both modes, clock slew
49.56 ps at TT and IR drop 2.31% and 2.41%, as in the release run.

``make views`` and then ``make views-bad`` on this run's final database, in
the same clone, ended with status 0 after 309 s: every corner passed, with
the release's largest differences (late arrival, model minus block: -0.69,
-0.70 and -0.71 ps in the functional mode and -0.95, -0.93 and -0.85 ps in
the shift mode at SS, TT and FF), and each bad view failed as it must. The
netlist, the LEF, the six Liberty views and both SDCs have the size and
SHA-256 of release 1.1's manifest. The GDS and the SPEF have its sizes but
other checksums; each carries the time it was written (the GDS library
header, the SPEF's ``*DATE`` line), and they were not compared further. The router went from 18,837 violations to 0 in six
iterations and the ECO's route from 326 to 0, as in the release run, and the
ECO's patch was taken (FF hold -5.3 to +4.6 ps with the flow's port margin).
Its floorplan database had the SHA-1 ``ab870acc`` of the earlier builds.
Stage times from ``scripts/stage_times.py``: synthesis 162 s, floorplan
102 s, global placement 464 s, placement 251 s, tree 258 s, global route
557 s, detailed route 1,713 s (33.2 GB peak), ECO about 19 minutes, final
about 9 minutes, sign-off about 18 minutes (drc 1,065 s), own checks about
6 minutes.

What is left
------------

On the second machine CI took about 12 minutes, under the 20 aimed at. On
the first machine the changes of ``0e2c182`` alone brought it from 31 to 28
minutes, and ``d25e43e`` was not run there; so the figure rests on the
machine that runs it. The two long steps on the critical
path stay as they were: synthesis (ABC maps the design's 26 kept modules one
after another) and the placer's first timing-driven round (its
``repair_design``). CI keeps the timing mode, since without its buffers the
SLVT check fails (README), and keeps the synthesis script of the sign-off
build, so that CI checks the netlist that sign-off reads.
