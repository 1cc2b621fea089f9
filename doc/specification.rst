View-synthesis engine specification
===================================

The view-synthesis engine ``vse`` renders six views of a 12-view
slanted-lenticular 4K panel from one eye's 1080p60 source stream with
per-pixel depth. The display processor carries two copies, one per eye. Each
source line is stored once and read six times, once for each view, and every
view pass produces the view's subpixels for that line at one source pixel per
cycle. The block is one flat hard macro in ASAP7, clocked by ``clk_core`` at
1.0625 GHz (941 ps).

The ports, the register map, the beat formats and the outcome of requests
that meet on one resource are given in the interface description. This
document gives the arithmetic, the pipeline, the floorplan and the clocking.
The reference model follows it bit for bit. This is release 1.3: the RTL in
``rtl/``, the testbench in ``tb/``, the model in ``model/`` and the bench cases
in ``tests/cases`` are its sources, as ``design.json`` lists them.

Views and lattice
-----------------

The panel has 3840 x 2160 pixels of three subpixels. Each of the twelve views
is a lattice of 640 x 1080 view pixels, so one view row has 640 view pixels of
three channels, 1,920 subpixels in all, and it is drawn on the two panel rows
that one source line covers. The twelve views together cover
3840 x 2160 x 3 subpixels exactly.

A view pass renders one view row from one source line of ``W`` pixels (1,920
at full size). ``W`` is a register, a multiple of 3 from 24 to 1,920. The pass
produces ``W / 3`` view pixels, each of three channels, so it emits exactly
``W`` subpixels.

The line budget is 1.0625 GHz / (60 x 1080) = 16,397 cycles on average for six
passes and the gaps between them. Six passes of 1,920 cycles use 11,520 of
them, or 70%.

Number formats
--------------

A value written ``Qm.f`` is a two's complement integer scaled by 2^-f.
Every rounding is half up and is applied where the value is registered:
``round(v, s) = (v + 2^(s-1)) >>> s``, with an arithmetic shift, so negative
halves also round towards plus infinity. ``clamp(v, a, b)`` limits ``v`` to
``[a, b]``.

.. list-table:: Source and configuration quantities
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - color channel
     - unsigned 10 bits
     - red, green, blue
   * - depth
     - unsigned 8 bits
     - a larger code is nearer to the viewer
   * - depth interval ``k``
     - ``depth[7:5]``
     - eight intervals per view
   * - interval fraction ``f``
     - ``depth[4:0]``
     - in 1/32
   * - x, y
     - unsigned 11 bits
     - pixel index in the line, line index in the frame
   * - ``h0, h1, h3, h4`` and their slopes
     - Q2.14 (16 bits)
     - linear terms
   * - ``h2, h5`` and their slopes
     - Q12.4 (16 bits)
     - translation in source pixels
   * - ``h6, h7`` and their slopes
     - Q-8.24 (16 bits, value = integer x 2^-24)
     - perspective terms
   * - splat weight
     - unsigned 4 bits
     - one per tap and phase
   * - filter coefficient
     - signed 8 bits, Q1.6
     - a phase's four taps normally sum to 64
   * - depth tolerance ``T``
     - unsigned 8 bits
     - depth codes
   * - border color ``BORDER``
     - three unsigned 10-bit channels
     - red, green, blue
   * - lead ``L0``
     - signed 8 bits
     - source pixels, -128 to 127
   * - phase ``PHASE0``
     - unsigned 18 bits, F = 16
     - source pixels, below 4
   * - slant ``SLANT``
     - unsigned 16 bits, F = 16
     - source pixels per line, below 1
   * - channel offset ``hoff``
     - signed 7 bits, in 1/16 source pixel
     - -4 to +3.9375 source pixels
   * - vertical phase ``vphase``
     - unsigned 4 bits
     - one per channel

Warp
----

For pixel ``(x, y)`` of view ``v`` the warp reads word ``8 v + k`` of the
matrix memory, which holds eight base coefficients ``b0`` to ``b7`` and eight
slopes ``s0`` to ``s7``. The ninth homography coefficient is 1.

Interpolation. Each coefficient of H at the pixel's depth is::

    h_i = b_i + round(s_i * f, 5)                       (17-bit signed, same scaling as b_i)

Projection, in integers of the scalings given::

    xp = round(h0 * x + h1 * y + (h2 << 10), 6)         (F = 8, 24-bit signed)
    yp = round(h3 * x + h4 * y + (h5 << 10), 6)         (F = 8, 24-bit signed)
    wp = round(h6 * x + h7 * y + 2^24, 8)               (F = 16, 22-bit signed)

