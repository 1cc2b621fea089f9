View-synthesis engine interface
===============================

This is what is seen at the ports and registers of ``vse``. The arithmetic
behind the output values is in the specification. Every port is synchronous
to the rising edge of ``clk_core`` except ``rst_core_n``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - south-west corner
     - 941 ps in functional mode, 10 ns in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - south-west corner
     - asynchronous, active low, at least three cycles long
   * - ``s_axis_tdata``
     - in
     - 40
     - west
     - pixel or configuration beat
   * - ``s_axis_tuser``
     - in
     - 2
     - west
     - bit 0 configuration packet, bit 1 start of frame, on a line's first
       beat; bit 1 is ignored on a configuration packet
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a line or of a configuration packet
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - west
     - handshake
   * - ``m_axis_tdata``
     - out
     - 32
     - east
     - one subpixel with its panel column and row offset
   * - ``m_axis_tuser``
     - out
     - 2
     - east
     - bit 0 start of frame, bit 1 start of pass
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of a pass
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - east
     - handshake
   * - ``status_pass_active``
     - out
     - 1
     - south
     - high from the first to the last source read of each pass
   * - ``status_view``
     - out
     - 3
     - south
     - view of the pass in progress, or of the last pass
   * - ``status_idle``
     - out
     - 1
     - south
     - no complete line waiting, no pass running, no beat held at the
       output; a line or configuration packet still arriving does not count
   * - ``status_tap_dropped``
     - out
     - 1
     - south
     - sticky: a tap was late or beyond the window
   * - ``status_off_line``
     - out
     - 1
     - south
     - sticky: a pixel was off-line
   * - ``status_bad_line``
     - out
     - 1
     - south
     - sticky: a line packet had the wrong length
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - south
     - shift enable, test mode; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - south
     - eight scan chains

