B0 timing ECO
=============

B0 is a timing ECO on the routed A0 database of every level. After A0 was
frozen, the product's reliability review raised the hold uncertainty and
tightened the slew limit of data nets. B0 repairs the A0 layout for the new
limits and leaves the rest of it as it is. The A0 RTL, scripts and databases
are not touched, so ``make`` still builds A0.

.. list-table:: Limits
   :header-rows: 1

   * - limit
     - A0
     - B0
   * - hold uncertainty at SS and FF
     - 5 ps
     - 10 ps
   * - setup uncertainty
     - 28 ps
     - 28 ps
   * - slew on data nets
     - 100 ps
     - 80 ps
   * - slew on clock nets
     - 60 ps
     - 60 ps

The ECO must keep these:

- the clock tree, macros, pins, outlines and routing layers of A0, and the
  wires of every clock net
- at most 3% of each level's cells added, resized or moved
- setup at SS, and hold buffers under 10% of the cell area
- a netlist equivalent to the frozen RTL

Constraints
-----------

The B0 SDC of each level and mode (eco/sdc/LEVEL.MODE.sdc) sources the A0
SDC of that mode and then eco/sdc/b0.sdc, which sets the hold uncertainty of
every clock to 10 ps and the design's maximum transition to 80 ps. The
clock-path limit of 60 ps stays from A0. The repair reads the 80 ps from the
SDC's variable ``data_slew_limit``.

Note that OpenSTA holds some pins of clock nets to the design's limit rather
than the clock-path limit: the clock port's net into the root buffers and the
outputs of the buffers at the SRAM clock pins. On ``tex_slice`` these ten
pins read 84 to 95 ps at SS in A0, under its 100 ps limit. B0 keeps the clock
tree, so they stay over 80 ps.

Stage
-----

The stage reads the level's signed-off database, ``6_final.odb``, with its
extracted parasitics, ``6_final.spef``. We take the final database rather
than the one before fill because sign-off judged it, and because the final
stage renamed some nets, so only this database matches the SPEF. The fill is
removed at the start of the repair and placed again at the end.

Each level's B0 files are under ``build/b0/LEVEL``, with the file names of
the A0 flow:

.. list-table::
   :header-rows: 1

   * - step
     - script
     - writes
   * - repair
     - eco/b0.tcl
     - ``6_b0_repair.odb``, ``b0_changed_nets.txt``
   * - route, in rounds
     - eco/route_changed.py
     - ``6_b0_route.odb``, ``b0_routed_nets_ROUND.txt``
   * - extraction and touch
     - flow/pnr/touch_extract.tcl, eco/b0_touch.tcl
     - ``6_b0_touch.odb``, ``reports/6_b0_touch_changes.txt``
   * - fill and outputs
     - flow/pnr/final.tcl
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``
   * - extraction and report
     - flow/pnr/report_stage.tcl
     - ``6_final.spef``, ``reports/6_final.txt``
   * - GDS
     - KLayout, as in A0
     - ``6_final.gds``
   * - views (partitions)
     - flow/pnr/abstract.tcl
     - ``LEVEL.lef``, ``LEVEL.ss.lib``, ``LEVEL.tt.lib``, ``LEVEL.ff.lib``
   * - cell count
     - eco/count_changes.py
     - ``reports/b0_changes.txt``

The repair session works as follows:

- The fill goes first. Removed after the parasitics are read, it stops the
  repair with EST-0104.
- Every net keeps its A0 extraction for both corners until the repair
  changes it, and is then estimated from its pins.
- Clock nets are marked do-not-touch. Their driving cells stay free, because
  a clock gate that may not be touched stops the buffering of its enable net
  (RSZ-3006).
- A request input drives one large buffer that A0 placed at the port. Where
  that net is over the port target (5% under the limit), the buffer takes
  the largest smaller size of its flavour that brings its input and output
  under it. ``repair_design`` would otherwise put a buffer in front of it,
  which cost those inputs up to 35 ps of setup on ``tex_slice``. Port nets
  under the port target are marked do-not-touch for the repair, whose own
  target is lower. The sizing leaves the parasitics in a state that stops
  the repair (EST-0104), so they are read again afterwards.
