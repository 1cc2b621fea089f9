Integration notes
=================

``vse`` is delivered as a hard macro for the display processor, which places
two copies, one per source eye. These notes are for the engineers who place
it, time it at the top level and bring it up. Ports, registers and beat
formats are in the interface description, and the arithmetic and floorplan in
the specification.

These notes are for release 1.3 (see the README for its sign-off state).
The RTL in ``rtl/``, in the order that ``design.json`` lists it, is the
source of the delivered netlist; the testbench, the reference model and the
bench cases that verify it are in ``tb/``, ``model/`` and ``tests/cases``.
Every figure here comes from its final database, built by ``make signoff``
(run record "Release 1.3"), unless a figure names another run.

Views
-----

``make views`` writes the hand-off views under ``build/views/`` from the
flow's final database. ``VIEWS_DB`` names another database (its GDS and SPEF
are taken from beside it), and then no flow stage is run. Every view is
listed with its size and SHA-256 in ``manifest.txt`` once the read-back check
passes. The run record "Release 1.3" lists the manifest of its views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``vse.gds``
     - the flow's final GDS
   * - abstract
     - ``vse.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing, functional mode
     - ``vse_ss.lib``, ``vse_ff.lib``, ``vse_tt.lib``
     - ``write_timing_model``, one session for each corner
   * - timing, scan shift
     - ``vse_shift_ss.lib``, ``vse_shift_ff.lib``, ``vse_shift_tt.lib``
     - as above, in shift mode
   * - netlist
     - ``vse.v``
     - ``write_verilog`` without physical-only cells
   * - parasitics
     - ``vse.spef``
     - the final extraction
   * - constraints
     - ``vse_func.sdc``, ``vse_shift.sdc``
     - the block's own modes
   * - read-back results
     - ``compare_ss.txt``, ``compare_ff.txt``, ``compare_tt.txt``
     - ``scripts/views/compare.py``

Note the following about the views:

- The kit gives the fakeram SRAMs no layout, so in the GDS the nine macros
  stand as references to their LEF abstracts. The top must merge the same
  abstracts or its own SRAM layout.
- ASAP7 has a single extraction corner, so one SPEF serves SS, FF and TT.
- The SRAM timing views are typical only. Every figure that crosses an SRAM
  (read paths, the SRAM share of power) is an estimate at SS and FF.
- The Liberty views carry the block's OCV, and each is safe for the check
  that its corner serves. ``write_timing_model`` ignores
  ``set_timing_derate`` and writes only the late clock-to-output arc, so each
  model is written nominal and then moved: in the session that writes it,
  every port is timed at its pin for rising and falling signals, nominal and
  with the derates of the mode's SDC (cells and nets 0.95 early and 1.05
  late, the fakeram cells 0.90 and 1.10), and
  ``scripts/views/derate_model.py`` moves each arc by the difference. There
  is no separate hold view.
- The SS and TT views carry the late clock-to-output arc with the late
  derate and serve the top's setup check. The FF view carries the early arc
  with the early derate and serves the hold check, so it must not be used
  for setup. Setup and hold constraints at the inputs are those of the block
  with OCV in every view.
- Because the views already hold the block's derates, the top should set
  the cell derate of each ``vse`` instance to 1.0 (``set_timing_derate
  -early 1.0 -late 1.0 -cell_delay`` on the instance). A global derate would
  apply again to the clock-to-output arcs (13.5 ps more on ``m_axis_tvalid``
  at FF), which is pessimistic, never optimistic.
- The load-dependent part of each output table is scaled by the cell derate
  about the specification's load, so the arcs are exact at that load only.
  Slews and the insertion delays (``min_clock_tree_path``,
  ``max_clock_tree_path``) stay nominal.
- Each timing view is written in a session with only its corner loaded.
  With several corners loaded, the fast view would get the slow corner's
  clock-to-output.
- The views are written from the mode's SDC without ``set_driving_cell``,
  because the model would otherwise count the clock driver into every arc.
  The top supplies its own drivers.

Read-back check
---------------

``make views`` reads its own views back and fails on any error. For each
corner and mode:

- the netlist and SPEF are read into ``sta`` and linked, and every driver
  with a load must be annotated;