Both streams follow AXI4-Stream: a beat moves at a rising edge where
``tvalid`` and ``tready`` are both high. Except at a reset, ``m_axis_tvalid`` never
falls and ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` never change
while a beat waits for ``m_axis_tready``.

Source stream
-------------

A packet is a sequence of beats ended by ``tlast``. Its kind is taken from
``s_axis_tuser[0]`` of its first beat.

Pixel beats (``s_axis_tuser[0] = 0``):

============  ========================
bits          field
============  ========================
9:0           red
19:10         green
29:20         blue
37:30         depth (larger is nearer)
39:38         ignored
============  ========================

A line is one packet of ``W`` beats, pixel 0 first. ``s_axis_tuser[1]`` on
its first beat makes it line 0 of a new frame. Other lines count up from the
frame's first line. After a reset the next line is line 0 of a new frame,
flagged or not.

- A line whose ``tlast`` comes before beat ``W - 1`` is short. It is
  discarded, is not counted as a line, and sets ``status_bad_line``. Its
  start-of-frame flag is discarded with it.
- A line with no ``tlast`` on beat ``W - 1`` is long. It is complete, and
  renders, at beat ``W - 1``, with its first ``W`` pixels. The beats after them
  up to and including ``tlast`` are discarded, and ``status_bad_line`` is set.

Configuration beats (``s_axis_tuser[0] = 1``) each write one register:
``s_axis_tdata[39:32]`` is the address and ``s_axis_tdata[31:0]`` the data.
A configuration packet waits at the input until every line received before it
has been rendered and the render pipeline and the output skid buffer are
empty, and is then written one beat a cycle. The first beat that waited acts
as a beat accepted at the edge two cycles before the one at which
``status_idle`` rises, and each further beat one edge later. Meanwhile up to
three beats of the packet, or of the packets behind it, enter the input
buffer, and ``s_axis_tready`` then stays low until it rises together with
``status_idle``. None of these beats acts early.
Configuration is therefore applied in stream order, and no pass ever sees a
register or matrix change.

Registers
---------

Unlisted addresses are ignored. Fields are right-aligned in the data and other
bits are ignored. Every register resets to zero, except ``WIDTH``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - meaning
   * - 0x00
     - ``WIDTH``
     - 10:0
     - line width ``W``, a multiple of 3 from 24 to 1920; resets to 1920;
       other values give undefined output
   * - 0x01
     - ``TOLERANCE``
     - 7:0
     - depth tolerance ``T``
   * - 0x02
     - ``MATRIX_ADDR``
     - 5:0
     - matrix word address; restarts the word assembly
   * - 0x03
     - ``MATRIX_DATA``
     - 31:0
     - two coefficients, the lower one in 15:0 (see below)
   * - 0x04
     - ``STATUS_CLEAR``
     - none
     - clears the three sticky flags
   * - 0x05
     - ``BORDER``
     - 29:0
     - color of a hole at position 0 of a pass, red in 9:0, green in 19:10
       and blue in 29:20 as in a pixel beat
   * - 0x10 + p
     - ``SPLAT_KERNEL[p]``
     - 15:0
     - weight of tap ``t`` in bits ``4 t + 3 : 4 t``, phase ``p`` = 0 to 15
   * - 0x20 + p
     - ``HCOEF[p]``
     - 31:0
     - signed coefficient of tap ``t`` in bits ``8 t + 7 : 8 t``
   * - 0x30 + p
     - ``VCOEF[p]``
     - 31:0
     - as ``HCOEF``; tap 0 is the oldest line, tap 3 the current one
   * - 0x40 + 8 v
     - ``LEAD[v]``
     - 7:0
     - signed lead ``L0`` of view ``v`` = 0 to 5
   * - 0x41 + 8 v
     - ``PHASE0[v]``
     - 17:0
     - phase of the frame's first line, F = 16
   * - 0x42 + 8 v
     - ``SLANT[v]``
     - 15:0
     - phase step per line, F = 16
   * - 0x43 + 8 v
     - ``HOFFSET[v]``
     - 22:0
     - channel ``c`` offset in bits ``8 c + 6 : 8 c``, signed, 1/16 pixel
   * - 0x44 + 8 v
     - ``VPHASE[v]``
     - 11:0
     - channel ``c`` vertical phase in bits ``4 c + 3 : 4 c``
   * - 0x45 + 8 v
     - ``ROWSEL[v]``
     - 2:0
     - channel ``c`` panel row offset in bit ``c``

Matrix words are assembled from eight ``MATRIX_DATA`` writes. Write ``m``
(0 to 7) after a ``MATRIX_ADDR`` write carries coefficients ``2 m`` and
``2 m + 1``. The eighth write stores the word at ``MATRIX_ADDR``, after which
the address counts up by one (63 wraps to 0) and the next eight writes fill
the next word. ``PHASE0`` is used as written, including values of 3 pixels or
more. A change of ``WIDTH``, ``SLANT``, ``PHASE0`` or ``HOFFSET`` between the
lines of a frame leaves the vertical history of that frame undefined. The line
index wraps from 2047 to 0 without restarting the history, the phase or the
frame marker.
The matrix memory is not reset, so a view rendered before its words are
written gives undefined values.

``BORDER`` is written by a configuration beat like every other register, so
it applies to every pass of the lines received after its packet and to none
before.

Subpixel stream
---------------

Each pass emits ``W`` beats, subpixel ``3 j + c`` of the view row in order.

============  ===================================================
bits          field
============  ===================================================
9:0           subpixel value
23:10         panel subpixel column, 0 to ``6 W - 1``
24            panel row offset within the line's two rows
25            off-panel: the column was clamped
31:26         zero
============  ===================================================

``m_axis_tuser[1]`` marks the first beat of every pass and ``m_axis_tlast``
its last. ``m_axis_tuser[0]`` marks the first beat of view 0's pass of line 0
of a frame. Passes come in view order 0 to 5 for each line.

Status
------

The sticky flags are set by the events of the specification and are cleared
by a reset or a write to ``STATUS_CLEAR``. A clear acts at the stage where the
input raises its line events, so clears and flag events act in stream order. A
bad line right behind the clear in the stream keeps ``status_bad_line`` set,
and a bad line before it is cleared. A flag set and cleared in the same cycle
is set. ``status_view`` is 0 after a reset and takes a pass's view when the
pass starts.

Every status output comes from its own register. The lags below count rising
edges from the edge at which the beat moves, or the other output changes, to
the edge at which the output changes. A source beat that waited in the input
buffer counts from the edge given in Source stream.

.. list-table::
   :header-rows: 1

   * - output
     - change
     - lag
   * - ``status_idle``
     - falls
     - 4 cycles after the last beat of a line is accepted (beat ``W - 1`` of
       a long line)
   * - ``status_idle``
     - rises
     - 4 cycles after the last output beat is accepted, or 26 cycles after
       ``status_pass_active`` falls, whichever is later. The second is the
       later one where a pass reads past its last beat. Where a pass reads
       past its last beat, each cycle in which the full output buffer stalls
       the pipeline after ``status_pass_active`` falls delays the rise by one
       more cycle, at most one for each cycle of ``m_axis_tready`` low from 3
       cycles before ``status_pass_active`` falls.
   * - ``status_bad_line``
     - rises
     - 3 cycles after the beat that ends a bad line is accepted (``tlast`` of
       a short line, beat ``W - 1`` of a long line)
   * - sticky flags
     - fall
     - 3 cycles after a ``STATUS_CLEAR`` beat is accepted

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a tap on the position that the same slot drains
     - the tap is late: the drained value is emitted without it, the entry is
       cleared, and ``status_tap_dropped`` is set
   * - a tap on ``D + N``, whose entry the same slot drains
     - the drain emits the old position unchanged, and the entry then holds
       the tap alone as its new position
   * - taps of successive pixels on one entry
     - each slot sees every earlier slot's writes; no stall and no loss
   * - two taps of one pixel
     - always on four different entries
   * - an up-step
     - one drain without taps; the pass is one cycle longer
   * - a down-step
     - no drain in the pixel's slot; the output order is unchanged
   * - a configuration packet against a pass
     - the packet waits until every earlier line is rendered; a pass never
       sees a change
   * - a new line while both line-buffer halves hold lines
     - up to three beats of the line enter the input buffer, and
       ``s_axis_tready`` then stays low until a half is free. A half is free
       in the cycle after its line's sixth pass has read its last pixel.
   * - line-memory read and write of one view
     - the vertical taps always see the three previous lines; the write of
       line ``n`` never overtakes a read of line ``n - 3``
   * - ``m_axis_tready`` low
     - the pipeline stops; no beat is lost, reordered or repeated

Reset
-----

The edges below are rising edges of ``clk_core``. ``E0`` is the first edge at
which ``rst_core_n`` is low, and ``R0`` the first at which it is high again.

- ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the synchronised reset
  after their port registers, so both are low in the cycles after ``E1``, and
  no beat moves on either stream at ``E2`` or later while the reset lasts.
- A reset discards every source beat not yet written at ``E1``: the lines not
  yet rendered, the beats that wait at the input (a configuration packet
  waiting behind lines among them), and configuration beats accepted at
  ``E0 - 3`` or later (a beat that waited counts from the edge given in
  Source stream), so a matrix word that such a beat completes keeps its
  old value. Output beats may still move at ``E0`` and ``E1``. They belong to
  the interrupted pass, which is never completed.
- The reset acts at ``E2``. Every register, gated or not, takes its reset
  value; the memories keep their contents, and none is written while the
  synchronised reset is high. ``rst_core_n`` must stay low for at least three
  cycles. Since the pin is asynchronous, ``E0`` is the first edge at which the
  synchroniser samples it low.
- From ``E2`` on, ``status_idle`` is high, the other status outputs are low
  and ``status_view`` is 0.
- ``s_axis_tready`` rises at ``R2``, so a beat offered from then on is
  accepted at ``R3``. ``m_axis_tvalid`` stays low until a new line has been
  rendered.
- Configuration returns to its reset values, so a configuration packet must
  follow the reset before pixels. ``BORDER`` is zero again, and a hole at
  position 0 is black until a packet writes it. A configuration beat accepted
  at ``R3`` is written like any other, so a ``BORDER`` write in the first
  packet after the reset applies to the first line rendered.