- ``global_route -start_incremental`` is started before the first change.
- ``repair_design`` works 10% under the slew limit. ``repair_timing
  -setup`` then aims 10 ps over the setup check without removing any
  buffer, since slew buffers can land on a path that A0 left with little
  slack, and ``repair_timing -hold`` aims 4 ps over the hold check, with the
  kit's HB cells allowed and no setup given away.
- A resized A0 cell keeps its origin. Where it then overlaps a neighbour, a
  blockage or the end of its row, it takes its A0 size back and is marked
  do-not-touch, and ``repair_design`` runs again and buffers its net
  instead. Left at the larger size, the legalizer would move it, which
  breaks the A0 placement.
- The new cells and nets take the prefix ``b0_``. Hold buffers are the
  exception, because they keep the name ``holdN`` that the repair gives them,
  which is the name by which flow/signoff/hold_buffers.py counts them.
- Every A0 cell, resized or not, is locked while ``detailed_placement``
  legalizes the new cells.
- A new cell that lies under a clock net's wire on M1 or M2 moves to the
  nearest free place clear of such wires, by up to 40 sites in its own row or
  in the two rows on either side. Left there, its pin access point can fall
  under the clock wire, which the router may not move. Three hold buffers on
  ``tex_slice`` kept a short on M2 through four route rounds when only their
  own rows were searched.
- ``global_route -end_incremental`` gives new guides to the nets whose pins
  changed and keeps every other net's A0 guides.
- A net is changed if it is new, if any of its pins was added, removed,
  resized or moved, or if it has lost its wire. Its wire is destroyed. Note
  that resizing a cell destroys the wires of its nets in this OpenROAD
  build, so a cell that took its A0 size back leaves nets with their A0 pins
  and no wire (25 nets of eight cells on ``tex_slice``). A changed clock net
  stops the stage.
- ``pin_access`` saves the access points for the route session.

The top's B0 stage reads the partitions' B0 views and merges their B0 GDS.

Touch on the routed database
----------------------------

The repair estimates its new nets from their pins. On the twelfth A0 of
``tex_slice`` a setup repair to +2.5 ps read -2.6 ps once routed, and a hold
repair to -0.8 ps read -2.3 ps at sign-off. The request input that missed
hold had 23.4 ps of setup slack, so the miss was not a conflict between the
two checks. The touch step therefore extracts the routed B0 database in a
session of its own, as the A0 touch stage does, and then changes only
threshold flavours, which keep the footprint, the pins and every wire:

- A cell on a path that misses setup by the touch margin (3 ps) takes the
  next faster flavour, one cell at a time from the endpoint back. The change
  stays only if the endpoint gains, the paths through the cell keep the hold
  margin and no pin goes over the slew limit.
- A cell on a path that misses hold by the touch margin (4 ps) takes slower
  flavours, from the endpoint back, while the paths through it keep the
  setup margin and no pin goes over the slew limit. No hold buffer is added,
  since it would need space and wires.
- Registers and every cell with a pin on a clock net keep their masters,
  because the tree is frozen.

Routing only the changed nets
-----------------------------

In this OpenROAD build, ``detailed_route`` has no mode that keeps the wires
of some nets and routes the others. We tried its behaviour on a routed copy
of ORFS's small gcd example on ASAP7.

- Every regular net that has guides is routed from scratch, over its own
  wires. With no change made, all 431 routed nets of gcd came out with new
  wires.
- A net whose guides are cleared but whose wires are kept is not left alone
  either. Violations grew around such nets, and the route did not settle.
- A special net's regular wire is destroyed by the router, and with the
  router's own pin access the special nets' pins stop it (DRT-0300, or a
  crash in ``updateDbAccessPoints``).

The route session therefore turns every kept net into a special net for
the duration of the route. Its wire is detached from the net and its guides
are put aside. Those of its shapes (segments, vias and the patches that the
path shapes leave out) that lie within 1.5 um of a guide of a net to route
are copied as obstructions, which the router avoids. The router then sees
only the nets to route as regular nets, and routes them from their guides
with the saved access points (``-no_pin_access``). Afterwards the copies are
destroyed, each wire is attached to its net again and the guides are
restored. The session stops if a kept wire differs from before the route or
a routed net is left without a wire. On gcd, 145 of 432 nets routed this way
among the other 287 ended with no violation, and no kept wire changed.