- the LEF and the Liberty view are read into OpenROAD under a generated top
  that holds one instance of the block, and the top must link with every pin
  connected;
- the LEF must have exactly the block's 110 signal pins, and its supply pins
  only on M8 and M9;
- every port is timed in both sessions with clk_core propagated, zero delay
  outside each port and no uncertainty, and the setup, hold and the arrival
  that the view carries (late at SS and TT, early at FF) must be within
  5 ps of the block's own timing with OCV. This is half of the 10 ps hold
  margin that the flow keeps. The other arrival is listed and not judged.

``make views-bad`` runs the same check on an abstract without
``m_axis_tdata[5]``, a model with the setup of ``s_axis_tvalid`` moved by
20 ps, a model cut in half, and an FF view with the late clock-to-output arc
(as release 1.1 wrote it, with the derates). It passes only if the check
fails on each, and the FF view must fail only on the early arrival, on every
output with an arc.

Largest differences of the views check on release 1.3's final database
(model minus block with OCV, from ``compare_*.txt``, functional mode; the
shift mode lies within 0.74 ps):

.. list-table::
   :header-rows: 1

   * - corner
     - arrival judged
     - largest difference
     - setup and hold
   * - SS
     - late
     - -0.71 ps (``status_idle``)
     - within 0.01 ps
   * - FF
     - early
     - -0.66 ps (``status_idle``)
     - within 0.01 ps
   * - TT
     - late
     - -0.73 ps (``status_idle``)
     - within 0.01 ps

At FF the early arrivals of the view lie before the block's, which is safe
for hold. At SS and TT the late arrivals lie up to 0.73 ps (0.74 ps in shift
mode) before the block's, which is optimistic for setup by that much, within
the 5 ps of the check.

Outline and pins
----------------

The block is 230.364 um wide and 287.820 um tall. Signals use M1 to M7, and
every layer that the block uses is obstructed over the whole outline except at
its pins. The top routes nothing across the block, and it reaches the supply
pins only from M9.

.. Generated by scripts/views/pin_table.py from vse.lef; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins
     - span (um)
     - ports
   * - west
     - M4
     - 45
     - y 30.92 to 112.81
     - ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``, ``s_axis_tdata[39:0]``, ``s_axis_tuser[1:0]``
   * - south
     - M5
     - 28
     - x 1.02 to 216.44
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``, ``status_bad_line``, ``status_idle``, ``status_off_line``, ``status_pass_active``, ``status_tap_dropped``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``status_view[2:0]``
   * - east
     - M4
     - 37
     - y 88.67 to 114.11
     - ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata[31:0]``, ``m_axis_tuser[1:0]``
   * - top
     - M9
     - 12 straps
     - across the block
     - ``VDD``
   * - top
     - M9
     - 12 straps
     - across the block
     - ``VSS``

``clk_core`` sits at x = 1.02 um on the south edge, so the processor's clock
spine should end at the south-west corner. The block carries its own trunk
from the pin to the root of its tree.

Clock
-----

``clk_core`` runs at 941 ps in functional mode and 10 ns in scan shift. The
insertion delay in the Liberty views (``min_clock_tree_path`` and
``max_clock_tree_path``, rise) is the figure to balance the spine against:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest flop
     - latest flop
     - mean flop arrival
   * - SS
     - 257.1 ps
     - 312.9 ps
     - 294.3 ps
   * - TT
     - 203.5 ps
     - 248.7 ps
     - 231.8 ps
   * - FF
     - 174.6 ps
     - 214.8 ps
     - 198.3 ps

