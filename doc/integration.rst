Integration notes
=================

``vse`` is delivered as a hard macro for the display processor, which places
two copies, one per source eye. This note is for the engineers who place it,
time it at the top level and bring it up. Ports, registers and beat formats
are in the interface description; the arithmetic and floorplan are in the
specification.

Views
-----

``make views`` writes the hand-off views under ``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``vse.gds``
     - fakeram macros as instances of the kit's abstracts
   * - abstract
     - ``vse.lef``
     - pins on their edges, M1 to M7 obstructed, supply pins on M9
   * - timing
     - ``vse_ss.lib``, ``vse_ff.lib``
     - each written in its own session with one corner loaded
   * - netlist
     - ``vse.v``
     - with scan chains
   * - parasitics
     - ``vse.spef``
     - extracted from the final layout
   * - constraints
     - ``vse_func.sdc``, ``vse_shift.sdc``
     - the block's own modes

Placement
---------

- The clock and reset pins sit at the south-west corner of the block, so the
  processor's clock spine should end there. The block carries its own trunk
  from the pin to the root of its tree.
- The source stream enters on the west edge and the subpixel stream leaves on
  the east edge, so the DMA reader should lie to the west and the compositor
  to the east. Status and scan pins are on the south edge.
- Signals use M1 to M7 only. The block's supply pins are M9 straps, and the
  top-level grid should feed them from M9 with bumps at most 50 um apart.
- The IR-drop budget of the block is 3% of the supply per rail, counted from
  its M9 pins. The top level must keep its own drop to the block within what
  remains of the processor's budget, since the two add.

Timing
------

- ``clk_core`` runs at 941 ps. Insertion delay inside the block is at most
  350 ps, so the spine can be balanced against the neighbours with the
  Liberty view's clock latency.
- Port budgets count from the mean clock arrival at the block's registers:
  423 ps on the source stream, 376 ps on the subpixel stream and 330 ps on
  status. Every port has its own register next to its pin.
- ``rst_core_n`` is asynchronous and goes only into a two-stage synchroniser.
  It must stay low for at least three cycles. The scan pins are static in
  functional mode.

Bring-up
--------

After a reset every register returns to its reset value, and the memories
keep their contents. Software then sends one configuration packet with the
width, tolerance, splat kernel, filter tables, the per-view registers and all
48 matrix words, and then the frame's lines. A configuration packet sent
later waits until every line before it has been rendered, so it can be placed
between two lines of a frame; a change of the phase, slant, width or channel
offsets inside a frame leaves that frame's vertical history undefined.

The sticky flags report taps lost to a backward disparity step larger than the
window, off-line pixels and bad lines. They stay set until a reset or a write
to ``STATUS_CLEAR``.

Test
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` high. Each chain
inverts an odd or even number of times, which the chain list in the run
records gives, since the ASAP7 scan flop has only an inverted output.
