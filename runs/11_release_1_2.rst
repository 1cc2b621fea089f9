Release 1.2: border colour as an ECO on release 1.1
===================================================

Release 1.2 adds the ``BORDER`` register (address 0x05) and gives a hole at
position 0 of a pass that colour instead of black. The change was made as a
functional ECO on the final database of release 1.1: the frozen RTL, bench,
model, cases and flow scripts stay as they are, the change lives in ``eco/``
as patches and scripts, and ``signoff/vse_eco.toml`` signs it off with the
specification's limits and a ``[frozen]`` table. This record covers the
function and its tests, how the ECO is inserted, placed, stitched and
routed, the trials that shaped it, and the release runs.

The change and its tests
------------------------

``eco/rtl.patch`` adds the 30 flops ``cfg_border`` in ``u_config`` behind
their own clock gate ``u_border_gate`` (enabled by a write to 0x05 or the
bank reset, like ``u_tolerance_gate``), wires them to ``u_normalizer``, and
puts them in place of the constant of the position-0 hole branch.
``eco/model.patch`` gives the model the register and the rule and adds two
cases; ``eco/tb.patch`` lets one bench run play several case folders in
turn, so that the bench keeps its twelve runs: ``reset`` is followed by
``border_reset`` and ``edges`` by ``border``.

- ``border``: holes at position 0 in all six views with runs of up to eight
  holes, ``BORDER`` rewritten between lines and between frames, a frame
  with ``BORDER`` set and holes only inside the line, and writes to the
  addresses next to 0x05.
- ``border_reset``: a reset while lines are sent and rendered, a frame after
  it with ``BORDER`` black again, and a second reset with ``BORDER`` as the
  first configuration beat after it.
- The generator regenerates each new case with a fault built into the model
  (``BORDER`` forced to zero, rewrites ignored, kept over a reset, the first
  write after a reset lost, each bit stuck, the decode also matching
  neighbouring addresses, the write enable stuck) and requires a difference.

Every release 1.1 case comes out of the patched model with the same stimulus,
and with the same expected output except ``random``, whose stream writes junk
to 0x05 twice (release 1.1 ignores it, release 1.2 takes it as ``BORDER``):
133 of its 1,422 output beats differ, so ``make eco-cases-check`` compares
only its stimulus. The patched bench fails on release 1.1's RTL in the
``border``, ``border_reset`` and ``random`` cases and passes on the patched
RTL.

How the ECO is made
-------------------

``make signoff-eco`` runs these steps on release 1.1's final database:

1. ``eco-synth``: the patched RTL with release 1.1's synthesis settings; its
   netlist is the ECO's ``files.synth``.
2. ``eco-insert`` (``eco/insert.tcl``): the filler cells come out, decap
   stays. The gate (``ICGx5_ASAP7_75t_SL``, the flow's gate cell) takes its
   clock from the leaf net of ``u_tolerance_gate`` and its scan enable from
   that gate's, and the 30 flops (``SDFHx1_ASAP7_75t_L`` like the other bank
   flops, named as synthesis names them) each load their bus bit from the
   nearest net of that bit's buffer tree. The 0x05 decode (four cells) reads
   the write registers' QN outputs, and the position-0 select (four cells)
   the ``partial_pos`` and ``partial_hole`` registers'. Where the select is
   high the start logic already gives zero, so the multiplexer in front of
   each ``norm_color`` D pin is one AO21 (D = start | select & BORDER), fed
   by an inverter beside each new flop. The legaliser places only the new
   cells, with every start cell locked; the gate then goes to the centre of
   its flops.
3. Scan: each chain takes its share of the 30 flops so that all end at
   1,212 flops except one at 1,213 (9,697 scan flops), inserted where the
   chain passes nearest to them, with a buffer at the start of each detour.
4. Repair on the changed nets only, every other net held by ``dont_touch``:
   ``repair_design`` (slew, capacitance, the long detours) and hold repair on
   the new nets. The script fails if the repair sizes a start cell.
5. The clock report, strict, on the placed ECO before routing.
6. ``eco-route`` (``eco/route.tcl``): the changed nets and every net of a
   cell within 1 um of a new cell or with routing within 1 um of one lose
   their wires (3,853 nets), a global route gives them guides, and the
   detailed router routes them around the kept wiring. Fill goes back in.
7. ``eco-final``: the flow's final stage (SPEF, GDS) in a work folder of its
   own, and the clock report on the final database with its SPEF.

Trials that shaped the scripts
------------------------------

The insertion was tried on a copy of release 1.1's final database in the
working build before it ran in the release checkout.

