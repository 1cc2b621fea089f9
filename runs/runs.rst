Runs
====

Each row is one run that decided something. Slack is in ps at the SS corner
(0.63 V, 100 C) with 5% derate and the 28 ps setup uncertainty, hold at FF
with 8 ps. Up to placement the figures use placement-estimated parasitics and
an ideal clock, at the tree and global route the flow's own estimates with
the built tree, and after routing the sign-off command's extracted figures.
Area is the standard-cell area without taps. From the closure pass on, every
flow stage runs with 12 threads; the wall time and peak memory of its long
steps are in the last two columns (earlier runs did not record them).

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - stage reached
     - WNS
     - TNS
     - hold WNS (FF)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
     - long steps, wall time
     - peak memory
   * - first synthesis
     - 16 / 12
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 67,146 / 65,208
     - 8,722 / 8,455
     - ``01_first_synthesis.rst``
     - not recorded
     - not recorded
   * - placement at 16 entries
     - 16
     - detailed placement
     - +14.1
     - 0
     - -9.3
     - none
     - none
     - 66,719
     - 9,763.5
     - ``02_placement.rst``
     - not recorded
     - not recorded
   * - placement at 12 entries
     - 12
     - detailed placement
     - +16.2
     - 0
     - -8.9
     - none
     - none
     - 64,147
     - 9,385.2
     - ``02_placement.rst``
     - not recorded
     - not recorded
   * - LVT tree, line memories overlapping
     - 12
     - global route (stopped in antenna repair)
     - -2.8
     - -3.3
     - +10.0
     - 0
     - none
     - 71,469 after the tree
     - not read
     - ``03_first_full_pass.rst``
     - not recorded
     - not recorded
   * - first full pass, SLVT tree
     - 12
     - detailed route, second iteration (stopped)
     - -12.0 at global route
     - -22.1
     - +10.0
     - 0
     - 22,784 after the first iteration
     - 69,877
     - 10,046.7
     - ``03_first_full_pass.rst``
     - not recorded
     - not recorded
   * - first full pass, global route with M2 and M3 adjusted
     - 12
     - global route
     - +1.2
     - 0
     - +10.0
     - 0
     - none
     - not read
     - not read
     - ``03_first_full_pass.rst``
     - not recorded
     - not recorded
   * - routed block, first whole sign-off run
     - 12
     - final database, GDS, ``make signoff``
     - -5.3 (sign-off, extracted)
     - -17.4
     - +1.5 (ECO's extracted timing); shift-mode port inputs -32.4 at SS
     - 0
     - 0 router violations after 8 iterations
     - 69,912
     - 10,049.5
     - ``04_routed_signoff.rst``
     - not recorded
     - not recorded
   * - closure pass, sign-off at commit ``b2920f3``
     - 12
     - final database, GDS, ``make signoff`` (ECO stopped)
     - -7.4 (sign-off, extracted)
     - -42.4
     - -3.5; shift mode -4.5
     - 0
     - 0 router violations after 5 iterations; no judged drc marker
     - 70,898
     - 10,181.0
     - ``05_closure_pass.rst``
     - global placement 667 s, tree 612 s, global route 1,076 s, detailed route 4,457 s, ECO about 60 min (stopped), final 721 s, sign-off 2,487 s
     - 32.3 GB in detailed route, 37.8 GB in the ECO's route
   * - second closure pass, sign-off at commit ``59e8bbd``
     - 12
     - final database, GDS, ``make signoff`` (ECO patch rejected)
     - +0.16 (sign-off, extracted)
     - 0
     - +4.8; shift mode +4.8
     - 0
     - 0 router violations after 6 iterations; no judged drc marker
     - 70,002
     - 10,099.9
     - ``06_second_closure.rst``
     - global placement 1,157 s (machine shared), tree 532 s, global route 888 s, detailed route 3,949 s, ECO 45 min, final 730 s, sign-off 2,585 s
     - 32.6 GB in detailed route, 34.5 GB in the ECO's route
   * - ECO on the second pass's routed block, commit ``0a58a9d``
     - 12
     - ECO (router stopped with DRT-1231 in its third iteration; no final database)
     - +0.2 before the ECO (its own timing of the extracted block)
     - 0
     - -1.1 with the flow's 15 ps port margin
     - 0
     - 489, 18 router violations, then DRT-1231
     - 70,002 before the ECO
     - not read
     - ``06_second_closure.rst``
     - ECO 45 min until the router stopped
     - 34.7 GB in the ECO's route
   * - ECO on the second pass's routed block, commit ``8128251``
     - 12
     - ECO (patch rejected)
     - +3.0 after the ECO, +0.2 before (its own timing of the extracted block)
     - 0
     - -3.1 after, -1.1 before, with the flow's 15 ps port margin
     - 0
     - 4,246, 99, 39, 5, 5 router violations
     - 70,002 before the ECO, 43 changed
     - not read
     - ``07_release.rst``
     - ECO about 45 min
     - about 34 GB in the ECO's route
   * - rebuild from a clean checkout at commit ``f846140``, with its ECO
     - 12
     - ECO (router stopped with DRT-1231, pin not looked up; patch rejected)
     - +0.2 before the ECO
     - 0
     - -1.1 before the ECO, with the flow's 15 ps port margin
     - 0
     - detailed route 19,217 to 0 in six iterations; ECO 6,299, 229, then DRT-1231
     - 70,002
     - not read
     - ``07_release.rst``
     - synthesis 368 s, floorplan 183 s, global placement 1,011 s, placement 517 s, tree 472 s, global route 931 s, detailed route and fill 4,620 s, ECO about 53 min
     - 32.4 GB in detailed route, 33.7 GB in the ECO's route
   * - ECO of commit ``064840b`` on the rebuilt block
     - 12
     - ECO (route freed the pin and ran again; 180 violations left; patch rejected)
     - +8.6 after the ECO, +0.2 before
     - 0
     - -2.2 after, -1.1 before, with the flow's 15 ps port margin
     - 0
     - 6,299, 229, DRT-1231; again 6,963, 488, 281, 191, 182, 180, 180
     - 70,002 before the ECO, 43 changed
     - not read
     - ``07_release.rst``
     - ECO about 100 min (two routes)
     - 34.6 GB in the ECO's route
   * - release run, clean checkout at commit ``1389505``, stopped in global route
     - 12
     - clock tree (18 clock drivers sized, but their leaf buffers at 73.5 ps of clock slew at SS, 55.2 ps at TT, estimated)
     - +11.66 at the tree
     - 0
     - +8.41 at the tree
     - not reached
     - not reached
     - not read
     - not read
     - ``07_release.rst``
     - synthesis 348 s, floorplan 205 s, global placement 1,115 s, placement 468 s, tree 505 s
     - 1.8 GB
   * - release run, clean checkout at commit ``38d5248`` (tree of ``d817c83``), and the release run at ``92bca9d``
     - 12
     - sign-off: SIGNOFF FAIL on 1 drc marker; every other check passed; ECO patch taken
     - +1.20 (-8.4 before the ECO)
     - 0
     - +5.29 (-10.1 before the ECO, with the flow's 15 ps port margin)
     - 0
     - 1 judged marker (V1.S.2) on 140 of 696 windows; router 18,893 to 0 in five iterations, ECO 4,325 to 0 in five
     - 70,026
     - 10,116.5
     - ``07_release.rst``
     - tree 504 s, global route 1,057 s, detailed route 4,062 s, ECO 48 min, final 11 min, sign-off 2,268 s (drc the longest)
     - 32.5 GB in detailed route, 35.6 GB in the ECO's route
   * - drc draws on the release run's GDS, ``--only drc --seed 11`` and ``--seed 12``
     - 12
     - sign-off drc alone: seed 11 found the release run's V1.S.2 marker again, seed 12 nothing
     - not timed
     - not timed
     - not timed
     - not read
     - 1 / 0 judged markers on 140 windows each
     - 70,026
     - 10,116.5
     - ``08_keepouts_and_port_buffers.rst``
     - 4,953 s and 4,899 s, side by side
     - not read
   * - closure run: build begun empty at ``aab3737``, flow of ``324d8dc`` from placement on, sign-off again at ``e7faa26``
     - 12
     - sign-off: SIGNOFF PASS at ``e7faa26`` (at ``324d8dc`` FAIL only on the stale pending row); own clock check fails on skew at SS (90.0 ps); ECO patch rejected (562 router violations)
     - +1.17 (+1.2 before the ECO)
     - 0
     - +4.51 (-5.4 in the ECO with the flow's 15 ps port margin)
     - 0
     - 0 judged markers on 140 of 696 windows, and 0 on the draw of seed 11; router 19,049 to 0 in six iterations
     - 70,552
     - 10,165.3
     - ``08_keepouts_and_port_buffers.rst``
     - global placement 1,097 s, tree 574 s, global route 1,205 s, detailed route 3,779 s, ECO 59 min (rejected), final 16 min, sign-off about 38 min (drc 2,024 s)
     - 32.9 GB in detailed route; 34.6 GB for the whole ``make signoff``
   * - tree trial at ``be510f7`` on the closure run's placed database, then a run from an empty build folder at ``be510f7`` to the tree and at ``48334e4`` from the tree to the final database; the machine was replaced during its sign-off run
     - 12
     - final database; sign-off not read (its first nine checks passed); tree at ``be510f7``: skew 71.0 ps at SS but output port registers 25.2 ps off the mean (limit 25); at ``48334e4``: skew 66.5 ps at SS on the final database
     - +5.4 in the ECO (flow's constraints)
     - 0
     - +4.6 in the ECO (flow's constraints, -5.3 before)
     - 0
     - router 18,837 to 0 in six iterations; ECO route clean; deck not read
     - not read
     - not read
     - ``09_launcher_floor_release.rst``
     - not recorded
     - not recorded
   * - release run of 1.1: clean checkout at ``48334e4`` with an empty build folder, and the release run at ``b859c6b``
     - 12
     - sign-off: SIGNOFF PASS (29 passed, lock included); every own check passed; ECO patch taken; views pass; release run: SIGNOFF PASS (30 passed, record included)
     - +5.32 (+5.4 before the ECO)
     - 0
     - +4.59 (-5.3 in the ECO with the flow's 15 ps port margin)
     - 0
     - 0 judged markers on 140 of 696 windows; router 18,837 to 0 in six iterations, ECO 326 to 0 in three
     - 70,545
     - 10,165.2
     - ``09_launcher_floor_release.rst``
     - synthesis 277 s, floorplan 148 s, global placement 753 s, placement 367 s, tree 430 s, global route 861 s, detailed route 3,230 s, ECO 38 min, final 19 min, sign-off 39 min (drc 2,316 s), own checks 11 min
     - 32.9 GB in detailed route
   * - sign-off build after the CI changes: clean clone of ``3bbfbb0`` with an empty build folder, on the second build machine
     - 12
     - sign-off: SIGNOFF PASS (29 passed; lock not applicable in that clone, record compared and passed); every own check passed; ECO patch taken
     - +5.32 (+5.4 before the ECO)
     - 0
     - +4.59 (-5.3 in the ECO with the flow's 15 ps port margin)
     - 0
     - 0 judged markers on 140 of 696 windows; router 18,837 to 0 in six iterations, ECO 326 to 0 in three
     - not read
     - 10,165
     - ``10_ci_time.rst``
     - synthesis 162 s, floorplan 102 s, global placement 464 s, placement 251 s, tree 258 s, global route 557 s, detailed route 1,713 s, ECO about 19 min, final about 9 min, sign-off about 18 min (drc 1,065 s), own checks about 6 min
     - 33.2 GB in detailed route
   * - release 1.1 again: clean checkout at ``73fef23`` with an empty build folder, lock applied
     - 12
     - sign-off: SIGNOFF PASS (30 passed, lock and record included); every own check passed; ECO patch taken
     - +5.32
     - 0
     - +4.59
     - 0
     - 0 judged markers on 140 of 696 windows
     - 70,545
     - 10,165.2
     - ``11_release_1_2.rst``
     - 7,995 s in all, flow steps 4,898 s
     - not read
   * - release 1.2 ECO, insertion on release 1.1's final database (``5a3ba55``)
     - 12
     - placed ECO: equiv and frozen pass, scan shift passes, clock report meets every limit (placement parasitics); 178 cells added, none moved, removed or sized
     - not read
     - not read
     - not read
     - 0 (global route of the 3,853 nets to route)
     - not routed
     - 70,723
     - not read
     - ``11_release_1_2.rst``
     - insertion with the ECO's synthesis 395 s
     - not read
   * - release 1.2 ECO route, three attempts (``5dd9b45``, ``5a3ba55``, ``6ee007d``)
     - 12
     - stopped: pin without an access point (twice), then 411 router violations that the router does not work on
     - not read
     - not read
     - not read
     - 0
     - router 5,565 / 193 then DRT-1231; 5,940 / 443 then DRT-1231; 7,597 / 680 / 753 / 577 / 424 / 411; pass 2: 1,650 to 411
     - 70,723
     - not read
     - ``12_eco_route_first.rst``, ``13_eco_route_second.rst``, ``14_eco_route_third.rst``
     - about 15 minutes a start, 70 minutes for the third attempt until stopped
     - 34.9 GB in the detailed route
   * - release 1.3: new layout of the mended RTL, working checkout before ``8a00771`` (RTL equal to that commit's ``build/src``)
     - 12
     - sign-off: SIGNOFF FAIL, only the record check (power 52.35 mW against release 1.1's 53.64); own clock report missed clock slew at TT (66.2 ps at a gate copy's clock pin) and the port registers at SS (25.8 ps); ECO patch taken
     - +2.15 (ECO: -0.6 before, +2.2 after, its own extraction)
     - 0
     - +2.96 (ECO: -8.4 before, +3.0 after)
     - 0
     - 0 judged markers on 140 of 696 windows; router 18,468 to 0 in six iterations, ECO 3 violations for several iterations, then 0
     - 70,106
     - 10,143.9
     - ``15_release_1_3.rst``
     - synthesis 137 s, floorplan 78 s, global placement 371 s, placement 210 s, tree 250 s, global route 715 s, detailed route 1,736 s, ECO about 25 min, final about 10 min, sign-off about 23 min (drc 1,345 s)
     - 32.6 GB in detailed route
   * - release 1.3 with the ECO of ``c65b543`` (clock buffer shared, early port registers delayed), sign-off in the working checkout
     - 12
     - sign-off: SIGNOFF PASS (29 passed, record written); every own check passed; ECO patch taken
     - +2.02 (ECO: -0.6 before, +2.1 after)
     - 0
     - +0.98 (ECO: -8.4 before, +1.0 after)
     - 0
     - 0 judged markers on 140 of 696 windows; ECO 6,834 / 414 / 224 / 6 / 6 / 0
     - 70,111
     - 10,144.7
     - ``15_release_1_3.rst``
     - ECO about 27 min, final about 8 min, sign-off about 25 min (drc 1,453 s), own checks about 8 min
     - not read
   * - release 1.3 from a clean checkout: ``make final`` at ``c65b543``, ``make signoff`` at ``0d24a3e``, empty build folder, lock applied
     - 12
     - sign-off: SIGNOFF PASS (30 passed, lock and record included); every own check passed; ECO patch taken
     - +2.02
     - 0
     - +0.98
     - 0
     - 0 judged markers on 140 of 696 windows; router 0 after six iterations, ECO as in the row above
     - 70,111
     - 10,144.7
     - ``15_release_1_3.rst``
     - flow 95 min 56 s, sign-off 20 min, own checks about 7 min
     - not read
   * - release 1.3 with its sources in ``rtl/``, ``tb/``, ``model/`` and ``tests/cases``: clean checkout, ``make final`` at ``c1ad350``, ``make signoff SIGNOFF_ARGS=--record`` at ``cf99848``, empty build folder and HOME
     - 12
     - sign-off: SIGNOFF PASS (29 passed, record written, equal to the committed one); every own check passed; release run SIGNOFF PASS (30 passed); ECO patch taken
     - +2.02
     - 0
     - +0.98
     - 0
     - 0 judged markers on 140 of 696 windows; GDS geometry equal to the working checkout's (``strmcmp``)
     - 70,111
     - 10,144.7
     - ``17_sources_in_place.rst``
     - flow 89 min 37 s (synthesis 162 s, global placement 379 s, global route 633 s, detailed route 1,641 s), sign-off about 24 min (drc 1,361 s), own checks about 6 min
     - 32.8 GB in detailed route
