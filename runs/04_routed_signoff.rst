Routed block and the first whole sign-off run
=============================================

This run took the frozen netlist from the tree of the first full pass (run
record "First full pass: clock tree, routing and sign-off") through global
routing, detailed routing, the final database and GDS, and ran ``make
signoff`` on it end to end. The RTL is that of the freeze (commit
``9c71f39``); the flow up to the final database is that of commit
``e169265``; commit ``08e376c`` adds the ECO stage described below beside
the chain and leaves the route stage as it was. Its final stage also renames
nets that share an instance's name, which this run's final database did not
have yet (see below). The tree
stage's database was the one recorded in the first full pass (same stamp);
global routing onward ran with 14 threads, the sign-off run with 8 jobs.

Global routing
--------------

Global routing on the tree of the first full pass, with 0.50 of the M2
tracks and 0.35 of the M3 tracks kept free, repeated the figures of the first
pass exactly: no overflow on any layer, setup WNS +1.2 ps after repair, TNS 0,
hold +10.0 ps (the flow's repair, global-route parasitics). The stage took
1,295 s.

Detailed routing
----------------

Decap went in first (3,857 cells). The router converged to no violation in
the eighth iteration, in 6,928 s with 14 threads and a peak of 35.0 GB::

    iteration        violations   time
    0                20,317       32 min 26 s
    1                 3,358       38 min 56 s
    2                 2,552       15 min 48 s
    3                   173        9 min 38 s
    4                    37        4 min 15 s
    5 (guide tiles)       2        2 min 17 s
    6                     2        0 s
    7 (stubborn tiles)    0        3 min 14 s

Against the first pass (platform layer adjustment), the first iteration left
20,317 violations instead of 22,784, still three quarters on M2
(eolKeepOut 8,094, Recheck 4,289, EOL 1,179, Short 1,207), and the router
then cleared them. Wire length 533,788 um after the third iteration; 696,558
vias at the end.

The antenna check at the end of the stock stage then ran for about 44 minutes
on one thread, in the graph of one net: ``scan_en``, which reaches all 10,162
scan flops straight from its port (see below). It found no violation (the kit
has no antenna rules). The whole stage took 9,783 s.

Final database
--------------

The final report (extracted parasitics, each corner reading the SPEF) gives
setup WNS -5.34 ps and TNS -17.38 ps on 7 endpoints (register-file entries),
no hold violation, a minimum period of 946.34 ps (1,056.7 MHz against
1,062.5), 35,359 um2 of design area at 54% utilization, and 10,163 max-slew
violations, all on the ``scan_en`` net. The clock report on the final
database and SPEF, one corner a session:

=====================================  ==========  ==========
figure                                 SS          FF
=====================================  ==========  ==========
insertion delay (mean flop arrival)    259.1 ps    168.7 ps
earliest / latest arrival              221.5 / 281.2 ps  143.5 / 190.4 ps
skew, flops and macros                 59.7 ps     46.9 ps
port registers, worst offset           10.6 ps     8.3 ps
=====================================  ==========  ==========

The extracted insertion delay is 73 ps below the tree stage's estimate of
332.6 ps, which used the platform's clock wire resistance.

Two faults of the flow showed up here:

- ``scan_en`` has no input buffer and no tree. The functional SDC holds it
  (and ``scan_mode``) at 0 by case analysis, so the stock port buffering and
  ``repair_design`` both leave its net alone. Its slew is hundreds of ns,
  which the shift mode's timing and the electrical check cannot accept, and
  it is what made the antenna check slow.
- The tree's skew buffers and their nets share names (``clk_delay<N>``, 727
  of them): ``insert_buffer`` was given the same prefix for both. The
  database allows it, but a Verilog module has one scope for both, so the
  netlist that sign-off writes from the final database cannot be read
  (``Cannot add cell `\clk_delay10195' because a signal with the same name
  was already created``), and the SPEF reader of the final report could not
  find 1,000 and more of its pins.

ECO stage
---------

``flow/eco.tcl`` is a scripted ECO on the routed database: extracted
parasitics for each corner, a buffer and a tree for inputs that case analysis
holds, hold and setup repair where either misses its 5 ps margin, placement
of only the new and resized cells (the rest locked), and incremental routing
of the nets whose pins changed. On this database it found before repair::

    ECO: before: slow setup -5.3 hold 8.8; fast setup 307.5 hold 1.5
    ECO: input scan_en drives 10162 pins without a buffer

and made 180 new or resized instances (158 buffers for ``scan_en`` and
``scan_mode``, 15 hold buffers, 6 upsized cells, setup then +5.8 ps on its
estimate), which left 207 nets to route again.

The incremental detailed route did not work. The first attempt kept the
guides of every net, and the router assigned tracks for all of them again
(317,636 vertical wires) and counted 787,009 violations at 30% of its first
iteration and 1,262,256 at 50%. The second attempt cleared the guides of the
71,660 nets that kept their wires, so that only 30,828 guides were left, and
the router counted the same violations (787,035 and 1,262,129). Both were
stopped. The markers lay on nets that the ECO had not touched. The ECO had
extracted parasitics in the same session, and extraction drops the router's
patches from the database in memory, so the router met every patched place
again as a violation. Extraction now runs in a session of its own
(``flow/eco_extract.tcl``). A run of the stage with that change and four
threads was stopped in the first iteration (20%, no violation yet) to free
memory for the sign-off run, so the cause is reasoned, not shown.

The ECO stage stands beside the chain (``make eco`` writes ``5_eco.odb``),
and the final database of this run comes straight from the route stage.

Sign-off run
------------

``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran the sign-off
command on the final database of the route stage (before the rename) and
recorded ``runs/signoff.csv``. The verdict::

    SIGNOFF FAIL vse (not signed off): 17 passed; failed: rtl, structure,
    crossings, power, ir, drc, parasitics, slack, clocks, electrical; open:
    gatesim, equiv; not applicable: frozen, antenna, rebuilt, levels, record

Passed: lock, design, size, bench, coverage (99.4% of lines, 98.4% of
branches), mutants (96.7%, control 100%), placement, grid, macros, routing
(no router violation, no open or short, 533,828 um of wire, 696,555 vias),
lvs, corners, sdc, constrained, exceptions, goals (1000 pixels per kcycle,
12,089 cycles a line) and faults. The misses, each in ``signoff/pending``:

- The name clash above stopped every check that reads the final netlist
  (rtl, structure, crossings, equiv, the final netlist of gatesim, power and
  with it ir) and left 722 nets without parasitics (the ``clk_delay<N>``
  nets).
- electrical: ``scan_en`` slew of 500.7 ns at SS on 10,163 pins.
- slack: setup -5.3 ps at SS in the functional mode on 7 endpoints (TNS
  -17.4 ps), from the splat's tap entry to register-file entries; hold in
  the shift mode -32.4 ps at SS on 6 endpoints, from ``rst_core_n`` into the
  reset synchroniser and from ``scan_in`` into the first flops of chains,
  which the shift mode gives a minimum input delay of 0 and the functional
  SDC that the flow repairs does not time. Functional hold: +8.8 ps SS,
  +5.7 ps TT, +1.5 ps FF.
- clocks: slew at TT 125.8 ps on 222 of 9,621 clock pins (limit 60 ps, judged
  at TT alone); insertion 259.1 ps at SS, skew 59.7 ps, port registers within
  10.6 ps of the mean (sign-off's own figures: 15.4 ps in the shift mode).
- drc: 116 markers of M6.W.2 and 26 of V7.M7.EN.1 on 140 of the 696 windows;
  36,460 markers of 16 rules that stock blocks also break are not judged.

The project's own checks then ran under ``make -k``: four-state reset and
the SLVT share (25.89% of 69,912 cells) passed; the scan shift could not
build the final netlist in Verilator for the same name clash; the
floorplan check on the final database counted fill and decap as cells
(94.2% utilization) and failed; the clock report passed at SS and FF; the
register-file loop passed (+93.8 ps at SS, entry to entry) but the script
then stopped on an edit made to it while it ran; the feed points written
from the final database equal the committed ones. The floorplan check and
the report script now leave fill and decap out (54.2%, as sign-off counts),
and the register-file run was repeated after the edit (below).

After the rename
----------------

The own checks' ``make`` dependency on the final stage rebuilt the final
database with the committed rename (727 nets renamed, same layout) while the
own checks ran. A partial sign-off run on that database
(``signoff run --only rtl,structure,crossings,equiv,gatesim,parasitics,power,ir``,
output under ``build/signoff/names``) and the own scan check then gave:

- passed: equiv (final against synthesised netlist), crossings, gatesim (all
  25 items, the final netlist included), parasitics, power, and the own scan
  shift through all eight chains (1,202 or 1,203 flops each);
- structure: six constant outputs, ``m_axis_tdata[31:26]``, which the
  interface description gives as zero; they are now listed under
  ``[[allow]]`` and a run of structure alone passes;
- rtl: 151 of 9,705 registers do not match the RTL, 92 of them with a
  differing next state (``u_warp`` coefficient, interpolation_sum and
  interpolation_carry) and 59 unmatched, and 24 are undecided; the
  equivalence with the synthesised netlist and the bench on the final
  netlist pass, and the cause is not yet read;
- power 52.7 mW in the workload (27.5 mW of it the nine macros at their
  given powers, 8.0 mW clock, 0.3 mW leakage at the typical corner);
- ir: VDD 4.35% (30.5 mV) and VSS 4.49% (31.4 mV), against 3%, worst at the
  east line memories ``u_vfilter/g_line_mem[3]`` and ``[5]`` at x = 212.6
  um, with the committed feed points.

``signoff/pending`` holds the misses of the committed flow: rtl, ir,
electrical, the two slack items, clock slew at TT and the two drc rules.

What comes next, in order: a buffer tree for ``scan_en`` at placement
(not by ECO), hold of the shift mode's port inputs in the flow, the
``clk_delay`` net names at their source in the tree script, clock slew at TT,
the grid near the east line memories, the two drc rules, and then one whole
run from the clean checkout.