The pixel is off-line, and renders nothing, when ``wp < 2^14`` or
``wp >= 2^18`` (w' outside 0.25 to 4), or when it leaves its line by half a
line or more. The second test needs no division::

    d = (yp << 8) - y * wp                              (F = 16)
    off-line when 2 * |d| >= wp

Every off-line pixel sets the sticky flag ``status_off_line``.

Division. The reciprocal is exact, and the quotient is rounded once::

    r   = floor(2^34 / wp)                              (F = 18, at most 2^20)
    x2q = clamp(round(xp * r, 22), -2^15, 2^15 - 1)     (F = 4, in 1/16 source pixel)

``y2`` is only tested, never computed.

Splat
-----

The splat places four taps at ``floor(x2) - 1`` to ``floor(x2) + 2``::

    base  = x2q >>> 4
    phase = x2q & 15
    p_t   = base - 1 + t                                (t = 0 .. 3)
    w_t   = SPLAT_KERNEL[phase][t]

A tap carries its weight, the pixel's depth and three products
``color_c * w_t`` (14 bits each). A tap is not written when its position lies
outside 0 to ``W - 1``, or when its weight is zero. Neither case is counted
as a drop. A zero weight therefore never replaces an entry, so the edge of a
nearer object does not erase the background that it does not cover.

Accumulator register file
-------------------------

The register file has ``N = ACCUM_ENTRIES`` entries of 64 bits (12 to 24 are
legal; 12 were chosen at the first synthesis, see Budgets): three 16-bit color sums ``S_r``, ``S_g``, ``S_b``, an 8-bit weight
sum ``Ws`` and an 8-bit depth ``De``. Position ``p`` lives in entry
``p mod N``. An entry with ``Ws = 0`` is empty. The register file has four
read-modify-write ports, one for each tap, and one drain port.

Window
~~~~~~

The register file works in slots of one cycle. A slot may drain one position,
and may take the four taps of one pixel. ``D`` is the last position drained,
counting the slot's own drain. The window of a slot is ``D + 1`` to ``D + N``.

- A pass starts with ``D = L0 - 2``. If ``L0 >= 2``, the drain first emits
  positions 0 to ``min(L0 - 2, W - 1)`` before any tap arrives.
- A pixel's slot normally drains ``D + 1``. With a steady lead ``L``, pixel
  ``x`` then drains ``x + L - 1`` and its window is ``x + L`` to
  ``x + L + N - 1``.
- After the last pixel, the drain continues up to position ``W - 1``.

Drains of positions below 0 or above ``W - 1`` emit nothing. Every position
from 0 to ``W - 1`` is therefore drained exactly once per pass, in order, and
the register file is empty when the pass ends.

Lead steps
~~~~~~~~~~

The lead follows the disparity within a pass, so that the entry count bounds
the disparity step between neighbouring pixels rather than the disparity
range of a view. Before pixel ``x``'s slot let ``D0`` be the last drained
position, ``near = base - 1`` and ``far = base + 2``. Off-line pixels never
step.

- Up-step. Let ``e = min(far, W - 1) - (D0 + 1 + N)``. If ``e > 0``, ``e``
  extra slots without taps first drain ``D0 + 1`` to ``D0 + e``, and the
  pixel's slot then drains ``D0 + e + 1``, so that the far tap, or the last
  in-line tap, lands on the far end of the window. The extra slots hold the
  render pipeline ahead of the register file for ``e`` cycles.
- Down-step. Otherwise, if ``near <= D0 + 1``, the pixel's slot drains
  nothing and its window stays ``D0 + 1`` to ``D0 + N``. The drain port is idle
  in that cycle.

With a steady lead ``L`` the disparity ``floor(x2) - x`` lands whole from
``L + 1`` to ``L + N - 3``, and neither step fires inside that band, so such a
pass reads one pixel every cycle. A forward jump of the disparity, such as an
object edge or a line whose first pixels are far nearer than ``L0`` allows,
is followed at once at one cycle per position. A backward step is followed by
one position a pixel. It loses nothing while the new near tap lies after the
last drained position. That allows ``N - 3`` pixels from the top of the band
(as after an up-step), and one pixel once down-steps have brought the window's
start to the near tap. Since every extra slot drains a position of its own, a
pass has at most ``W + 127`` of them. A gentle slope that rises from 0 to 40
pixels across the line costs 40 cycles.

Tap rules
~~~~~~~~~

Each tap that is written (in line, non-zero weight) is judged against the
slot's window and its entry.

- A tap at ``p <= D`` is late, and a tap at ``p > D + N`` is beyond the
  window. Both are dropped and set ``status_tap_dropped``. A tap on the
  position drained in the same slot is late: the clear wins. The lead steps
  make the last two cases unreachable from pixel traffic: an up-step always
  brings the last in-line tap into the window, and a pixel whose near tap
  would meet the drain takes a down-step instead. Late taps therefore come
  only from backward steps of more than the window allows.
- The entry of ``D + N`` is the entry drained in the same slot. A tap there
  sees the entry as empty, and its write wins over the clear.
- Otherwise, with tap depth ``dt``, weight ``w`` and entry depth ``De``:

  =================================  ==============================================
  condition (exact sums, up to 510)  result
  =================================  ==============================================
  entry empty                        replace: sums = products, Ws = w, De = dt
  dt > De + T                        replace
  dt + T < De                        keep the entry (the tap is hidden)
  otherwise, Ws + w <= 64            accumulate: sums += products, Ws += w
  otherwise                          keep the entry (weight ceiling)
  =================================  ==============================================

The ceiling of 64 keeps every color sum at or below 64 x 1023 = 65,472, so no
sum can overflow 16 bits. The entry depth does not change on accumulation.

A drained entry is cleared to all zeros. Two taps of one pixel always lie in
four different entries, and the next slot reads what the last one wrote, so
back-to-back updates of one entry need no bypass.

Normalizer
----------

For each drained position from 0 to ``W - 1``, in order::

    R[w]    = floor((2^16 + floor(w / 2)) / w)          (w = 1 .. 64, 17 bits)
    color_c = min(1023, round(S_c * R[Ws], 16))

A position with ``Ws = 0`` is a hole. A hole at position 0 of a pass takes
the color in ``BORDER``. Every other hole takes the color emitted for the
position before it in the same pass, so a run of holes repeats the last filled
color, and a run that starts at position 0 repeats ``BORDER``. With
``BORDER`` at zero a hole at position 0 is black.

Horizontal filter
-----------------

View pixel ``j`` of a pass (``j = 0 .. W/3 - 1``) is sampled at source
position ``3 j + phi + hoff_c`` for channel ``c``, where ``phi`` is the view's
phase for this line. In 1/16 source pixel::

    q_c   = 48 j + ((phi + 2^11) >> 12) + hoff_c
    i_c   = q_c >>> 4
    ph_c  = q_c & 15
    acc   = sum over t = 0 .. 3 of HCOEF[ph_c][t] * n_c[clamp(i_c - 1 + t, 0, W - 1)]
    u_c   = clamp(round(acc, 6), 0, 1023)

``n_c[p]`` is channel ``c`` of normalized position ``p``. The phase is held
with 16 fraction bits, and is rounded to 1/16 pixel only here, so a slant with
no exact step in 1/16 pixel does not drift down the frame. The result is
clamped to 10 bits before it is stored, because a line-memory word holds eight
30-bit view pixels.

The phase of view ``v`` restarts at every frame and steps once a line::

    line 0:     phi = PHASE0_v,  wrap_0 = 0
    line n:     t = phi_(n-1) + SLANT_v
                if t >= 3 * 2^16:  phi_n = t - 3 * 2^16, wrap_n = 1
                else:              phi_n = t,             wrap_n = 0

Vertical filter
---------------

The vertical filter combines channel ``c`` of view pixel ``j`` on line ``n``
with the same channel of the view pixels along the slant on the three previous
lines of the same view. Because ``phi`` grows by ``SLANT`` a line, site ``j``
of line ``n`` meets the slant on line ``n - k`` at site ``j - o_k``, where
``o_k`` is 1 if ``phi`` wrapped on any of lines ``n - k + 1`` to ``n``, else 0.
With a slant below one pixel a line, and with ``PHASE0`` below 3 pixels,
``phi`` wraps at most once in three lines. A second wrap within three lines
still counts as one::

    o_1 = wrap_n
    o_2 = wrap_n | wrap_(n-1)
    o_3 = wrap_n | wrap_(n-1) | wrap_(n-2)

    tap_3 = u_c[n][j]
    tap_2 = u_c[n-1][max(j - o_1, 0)]
    tap_1 = u_c[n-2][max(j - o_2, 0)]
    tap_0 = u_c[n-3][max(j - o_3, 0)]
    acc   = sum over t of VCOEF[vphase_c][t] * tap_t
    y_c   = clamp(round(acc, 6), 0, 1023)

Lines before the first line of a frame are replicated from line 0: for
``n - k < 0`` the tap takes line 0 at site ``max(j - o_n, 0)`` (and on line 0
every tap is the current value). Here ``o_n`` is ``o_k`` for ``k = n``. The
filter is causal, so a view row is
complete when its own line has been rendered. There is no flush at the end of
a frame: the last line's passes emit the last rows, and the next frame starts
its history anew.

Interleaver
-----------

The interleaver emits subpixel ``3 j + c`` of the pass as one beat, in order
of ``j`` and then red, green, blue. Its panel column and row offset are::

    column = (3 * q_c + 20) >>> 3                       (6 subpixel columns per source pixel)
    row    = ROWSEL_v[c]                                (0 or 1, the panel row within the line's two)

A source pixel covers six subpixel columns, so its center lies 2.5 columns
into them, which the 20 (2.5 x 8) adds. A column outside 0 to ``6 W - 1`` is
clamped to that range and the beat is flagged off-panel, so the compositor
can drop it rather than overwrite the edge column.

The channel of a beat is the view pixel's channel, and the panel shows it at
the column given. On a panel whose subpixel color follows the column (an RGB
stripe) that holds only while ``SLANT`` is a multiple of half a pixel, since
the columns of a channel then move by whole RGB triplets from line to line.
For other slants the channel and the column color differ on some lines. Taking
the channel from the column would need all three channels at every stored
site, three times the line memory that the plan provides, so it is not done.

The line and view of a beat follow from the framing: passes come in view
order 0 to 5 for each line, and the frame starts at the beat flagged in
``m_axis_tuser[0]``.

Pipeline and sequencing
-----------------------

The render pipeline runs from the line-buffer read to the output skid buffer
and moves one pixel a cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - stream input
     - ``vse_stream_in``
     - skid buffer, packet decode, line writes, configuration writes
   * - configuration
     - ``vse_config``
     - registers, coefficient tables, matrix word assembly
   * - line buffer
     - ``vse_line_buffer``
     - ping-pong over two 2048x39 memories
   * - sequencer
     - ``vse_sequencer``
     - six passes a line, pixel and line counters, phases
   * - warp
     - ``vse_warp``
     - interpolation, projection, reciprocal, x2
   * - splat
     - ``vse_splat``
     - tap positions, weights, products, lead steps
   * - accumulator
     - ``vse_accum_rf``, ``vse_accum_lane`` x4
     - register file, four read-modify-write lanes, drain
   * - normalizer
     - ``vse_normalizer``
     - reciprocal of the weight sum, three products, hole rule
   * - horizontal filter
     - ``vse_hfilter``
     - 4-tap 16-phase filter onto the view's sites, one channel a cycle
   * - vertical filter
     - ``vse_vfilter``
     - six 256x256 line memories, 4-tap 16-phase filter, clamp
   * - interleaver
     - ``vse_interleave``
     - panel address, output skid buffer
   * - support
     - ``vse_status``, ``vse_reset_sync``, ``vse_clock_gate``, ``vse_sram_*``
     - status flags, reset synchroniser, clock gates, memory wrappers

A line is rendered once it has been received whole. The sequencer then runs
the six passes in view order. A pass reads pixel ``x`` of the line from the
line buffer in every cycle, from ``x = 0`` to ``W - 1``, and holds only for
output backpressure and for up-steps. Passes never overlap in the pipeline:
the next pass starts once the previous pass's last pixel has left the register
file and its last beat has reached the output skid buffer. Pass context (view,
line, phase and wrap history) is therefore held by the sequencer for the whole
pass. A pass with a lead of ``L0 >= 2`` starts its pre-drain first and reads
its first pixel when the pre-drain will end before that pixel reaches the
register file. The line buffer writes the next line into its other half
meanwhile.

The register-file loop is the critical path: entry flops, the ``N``:1 read
mux, depth compare, the three color adds and the weight add, the replace,
accumulate or keep select, and the entry's write mux, all in one cycle with no
timing exception. The entry select and the write enables come from tap and
drain positions that are registered at the start of the cycle, and the depth
decision only selects the data. The register file holds the tap-entry select in
two copies, one for the read multiplexers and one for the write enables, so
that both sit beside their loads. The products are formed in the cycle before.

``m_axis_tready`` is registered. The registered stall freezes the render
pipeline one cycle later through the stage clock gates and the register-file
write enables, and the output skid buffer holds the beats in flight. A macro
returns read data one cycle after the read, so every read is captured in the
cycle it returns, stalled or not.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - words in use
   * - fakeram7_64x256
     - 1
     - matrix word ``8 v + k``: coefficient ``i`` in bits ``16 i + 15 : 16 i``,
       ``b0..b7`` then ``s0..s7``
     - 48 of 64
   * - fakeram7_2048x39
     - 2
     - one line each: color in bits 29:0 (red low), depth in 37:30, bit 38 zero
     - ``W`` of 2048
   * - fakeram7_256x256
     - 6
     - one per view: three lines of ``W / 3`` view pixels, eight 30-bit view
       pixels a word. A line in slot ``s`` is in words ``80 s`` onwards. The
       slot is 0 on a frame's first line and steps by one, modulo 3, every
       line, also where the line index wraps from 2047 to 0.
     - 240 of 256

The matrix memory is written only while no pass runs. A line memory sees
three reads and one write in every 24 subpixels, so one port serves it. The
write of a word of line ``n`` replaces line ``n - 3`` only after that word has
been read for the last time. Memory contents survive a reset.

Reset and clock gating
----------------------

``rst_core_n`` is asynchronous and active low. It is sampled by a two-stage
synchroniser, whose output is the synchronous reset of every register that
needs one. All flops are plain scan flops. The synchronised reset is ORed into
every clock-gate enable and every register-file write enable, so gated
registers see it, and ``rst_core_n`` must stay low for at least three cycles.
No memory is written in a cycle in which the synchronised reset is high.
In test mode (``scan_mode`` high) the reset is held inactive. The port
behaviour around a reset is given in the interface description.

The clock gates are ``ICG`` cells behind ``vse_clock_gate``, with the test
enable on ``scan_en``. They gate the render pipeline when no pass runs or on a
stall, and the configuration registers, the matrix word assembly and the
line-memory staging.

Floorplan
---------

The outline is a 4:5 rectangle, taller than wide. At RTL freeze it is set
from 52% utilization of the synthesised netlist, macros included::

    core area = (macro area + cell area) / 0.52
    width     = sqrt(0.8 x core area),  height = 1.25 x width

The nine macros take 25,088 um2 (one 33.25 x 46.8, two 20.33 x 166.6, six
33.25 x 84.0). The frozen netlist has 65,111 cells of 8,822 um2, so the core
is 228.204 x 285.660 um, and with a margin of four rows (1.08 um) on every
side for the outer rails' vias the die is 230.364 x 287.820 um (66,303 um2).
The outline script computes it from these figures, and the floorplan check
holds the die to it. Before the freeze the flow used a 224 um wide outline.

The floorplan follows the data flow from west to east in three bands. The west
and east bands are measured from their own edges, and the middle band takes
what is left, so the channels keep their widths whatever the outline.

.. list-table::
   :header-rows: 1

   * - band
     - width
     - contents
   * - west
     - 20.33 + 17 + 20.33 = 57.7 um
     - line-buffer half 0 flush with the west edge, mirrored so its pins face
       east; a 17 um channel for the line-buffer control; half 1 with its pins
       facing west; input and configuration logic below them, at the
       ``s_axis_`` pins
   * - middle
     - the rest, about 64 um at the frozen outline
     - matrix memory near the top with its pins facing the warp; warp below
       it; splat and register file at mid-height, in a placement region kept
       at low density; normalizer and horizontal filter toward the east
   * - east
     - 33.25 + 30 + 33.25 = 96.5 um
     - line memories 0 to 2 in one column with pins facing east, a 30 um
       channel for the vertical filter and interleaver, line memories 3 to 5
       flush with the east edge with pins facing west; the ``m_axis_`` pins in
       a gap of that column

``clk_core`` and ``rst_core_n`` sit at the south-west corner, where the
processor's clock spine ends, and ``scan_`` and ``status_`` on the south edge.
Macros sit flush with the core edge where they meet it, since short rows
beside a macro get no taps, and block M1 to M4 only, so wires cross them on M5
to M7. The floorplan script places macros and pins by query from this table.

Clock
-----

``clk_core`` is the only clock. Its pin is far from the register file and the
line memories, so a buffered trunk on M6 and M7 with a non-default rule runs
from the pin to the tree root at the centre of the register mass, and the tree
is built from there. The macro clock pins hang on the register tree after it
is built. Targets: insertion delay at most 350 ps and skew at most 80 ps over
flops and macro clock pins together, and every register on a port path within
25 ps of the mean arrival.

The tree is built as follows.

- Three BUFx16f buffers make the trunk, about 128 um apart on the line from the
  pin to the root, with double spacing.
- Every clock gate is copied until no copy drives more than 32 flops or spans
  more than 40 um, and the copies drive their flops directly. The tree is
  built for the root net alone, with the gates and the ungated flops as sinks.
  The enable pins of a gate's copies get a buffer for each cluster of at most
  12 within 50 um, since one enable net across the warp arrived too late.
- Each macro clock pin gets its own buffer, fed from the net one level above
  the nearest ungated leaf buffer, so the macros are clocked about 20 ps ahead
  of the flops. Every fakeram input needs 50 ps of hold, and the read paths
  gain the same time.
- Leaf nets that arrive early get a delay buffer, up to the 90th percentile of
  the arrivals. A leaf net of port registers that arrives late has its driver
  moved up one level. The registers that launch into clock-gate enables (the
  output stall and the synchronised reset above all) get no delay buffer,
  because a gate checks its enable at its own clock pin, one gate delay ahead
  of its flops.
- The trunk, tree, gate copies and delay buffers are SLVT. With LVT clock cells
  the first tree on the frozen netlist had a mean insertion of 407 ps at SS,
  and SLVT brings it near 330 ps for about 1,700 cells.

Power
-----

Signals use M1 to M7 and power M8 and M9. The grid has the M1 and M2
follow-pin rails, a sparse M5 and M6 grid that ties the rails and the macros'
M4 pins, and the main mesh on M8 and M9, with the block's supply pins on M9.
Static IR drop is at most 3% per rail, judged with feed points on the M9
straps at a bump pitch, with 1.5, 2.5 and 3.5 mW for each matrix, line-buffer
and line memory. Since sign-off adds those figures to the power in the macros'
Liberty, the flow hands sign-off copies of the fakeram Liberty without their
power tables.

Budgets
-------

- Period 941 ps, setup uncertainty 28 ps and hold uncertainty 8 ps, 5% derate
  on cells and nets and 10% on the typical-only SRAM views, at SS 0.63 V
  100 C for setup and at SS and FF for hold.
- Port budgets count from the mean clock arrival: 423 ps on every ``s_axis_``
  port, 376 ps on every ``m_axis_`` port, 330 ps on ``status_``. Each port has
  its own register placed near its pin.
- SLVT at most 28% of cells. LVT gives the flops, and the clock cells are
  SLVT (see Clock).
- About 50,000 cells were estimated at 16 entries, and ``ACCUM_ENTRIES`` is
  set after the first synthesis to come nearest that figure. The first
  synthesis gave 67,146 cells at 16 entries and 65,208 at 12 (buffers and
  ties included), so the block has 12 entries. A steady lead then lands
  disparities from ``L + 1`` to ``L + 9`` whole, and a backward step of up to
  9 pixels from the top of that band loses nothing (see Lead steps).

Test
----

Every flop except the two of the reset synchroniser becomes a scan flop,
stitched into eight chains by location from ``scan_in[7:0]`` to
``scan_out[7:0]``. In ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In
``shift`` mode both are 1 and ``clk_core`` runs at 10 ns.

Throughput
----------

With the output always ready, a pass with no up-step holds
``status_pass_active`` high for exactly ``W`` consecutive cycles. The
sustained workload reports

- ``pixels_per_kcycle = floor(1000 * source pixels rendered / cycles with status_pass_active high)``, at least 1000;
- ``line_cycles``, the most cycles between the first output beats of view 0's
  passes of two successive lines, on full 1920-pixel lines at the largest
  leads (127 and -128), at most 16,396.

The workload's splat kernel has no zero weight in any phase, so all four taps
of every pixel whose taps fall inside ``0`` to ``W - 1`` are written in the
same cycle. Taps outside the line are never written (see the splat above), so
a pixel that the largest leads push past a line end writes fewer than four.
The own workload check counts both kinds of cycle by cause and the cycles that
write an entry written in the cycle before. A pass takes ``W`` cycles of reads,
plus the pre-drain that the pipeline ahead of the register file cannot hide,
plus one cycle for each extra up-step slot, plus the tail drain, plus the
latency from the register file to the output skid buffer; the measured figures
are in the run records.
