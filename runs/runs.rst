Runs
====

Each row is one run that decided something. Slack is in ps at the SS corner
(0.63 V, 100 C) with 5% derate and the 28 ps setup uncertainty, hold at FF
with 8 ps, both from placement-estimated parasitics and an ideal clock until
a tree is built. Area is the standard-cell area without taps. Overflow and
DRC counts need routing, which no run has reached yet.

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
