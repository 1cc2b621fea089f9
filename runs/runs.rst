Runs
====

Each row is one run that decided something. Slack is in ps at the SS corner
(0.63 V, 100 C) with 5% derate and the 28 ps setup uncertainty, hold at FF
with 8 ps. Up to placement the figures use placement-estimated parasitics and
an ideal clock, at the tree and global route the flow's own estimates with
the built tree, and after routing the sign-off command's extracted figures.
Area is the standard-cell area without taps.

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