The router's memory follows the number of boxes copied, and obstructions
cost it about twice as much as the same shapes copied as special wires. A
round with more than 450,000 boxes to copy therefore copies the shapes as
special wires. The guides of a thousand changed nets reach most of
``tex_slice``, so its first round copied 837,328 shapes and took 13.4 GB as
special wires. The router does not hold its wires to the corner spacing of
special wires, and there it left a via over a kept wire without a marker.
It holds most corner gaps to obstructions, though not all (six gaps on M3
in one round of the third trial).

Each round checks every routed wire against the copied shapes near it, for
overlaps and for diagonal gaps of at most the layer's corner spacing in the
technology LEF, in x and in y, and adds what it finds to the round's report.
Sign-off flagged a gap of 18 by 20 nm on M3, whose corner spacing is 20 nm,
so the gap is not taken as a diagonal distance. A diagonal gap counts only
between corners that are convex in the merged shapes of both nets. Taken
box by box, a via's enclosure inside a wire of the same net looks like a
corner, and such corners made up four fifths of the markers of a round with
special wires. The router names an obstruction in its report
but not the obstruction's net, so the kept nets within 0.1 um of such a
marker are added to the report by name.

After each round, eco/route_check.tcl runs the router's own check
(``drt::check_drc``, which sign-off runs too) on the written database, in
the 20 um squares that the round's routed nets touch, one square at a time.
With every net regular again, it holds corner spacing and end-of-line rules
between routed and kept wires as sign-off does. A marker that names a net
routed in any round joins the round's report. Markers between kept nets
only are left out, because the check reports end-of-line and spacing
markers between A0 wires there (388 over the whole of ``tex_slice``) that
A0's sign-off did not. The lists of routed nets and the router's report both
escape the brackets in net names, so names are compared without the
backslashes. Before that was done, a marker between a kept net and a routed
net with brackets in its name counted as one between kept nets. That is how
an M3 corner gap between a clock leaf net and a new route of a clock-gate
enable in bank 2 reached sign-off on the twelfth A0: run again on that
routed database with the first round's squares, the check reports it now
and did not before. Checked in strips across the die, the session took
16.6 GB, and under 4 GB a square at a time.

A routed shape more than 1 um from every guide may pass kept shapes that
were not copied. Such a net is checked against the whole of every kept wire
near it, for minimum spacing too. Note that the router leaves the guides'
layers freely. A first version copied only the layers next to each guide's
layer, and the router then left shorts on M2 and M4 to M6 against shapes
it had not seen.

The route runs in rounds, each in a fresh session. The first round routes
the changed nets. Every regular net that has no wire at the start of a
round is routed in it too, since the router would route it anyway, unseen
by the checks. A marker that the router cannot clear often lies against
a kept wire, which it may not move, so each later round takes every net
named in the last round's violations, kept or changed, off its wire and
routes it again from its guides. Clock nets are never routed again, and a
marker against a clock wire sends only the other net to the next round.
A cut spacing of a net against itself came back unchanged from round to
round on ``tex_slice``: two V5 cuts 32 nm apart where a slew buffer's net
changes between two M6 tracks. Its M6 guide lies on an M6 supply strap, so
the router squeezed the wire between the strap, a clock wire and a kept
net. Routing the kept nets within 0.5 um of the marker again did not move
the cuts. After such a marker, the net's guides on the metal above the cut
move two layers down, to the metal of the same direction (M6 to M4), and
the net is routed again from them. On ``tex_slice`` that cleared it, and
the M3 corner gap that the new route made with a kept net went in the next
round.
Rounds stop when one leaves no violation, after eight at most
(``B0_ROUTE_ROUNDS``). Each round ends after the router's fourth pass
(``B0_ROUTE_ITERATIONS``), because the stubborn-tile passes that follow load
the fixed shapes of large windows and took the session on ``tex_slice``
from 13 GB to 39 GB.

The kept wires are obstructions only for the router, so the spacing rule of
the tree's root nets (double spacing) is not applied between them and the
new wires. Only the technology's rules are.

Margins
-------