- A repair with every start cell under ``dont_touch`` stopped with RSZ-3006
  (no buffer can go in front of a locked cell's pin). Without that, the
  repair sized five start cells (two bus-tree buffers, the flop
  ``u_vfilter/view_select[3]`` that now drove a 227 um detour, and two
  more). The detours therefore start at a new buffer beside the chain's
  flop, each new flop loads the bus net whose pins lie nearest, and the
  script fails if a start cell is sized; the runs since sized none.
- Read with release 1.1's SPEF, the new nets lost their estimated
  parasitics (OpenSTA drops them when a SPEF is read), so the insertion
  times every net with placement parasitics and judges only the paths
  through the new flops. Setup repair at the flow's 10 ps margin went after
  start paths that sign-off passes at +5.3 ps, so only hold is repaired, on
  the new nets: without it the flops after the scan detours missed hold by
  up to 16 ps at FF, since the new gate clocks 30 to 50 ps before the gated
  bank flops where the chains go on.
- The first netlist written from the inserted database did not read: some
  new nets had their cell's name (the same fault that release 1.1's final
  stage mends for the tree's nets). New nets now have names of their own,
  and the script refuses a net with an instance's name.
- Routing: release 1.1's final database keeps no guides for most nets, and
  the global router has no state to route incrementally from in a session
  of its own (after ``-end_incremental`` every net to route was still
  without guides). The nets to route lose their wires and the global router
  routes exactly those. With 12 threads the router ran the machine out of
  memory beside a sign-off run (about 31 GB, with 6 threads too); nothing
  large runs beside it now.
- The route stopped in its third iteration on a pin without an access point
  (DRT-1231, ``u_config/g_phase[12].vcoef[19]/SI``, far from the new cells,
  after 5,565 and 193 violations), again on a second pin after the nets
  around the first were freed, and then ended at 411 violations that the
  router left unchanged for sixteen iterations: markers between the new
  wires and kept wires, which it does not move. The route now frees the
  nets around a pin without an access point and restarts, and after a
  route with violations frees the nets of each marker and around it and
  routes them again, twice at most.

Results
-------

Release 1.1 from a clean checkout. ``make signoff`` in a clean checkout of
commit ``73fef23`` with an empty build folder (every flow stage with 12
threads, sign-off command 1.6d with ``-j 8``) gave::

    SIGNOFF PASS vse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the lock check applied (3 of 3), the record check 17 of 17, and every
own check passed (scan 8 chains of 1,208 and 1,209 flops, SLVT 27.11%,
clock at every corner, register-file loop +5.3 ps), in 7,995 s. The ECO's
commits change no input of these stages, so the ECO starts from this
database.

The ECO's front end, ``make eco-front-end`` in the working checkout at ``6ee007d``, and in CI::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed      (lines 99.4%, branches 98.4%)
    PASS  mutants      2 of 2 items passed      (29 of 30, 20 of 20)

The one survivor is release 1.1's (the splat's drain-select reset). Six
further draws (seeds 1 to 6, about 350 mutants) put no mutant in the new
logic; seed 4 caught 24 of 30 against the bar of 26, every survivor in
release 1.1's logic. The new logic's tests rest on the generator's fault
checks and on the bench failing on release 1.1's RTL.

The insertion, identical in the working build and the release checkout
(same chains, same changed nets; 395 s with the ECO's synthesis)::

    ECO: 539893 filler cells removed
    ECO: gate at 63.072 167.535, centre of its flops at 63.491 169.362
    ECO: chain 7 takes 3 flops after u_vfilter/view_select\[3\]$_DFF_P_, 227.3 um more wire, 1212 flops
    ECO: 178 cells added
    ECO: 281 nets changed

.. list-table::
   :header-rows: 1

   * - cells added
     - count
   * - flops ``cfg_border`` and their gate
     - 31
   * - 0x05 decode and position-0 select
     - 8
   * - inverters and AO21 in front of ``norm_color``
     - 60
   * - scan detour buffers
     - 8
   * - repair buffers (slew and capacitance)
     - 69
   * - hold buffers
     - 2

Checks on the placed ECO (``5_eco_placed.odb``), each run on its own:

- sign-off ``equiv`` against the patched RTL's netlist: 6 of 6 passed,
  compared with ``scan_en`` and ``scan_mode`` at 0;
- sign-off ``frozen``: 7 of 7 passed (ports, pins, pin order, outline,
  placement with no start cell moved or removed, clock tree with the 31
  changes allowed by ``except``); figures cells added 178, moved 0, removed
  0, resized 0;
- scan shift: ``SCAN PASS: 8 chains of 1212 1212 1213 1212 1212 1212 1212
  1212 flops, 9697 of 9699 flops on chains``;
- own clock report, strict, placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (mean)
     - skew
     - worst clock slew
     - port registers from the mean
   * - SS
     - 337.6 ps
     - 71.0 ps
     - 63.7 ps (limit at TT only)
     - 12.3 ps
   * - TT
     - 265.4 ps
     - 58.1 ps
     - 47.0 ps
     - 10.8 ps
   * - FF
     - 226.2 ps
     - 51.6 ps
     - 40.9 ps
     - 10.0 ps

Release 1.1's routed figures were 304.6 ps of insertion and 66.5 ps of skew
at SS with extracted parasitics; these are placement estimates and not
comparable one to one.

Routing did not finish: three attempts, each in its own run record ("ECO
route, first attempt", "second attempt", "third attempt"), ended without a
clean route. Each route attempt took about 15 minutes a start with 12
threads and held about 31 GB (peak 34.9 GB), against 1,713 s and 33.2 GB for
the detailed route of the whole block in release 1.1's flow.

Not run, because there is no routed ECO database: the ECO's final stage,
its whole sign-off run, ``signoff run signoff/vse_eco.toml --release``, the
own checks on the ECO database, the clock report on the final ECO, the hand-
off views of release 1.2 and the drc draws on its GDS. Release 1.2 is not
signed off, and ``signoff/pending`` lists it.