The arrivals are from the clock report of the final database with its SPEF
at each corner (the project's own clock check), which counts the
specification's driving cell on ``clk_core``. The limit on
insertion is 350 ps.

Timing
------

Port budgets count from the clock arrival at the block's port registers. Every
stream port has its own register next to its pin. In release 1.0 the status
outputs' registers and output buffers sat 56 um from their pins, which their
budget absorbs; from commit ``324d8dc`` on, every port buffer sits beside its
pin. The port registers' clock pins lie within 8.8 ps of the mean arrival
at SS (5.8 ps at TT, 5.4 ps at FF).

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - worst setup slack at SS
   * - source stream inputs
     - 423 ps
     - 201.2 ps (``s_axis_tvalid``)
   * - ``s_axis_tready``
     - 423 ps
     - 195.9 ps
   * - ``m_axis_tready``
     - 376 ps
     - 178.6 ps
   * - subpixel stream outputs
     - 376 ps
     - 216.6 ps (``m_axis_tvalid``)
   * - status outputs
     - 330 ps
     - 313.1 ps (``status_tap_dropped``)

The slacks come from the path list of the sign-off command's timing of
release 1.3's final database, in the functional mode at SS with extracted parasitics
and OCV, read by ``scripts/port_slacks.py`` (the worst listed path that
starts or ends at a port of each interface).

When timing the block through its Liberty view at the top, note that:

- the views carry the block's OCV (see Views above), so the top sets the
  cell derate of each ``vse`` instance to 1.0 and times setup with the SS
  view and hold with the FF view;
- setup and hold arcs refer to ``clk_core`` at the block's pin and need the
  top's clock to be propagated. With an ideal clock at the top, they moved by
  250 to 320 ps at SS.

``rst_core_n`` is asynchronous and goes only into a two-stage synchroniser.
It must stay low for at least three cycles. The scan pins are static in
functional mode and carry only a path delay of one period there, so the
functional view has no arcs for ``scan_en`` and ``scan_mode``.

``scan_en`` is buffered at its pin and drives a tree of 368 buffers to its
10,227 loads (9,730 scan flops and 497 clock gates, counted by a probe of
the final database), so its pin presents one buffer input.

Power
-----

The supply pins are the M9 straps of the block's grid, 1.6 um wide at a pitch
of 21.6 um, 12 for each of ``VDD`` and ``VSS``. The sign-off run feeds them
from bumps on a 50 um grid for each rail, with ``VSS`` offset by half a pitch
from ``VDD``. Each bump feeds the nearest strap of its net at points 4 um
apart over a 16 um pad. The top's grid should feed the straps the same way.

The IR-drop budget of the block is the specification's 3% of the supply per
rail, counted from its M9 pins. The top's own drop to the block adds to it.

Power in the sustained workload is 52.4 mW at the typical corner. Of this,
27.5 mW is the nine SRAMs at their given powers, an estimate, 7.2 mW is the
clock and 0.3 mW is leakage. The same run read a static drop of 2.04% on
``VDD`` and 2.31% on ``VSS``, within the 3% limit, both worst near
(129.0, 136.0) um, at ``clkbuf_leaf_41_clk_root`` and ``u_vfilter/_8761_``.

Reset
-----

``s_axis_tready`` and ``m_axis_tvalid`` are held low by the synchronised reset
from the second edge after ``rst_core_n`` falls, so no beat moves on either
stream while the reset lasts. After the reset ends, ``s_axis_tready`` rises at
the third edge, and ``m_axis_tvalid`` stays low until a new line has been
rendered. The memories keep their contents through a reset, while every
register returns to its reset value. A configuration packet must therefore
follow each reset before pixels. The interface description gives the edges
exactly.

Changes from release 1.1
------------------------

A top that integrated release 1.1 needs to know four things:

- ``BORDER`` (address 0x05, red in bits 9:0, green in 19:10, blue in 29:20)
  colours a hole at position 0 of a pass, and every hole of a run that
  starts there. It is zero after every reset, which gives release 1.1's
  black. Release 1.1 ignores a write to 0x05, so a configuration stream that
  wrote stray data there must drop that write, since the data now becomes
  the border colour.
- A ``PHASE0`` of 3 pixels or more, with a positive ``HOFFSET``, now gives
  the specified samples on line 0 of a frame.
- A source that flags no frame, or sends frames of more than 2048 lines,
  keeps the vertical history across the line index's wrap.
- A bad line right behind a ``STATUS_CLEAR`` keeps ``status_bad_line`` set.

Test
----

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``.
Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` high, and the shift
views time it.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - shift at 100 MHz
   * - 0, 1, 2, 4, 5, 6
     - 1,216
     - 12.16 us
   * - 3, 7
     - 1,217
     - 12.17 us

The lengths come from ``build/flow/scan_chains.txt`` of the final database.
The ASAP7 scan flop has only an inverted output, so each chain inverts an odd
or even number of times, as that list gives.