On the A0 ``tex_slice``, with the B0 constraints and the A0 extraction, 345
pins were over 80 ps at SS, 691 over 76 ps and 1,426 over 72 ps. The slew
margin must cover the coupling that the new wires add to kept nets, which
no repair before the route can see. With a margin of 5% (76 ps), a kept
70 um net gained 1.9 fF of wire capacitance from new wires beside it (13.5
to 15.4 fF), and its load pin went from 72.7 to 82.1 ps at SS. The margin
is therefore 10% (72 ps). On ``tex_slice`` the repair then finds 294 slew
violations instead of 150 and inserts 426 buffers in 260 nets instead of 236
in 145, which is well within the cell count (B0 trial on tex_slice, section
Second run).

The request port nets keep a margin of 5% (76 ps). At 72 ps, 13 of the 25
port buffers over the target could not be sized down far enough, and the
buffers that the repair then put in front of them took setup at SS from
-13.1 to -28.0 ps in the flow's report (same section). With 76 ps on the
port nets the third run read -14.7 ps. In the first run, with 76 ps, no port
net went over the limit at sign-off.

Hold at FF was +0.9 ps in the flow's reading, with 148 endpoints under 4 ps
and 688 under 6 ps. On A0, sign-off read hold 2 ps worse than the flow (+3.9
ps against +5.9 ps), so the hold margin is 4 ps.

Cell count
----------

eco/count_changes.py compares the A0 and B0 databases by instance name, fill
left out, and counts the cells added, removed, resized and moved (placement
or orientation). It fails when their union exceeds ``B0_CHANGE_PERCENT``
(3%) of the A0 cells, macros left out of the base, or when a macro has
moved. ``make b0-count-LEVEL`` runs it.

``make b0-count-selftest-LEVEL`` builds a copy of the B0 database in which
every 20th placed cell of the A0 database is shifted by one site (about 5%)
and requires the count to fail on it.

Sign-off
--------

signoff/b0/LEVEL_b0.toml holds the B0 configuration of each level, under the
name ``LEVEL_b0``. It includes the level's locked limits file, points to the
B0 SDC and files, and adds a named entry for each clock after the locked
catch-all with a hold uncertainty of 10 ps. The 80 ps slew limit stands only
in the SDC, since the locked limits set ``max_slew_ns`` to 100 ps and no
other file may set it again. The electrical check reads the SDC's limit.
The name is not a variant of the level's name, so the level's rows in
signoff/pending do not apply to B0, and B0's misses stand under keys of
their own (``tex_slice_b0:slack:setup/*``). The first trials ran under the
variant name ``tex_slice-b0``, where the A0 rows applied too.

The ``[frozen]`` table starts from the A0 ``6_final.odb`` and keeps ports,
logic, the clock tree, placement, pins, pin order and outline. No A0 cell
moves, because every A0 cell is locked during legalization and a resized
cell that no longer fits takes its A0 size back, so the table needs no
``except``. It would list a removed cell or an added flop, which B0 does not
make. ``frozen`` passed on the second and third trials (B0 trial on
tex_slice). The table holds no ``layers``, because the changed nets are
routed again on any layer.

The ``[vars]`` ``a0`` (the level's A0 folder) and ``b0`` (the B0 root)
default to the flow's folders, and ``-D`` points them elsewhere.

Running
-------

``make b0-LEVEL`` builds a level's B0 database, reports, GDS and count, and
for a partition its views. ``make b0`` builds all three, the partitions
first. ``A0_LEVEL`` names another A0 folder and ``B0_BUILD`` another output
root, for example to run the ECO on a copy::

  make b0-tex_slice A0_tex_slice=build/b0_trial/tex_slice B0_BUILD=build/b0_trial/b0

``make signoff-b0`` builds B0, runs ``signoff run`` on each level's B0
configuration and then the project's own scripts (flat timing, clock slew
and skew, hold buffers, SLVT, utilization, scan shift) on the B0 netlists,
parasitics and databases of those runs, with the top's B0 constraints for
the flat run. Their outputs go to build/signoff_scripts/b0. ``make signoff``
runs it after the A0 sign-off.

The A0 files are never prerequisites of a B0 target, so no B0 target starts
an A0 stage. Their size and time are part of the B0 stamps instead. The B0
stamps are written only when a B0 target is asked for, so that A0 runs and
CI leave the B0 folders alone.
