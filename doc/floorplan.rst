Pavia-TEX floorplan
===================

Each partition's outline is sized from its own synthesized netlist, so it
follows the RTL as it grows. The top is then built around the partitions'
abstracts. The numbers below are those of the runs that this note records.
The floorplan script recomputes them at every run from the same rules.

Partition outlines
------------------

The plan's utilization holds for the finished partition, standard cells and
macros over the core. The core is therefore sized for the synthesized
standard-cell area times the growth that the flow adds up to placement (scan
flops, taps and repair buffers), plus the macro area, divided by the
utilization. The growth factors are set in the flow's settings from measured
runs of the finished partitions. Placement reaches only part of that growth,
because the clock tree and the hold buffers come later: on the flow of
d73aeeb ``tex_slice`` placed at 47.9% and reached 52.6% at global route,
``tex_desc`` placed at 51.6% and reached 56.3%. The width and height keep the plan's
aspect ratio (294/62 for ``tex_desc``, 66/141 for ``tex_slice``) and are
rounded up to the site (0.054 um) and the row (0.270 um). The die adds a
margin of 0.54 um on every side.

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - cell area (um2)
     - growth
     - macro area (um2)
     - utilization
     - die (um)
     - plan (um)
   * - ``tex_desc``
     - 79,060
     - 9,865
     - 1.23
     - 4,517
     - 0.52
     - 83.268 x 390.960
     - 62 x 294
   * - ``tex_slice``
     - 40,664
     - 5,407
     - 1.38
     - 936
     - 0.54
     - 183.384 x 86.400
     - 141 x 66

The cell counts and outlines are those of the flow of d73aeeb. ``tex_slice``
ended at 54.10% after its ECO stage at a growth of 1.36, so it takes 1.38.
``tex_desc`` is capped by its die goal of 32,800 um2 instead. Its request
windows took holding registers of their own (see the plan), and the
synthesized area times the growth of its last placement (1.44) would need a
core of about 35,000 um2 at 52%. Its core is therefore sized to the die
goal, at a growth of 1.23, and its final utilization stands over 52%.

Both partitions hold far more cells than planned (22,000 and 20,000), but
their cell area is only 1.7 and 1.3 times the area that the plan's outlines
leave for standard cells, because most of the extra cells are small gates
around the flops of the wait buffers, miss entries and pipeline registers.

Top arrangement
---------------

The top's die is the sum of its parts:

- width: margin, port band, ``tex_desc``, the 10 um spine, ``tex_slice``,
  port band, margin,
- height: margin, south strip, the column, north strip, margin, where the
  column is the taller of ``tex_desc`` and four slices with three 10 um
  channels,
- strips: at least 8 um each, and high enough that the top's own cells fit
  at 45% into the strips, the spine and the channels together.

The die is 275.292 x 395.550 um against the plan's 220 x 310 um, an outline
of 1.437:1. The strips are 8.1 um high, since the top's own cells (about
13,400 after synthesis) need less.

Every switching port of the top needs a buffer of its own, and the quad and
bank pins face a block edge. A port band of rows therefore stands between
``u_desc`` and the west edge and between the slices and the east edge. We
size its rows for the densest pins, the 44 bank pins of each of the four
banks of a slice, which stand 0.096 um apart:

- a row (0.27 um) faces 2.8 bank pins,
- a port buffer of up to BUFx4 (0.378 um) with one site of placement padding
  on each side takes 0.486 um, so 2.8 of them take 1.37 um,
- the taps at both ends of the row take 0.216 um,
- at the placement density of 0.62 this needs 2.55 um of row, which rounds
  up to 48 sites (2.592 um).

The band adds the 2 um halo of the block and is rounded up to the site, so
it is 4.644 um wide. Band rows more than 3 um from every quad or bank pin of
their block are removed with their taps, since nothing else is placed there.
This leaves 487 band rows. The quad and bank pins stand within 1 um of the
height of their block pin, since the supply straps over the band take some
tracks. A cell that the placer puts into a band can be pushed beyond the
slices by the port buffers of the tree stage, so the tree stage legalizes
the top with a window of 1,000 sites and 200 rows.

``u_desc`` stands in the west column and is centred on it. The slices are
stacked against the east edge, slice 0 to the north, at a pitch of 92.16 um,
a whole number of block grid steps, and the stack is centred on the column.
The channels between slices are then 9.81 um and the spine 10.04 um, and each
slice lies within 7.5 um of its request window of ``tex_desc``. The stack
leaves about 17.8 um above slice 0 and below slice 3, which widens the north
and south strips there. The texel pins take the east edge above slice 0.
Block origins are rounded to 0.192 um, so the blocks' M4 and M6 pins fall on
the top's tracks. Every block stands in R0, and the four slices share one
abstract.

Macros
------

- ``tex_desc``: the four SRAMs stand flush with the west core edge, the two
  descriptor arrays stacked in the north corner and the two layer-table
  arrays in the south corner, 4 um apart. They are mirrored (MY), so their
  M4 pins face east into the logic. In one column at mid-height they took
  the middle band's M3 and left it only M5 over 34 of its 80 um, and every
  net between the north and south halves crosses that band. Global routing
  of the placed partition then overflowed by 27,181 there, against 17,750
  with the SRAMs in the corners (runs/desc_route.rst).
- ``tex_slice``: the tag arrays of banks 0 and 1 are flush with the north
  core edge, those of banks 2 and 3 with the south edge, at 28%, 58%, 43% and
  73% of the width, so that no column holds two arrays. They stand in R0 with
  their pins facing west, towards the request registers.
- Every macro has a 2 um halo on all sides, in which the rows are cut. A soft
  placement blockage 4 um wide lies beyond the halo on the pin side, so the
  global placer leaves room there for the hold buffers of the macro inputs.
- Macros are placed with the track snap of ``place_macro``. One that the snap
  moves past the core edge is moved back by whole track pitches.

Pins
----

Pins stand in order on free tracks, centred in their window, on every other
track where the window allows. Pins on M6 avoid the supply straps.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - layer
     - ports
   * - ``tex_desc``
     - west
     - M6
     - ``quad_*`` except ``quad_hold``, over the SRAM column
   * - ``tex_desc``
     - east
     - M4
     - ``req_*`` of banks 4s to 4s+3 in window s, opposite slice s
   * - ``tex_desc``
     - east
     - M6
     - ``rec_*`` in the north 30% of the edge
   * - ``tex_desc``
     - east
     - M4, M6
     - ``clk`` at mid height; ``cfg_*``, ``evt_*``, ``desc_idle``, ``rst``,
       ``scan_*`` and ``quad_hold`` in the south 30%
   * - ``tex_slice``
     - west
     - M4
     - ``req_*``, centred, in the order of ``tex_desc``; ``clk`` below them
   * - ``tex_slice``
     - west
     - M6
     - ``miss_*`` and ``fill_*`` to the north; ``inv``, ``evt_*``,
       ``slice_*``, ``rst`` and ``scan_*`` to the south
   * - ``tex_slice``
     - east
     - M4
     - ``bank_*``, centred
   * - ``pavia_tex``
     - west
     - M6
     - ``quad_*``, each within 1 um of the height of its ``u_desc`` pin
   * - ``pavia_tex``
     - east
     - M4
     - ``bank_*``, each within 1 um of the height of its slice pin
   * - ``pavia_tex``
     - east
     - M4, M6
     - ``texel_*`` beside the north strip
   * - ``pavia_tex``
     - north
     - M5
     - ``miss_*``, ``fill_*``; ``scan_in[21]`` and ``scan_out[21]`` above the
       spine
   * - ``pavia_tex``
     - south
     - M5
     - ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the other
       ``scan_*``

``quad_hold`` leaves the quad group for the east edge of ``tex_desc``. It
comes from the top's register block in the south strip, and the west edge of
``u_desc`` faces the die edge, where no top wire can reach it.

Power and taps
--------------

- Partitions: M1 and M2 rails on every row, M5 straps (0.12 um) and M6
  straps (0.288 um) at a 5.4 um pitch, the M6 straps as the block's supply
  pins. Each SRAM gets its own M5 straps at a 2.7 um pitch, joined to its M4
  pins and to the M6 straps.
- Top: the same rails and straps in the strips, spine and channels, with M7
  straps (0.544 um, 10.8 um pitch) of the core grid over the whole die,
  blocks included. The M7 straps are the top's supply pins. The grid over
  each block only places the vias from the block's M6 pins up to those
  straps, with a cut pitch of 78 nm. An earlier grid gave each block M7
  straps of its own, which ended inside the block, so every block was an
  island (runs/top_route.rst). The ECO stage builds the present grid on a
  database that was routed on that one.
- Over the middle of each block the top places one more pair of M7 straps,
  unless a regular pair already lies within 1 um of it. The static drop
  analysis of sign-off takes a block's whole current at the middle of each
  of its M6 pin straps, so the drop at a block is that of the M6 run from
  there to the nearest M7 via. The slices' middle lay 4.0 and 6.8 um from
  the nearest vias, and at their 42.5 mW that run alone dropped 13.5 mV, 1.9%
  of the supply against the top's share of 1.5%. The pair over the middle
  leaves about 0.4 um of M6, and the top's worst drop falls to 0.57% (run
  record Top scan order, scan nets and supply drop, section Supply drop).
  The pair is kept 1.6 um from a regular pair (two straps and their
  0.256 um spacing), moved out where it would come closer. The middle of
  ``u_desc`` lies 0.6 um from a regular pair and gets none.
- Taps every 25 um, with taps as end caps. In the top a tap is placed and
  locked at each end of every row in the spine and in the port bands.

Routing layers
--------------

Partitions route signals on M2 to M6 and clocks on M4 to M6. The top routes
on M2 to M7. The maximum layer is kept in each database.

Placement
---------

Every level is placed timing- and routability-driven. At the top the
floorplan marks the 1,977 nets that join only block pins and top pins as
do-not-touch, so the resizer leaves them as plain wires. A buffer on a net
between two blocks could only stand in the spine or a strip, far off its
straight route, and a net at a port gets its port buffer after the clock
tree. The floorplan puts soft placement blockages in the channels beyond
20 um from the spine, so the record path stays in the region over slice 0
and the counters under slice 3. Repair and the legalizer do not read soft
blockages, so repair buffers can still stand in the channels. Hard
blockages there were tried and dropped: the later stages' legalizer then
stopped on repeaters of nets that run along a channel, since it looks at
most 27 um away (runs/top_north_ports.rst). Before each legalization in
the placement stage, a cell that global placement or repair left deep over
a block moves across the nearest block edge that leads into no other
block.

The top's north ports have register stages of their own at the pins: the
miss output stage (``u_miss_output``) and the fill pin registers. Placed
freely, the output stage's skid stood 100 um down the spine, and
``miss_ready`` ran there and back to the output gate's enable. The placement
script therefore fixes these registers and gates in rows of the north strip
at the miss and fill pins while global placement runs, so that their logic
follows them, and releases them to the legalizer afterwards. The second fill
registers, a copy for each slice, are left to the placer, which puts each
beside its slice's fill pins.

Request windows of tex_desc
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four request windows of ``tex_desc`` drives the request pins of
one slice within the grant cycle, from its line registers through its grant
and crossbar. Placed freely, window 0 stood 180 to 200 um from its pins, and
with the windows as placement regions the global placer diverged
(GPL-0307). After the scan stage, ``flow/pnr/regions_tex_desc.py`` therefore
lays each window's cells row by row in a box 22 um wide at the east edge,
centred on the window's pins and three times the window's cell area in
size, and fixes them there. Cells go in name order, which keeps each slot's
bits together, with even gaps for the buffers that repair adds and a free
site beside every cell for the placement padding. They stay fixed through
global placement and repair and are freed just before legalization
(``flow/pnr/place_tex_desc.tcl``), so that the legalizer fits them to the
cells that repair resized or added. Kept fixed to the end, 195 of them
failed the padding check, and a placement blockage over the boxes failed
its rows test. Inside a box no wire is longer than
about 50 um, and the path from the coalescer into a window's holding
register has a whole cycle.

Request port registers of tex_slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request pins of the four banks (232 ``req_data``, 4 ``req_valid`` and 4
``req_ready``) stand in 23 um at the middle of the slice's west edge. The
budgets leave a bank's input register 130 ps after the mean clock arrival
and its ready output 110 ps, and at SS the early capture clock against the
late reference takes about 35 ps of that. Placed freely, the input
registers spread along the edge toward their banks, up to 42 um from their
pins, behind two repair buffers. After the scan stage,
``flow/pnr/regions_tex_slice.py`` lays each register that loads a
``req_data`` pin, and each ready register that drives a ``req_ready`` pin
through buffers, in the rows beside its pin, nearest the edge first, and
fixes them until legalization (``flow/pnr/place_tex_slice.tcl``). The place
stage also removes the buffer that synthesis puts between a ready register
and its pin, so that the tree stage's port buffer is the only cell after the
register. The ready register feeding the port is a copy of the bank's own,
stored inverted so that its QN output is the port's value
(rtl/slice/tag_bank.sv).

Scan chains
-----------

The scan swap ties every scan input to one tie cell. After placement we
stitch the chains by location, without adding a cell, so the placement stays
legal and only the changed nets need new parasitics at the clock tree stage.

- Each flop is assigned to the clock port that its clock pin reaches back
  through buffers, inverters and clock gates. Each domain gets the chains of
  the interface note, section Scan: four on ``clk`` in a partition, two on
  ``clk`` and one on ``reg_clk`` in the top.
- A domain is cut into lanes along its long side, one lane a chain and equal
  in flop count. A chain runs out through one half of its lane and back
  through the other in serpentine bands. The loop is opened where it passes
  closest to the scan pins, so the chain starts and ends near them. A last
  pass reverses short stretches of the chain where that shortens it.
- The top's flops stand in the strips and the spine, so lanes side by side
  would step from the north strip to the south strip around the blocks. Its
  ``clk`` lanes are stacked along the long side instead: chain 20 takes the
  south strip, the spine and the foot of the north strip from the south
  pins, and chain 21 the rest of the north strip from its pins on the north
  edge. Each starts and ends at its own pins.
- The flops of each synchronizer are moved to the head of their chain. The
  first stage is the flop named ``stage1`` inside a ``sync_2ff`` or
  ``reset_sync`` instance, and the second stage is the flop that it feeds.
  No chain then ends on a first stage, and neither stage stands in the last
  two places of a chain.
- ``scan_in[k]`` drives the first scan input, each ``QN`` the next one, and
  the last ``QN`` drives ``scan_out[k]``. The buffer and tie cell that held
  ``scan_out`` at 0 and the shared scan tie are removed. The chains invert
  at every flop.

The stitch fails when a flop is left on the tie, a chain holds flops of two
domains, or a synchronizer flop stands at a chain's end. Wire lengths are
Manhattan distances between cell centres, pins included.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - domain
     - flops a chain
     - chain wire (um)
   * - ``tex_desc``
     - 3:0
     - ``clk``
     - 1,875
     - 12,121
   * - ``tex_slice``
     - 3:0
     - ``clk``
     - 2,174 to 2,175
     - 11,021
   * - ``pavia_tex``
     - 21:20
     - ``clk``
     - 2,115 to 2,116
     - 6,457
   * - ``pavia_tex``
     - 22
     - ``reg_clk``
     - 91
     - 150

The top's ``reg_clk`` chain is short because its domain holds only 91
flops.

Once the top's tree is built, each of its chains is ordered again, leaf by
leaf. The stitch by location had the chains step between two leaves at
nearly every flop, often between a gated and an ungated branch, and the
tree stage's hold repair ran out of buffers on those hops (3,263
endpoints).

- The flops of one leaf net follow one another. The chain enters a leaf at
  the flop nearest to the one before and leaves it from the flop nearest to
  the next leaf.
- The leaves follow a path from the chain's first flop to its last two,
  which keep their places, so a chain still starts and ends at its pins and
  no synchronizer flop comes near its end.
- The path starts with the nearest leaf next and is then shortened by 2-opt
  and by moving runs of up to three leaves elsewhere. A hop is measured
  around the blocks, through the spine or a port band, and one over 50 um
  costs five times what it has over 50 um.

With the nearest leaf next alone, chain 20 jumped from the south strip to
the north strip and, at its end, back. The kit's scan flop times SI
whatever SE holds, so these two hops of over 500 um missed setup by 140 ps
in the functional mode. Ordered as above, no hop between two
leaves is longer than 40 um, and the longest hop of all, 92 um, joins two
flops of one leaf (run record Top scan order, scan nets and supply drop,
section Scan hops). The partitions keep their stitch by location. The shift
simulation of the sign-off scripts passes on netlists written from the
top's tree-stage database and the partitions' final databases, so all 23
chains shift end to end.

``make floorplan-check-stitched`` traces every chain of a stitched level
from ``scan_in[k]`` to ``scan_out[k]``. It fails when a scan flop is on no
chain or on two, when a chain crosses domains or ends on a synchronizer's
first stage, and when the chains of a domain differ in length by more than
10%. ``make scan-stitch-selftest`` shows the stitch and this check failing
on small bad cases and the check failing on the unstitched ``tex_slice``.

Clock trees of the partitions
-----------------------------

Each partition builds its tree from its clock pin on the spine side with
LVT buffers of sizes 4, 8 and 12, estimated on M5 and routed on M4 to M6.

- The SRAM clock pins come off the clock net before the tree, since the
  tree builder would put them on a macro tree of their own, clocked well
  before the registers around them. After the tree each SRAM clock pin gets
  a BUFx4 beside it, fed from a net of the tree that reaches the port
  through buffers alone. The net is chosen so that its sinks' arrival plus
  30 ps for the buffer comes closest to the registers' median arrival at
  SS, less 1 ps for each micron of distance. Hung straight on the nearest
  ungated leaf net, the descriptor arrays in the corners of ``tex_desc`` were
  clocked 170 ps after the registers around them, because nearly every
  register there is behind a stage gate.
- The clock gates are sinks of their own branch, and the builder balances
  that branch against the register tree with delay buffers. Their subtrees
  are built behind them.
- Every clock gate is swapped to the LVT flavour of the tree before it is
  built. The wrapper names the RVT gate, which slows more from FF to SS than
  the buffers around it, so gated branches were late against the plain
  register tree at SS and early at FF.
- A BUFx4 is placed at the clock pin after the tree. Without it the pin's
  driver saw the whole wire to the root and gave 200 ps of slew at SS.
- Every other port gets a buffer, so that hold repair has a cell to work on
  at inputs whose minimum delay is 0 from the registers' mean arrival.
- ``scan_en`` is under case analysis in sign-off. The flow frees it from the
  tree on, with only a minimum delay, so that its net of about 8,800 pins is
  buffered for slew and load and its hold is repaired.
- Hold is repaired with 8 ps of margin, and may use the kit's hold buffers
  (``HB*``), which carry the ``xp`` tag that the platform otherwise bars.
- ``tex_desc`` hangs the leaves of its gated branches on long north-south
  wires, and its leaf buffer inputs reached 123 ps at SS in the tree stage.
  Its tree takes buffers every 35 um, clock wires are cut at 50 um, and its
  SRAM clock buffers are BUFx8, since a BUFx4 drove the SRAM clock pins at
  85 ps. On its last placed netlist before the request windows this brought
  the worst clock pin to 49 ps in the stage's estimate. A probe of the
  options on that netlist is recorded in runs/desc_windows.rst.
- The builder balances each gated net on its own, so ``tex_desc``'s
  registers on short ungated branches arrived up to 140 ps before those
  behind its gates. ``flow/pnr/clock_balance.tcl`` then puts a delay buffer
  of the driver's size in front of the register pins of every leaf whose
  mean arrival is more than 50 ps before the target, one a pass, until
  every leaf is inside. The target is the arrival that 99.5% of the register
  pins meet, so a small late leaf (three pins 20 ps after the rest on
  ``tex_desc`` at 3b88dce) does not move every other leaf. The buffer stands
  at its registers' centre, and a clock gate on the same net keeps its
  arrival. The balancing runs before the SRAMs join the tree, so that they
  are clocked at the registers' median after it.
- The tree builder can leave a clock gate's clock pin open when it clones
  another gate (``tex_desc`` at bb0a67e, 94 registers unclocked). The tree
  stage joins such a pin to the net of the nearest gate on the same tree,
  and stops on an open register clock pin.

The SS model of the first routed ``tex_slice`` gave its clock pin an
insertion delay of 259 to 353 ps on a rising edge (shortest and longest
branch). Its bank input registers, on the plain register tree, were clocked
38 ps before the mean at SS and 36 ps after it at FF, so no delay on the
request inputs met both setup and hold with a minimum input delay of 0. The
request inputs now carry the 30 ps minimum that ``tex_desc`` holds them for
(see the constraints note, section Partition budgets).

Routing and finishing
---------------------

Global routing uses a capacity reduction of 0.25 on M2 to M6, then timing is
repaired on the routed estimates, and detailed routing runs up to 64
iterations. ``tex_desc`` is 80 um wide and 378 um tall, so its nets run
north-south on M3 and M5 while M4 and M6 stay nearly idle. It takes
reductions by layer instead: 0.5 on M2, whose tracks serve the pin access
of the M1 pins, 0.15 on M3 and M4, 0.05 on M5 and 0.1 on M6. Its setup
repair on the global routes is left out, since it ran for over 40 minutes
without ending its first pass (runs/desc_route.rst); its hold is still
repaired there. Fill cells of every threshold flavour, without decap, are placed
after detailed routing, since decap cells there can break the spacing to the
wires. The final database is extracted with the platform's RCX rules, once
for each corner, and the hand-off views (LEF, Liberty at SS, TT and FF) are
written from it, one corner a session and from the constraints without
``set_driving_cell``. The GDS is merged by KLayout from the DEF and the
kit's cell GDS. The fakeram and fakeregfile views have no layout, so their
cells are allowed to stay empty.

Repair on the routed database
-----------------------------

``tex_slice`` then goes through an ECO stage on its routed database,
before fill. ``tex_desc`` goes to fill from its routed database, since its
ECO stage has not yet routed the level again without leaving violations in
the bands of its request pins (run record on the ECO stage of tex_desc,
section ECO stage with the B0 route rounds). The top goes to fill from its
routed database as well, because its ECO stage, which routes every net
again, took 4 h 10 min after a route of 2 h 10 min. Its last ECO database
is that of commit 4973c05, and the stage runs again when the top is put
back in ``ECO_LEVELS``. The stage extracts the routes and reads them for
both corners, and then:

- takes out the buffers on scan hops that miss setup, so that the repair
  below buffers those hops afresh (at the top, strings of up to 40 small
  wire buffers between distant clock leaves);
- repairs slew with a 10 ps margin;
- delays the clock of request input registers that miss setup from their
  port and have hold to spare (one BUFx2 a leaf net);
- repairs setup with a 10 ps margin, and hold;
- legalizes only the new and resized cells;
- removes every signal wire, builds the top's supply grid again where the
  database predates its M7 pins, routes globally from scratch and routes
  in detail from the new guides.

Rerouting only the changed nets left the router with hundreds of thousands
of violations, and an incremental global route stopped on GRT-0703, so the
stage routes everything again (runs/slice_route.rst, runs/top_route.rst).

The full reroute moves slack by a few ps and slew by up to 35 ps, so a touch
stage follows on the routed database and changes threshold flavours only,
which keeps every wire (runs/slice_touch.rst):

- a register that misses at its port takes its best flavour of the same
  size, since scan flops are kept from the resizer;
- a port register that still misses has its leaf buffer changed to a
  slower flavour (capture) or a faster one (launch), when every register
  and gate of that leaf keeps 5 ps of hold and 3 ps of setup;
- other misses take SLVT cells along the path, and a driver whose loads
  are over the slew limit takes its SLVT flavour.

Its extraction runs in a session of its own, because the extraction
re-encodes the wires of the database that it runs on, and a database
written after it lost M2 shapes in its DEF.

Clock tree
----------

Each partition builds its own tree from its clock pin on the spine side. The
top's tree serves its own registers and clock gates, and a trunk of its own
serves the five block clock pins.

- The block clock pins leave the clock net before the tree builder runs, as
  the SRAMs' pins do in a partition. Given the blocks, the tree builder
  balances them by the maximum insertion of their timing models, which
  clocks the top's registers 50 to 130 ps after the blocks' registers.
- The global router gives M7 over a block no capacity, so a clock wire between
  two of the horizontal bands (the strips, the channels and the stretches of
  spine beside the slices) detours through the spine, unseen by the tree's
  estimates. The tree builder's buffers above the registers and clock gates
  are taken out again, and the tree is rebuilt along the bands: a branch
  buffer in the spine for each band over runs of at most 12 sinks, and a
  trunk up the spine from the middle of the branches' span, with a node
  every 70 um. A clock gate's registers in another band than the gate hang
  on a buffer in the spine at their band.
- The long band wires are repeated with LVT buffers only, the tree's own
  flavour. SLVT repeaters scale less from FF to SS than the LVT buffers, and
  the wire delay of a long band does not scale at all, so a register at the
  far end of a band is clocked early against the mean at SS and late at FF.
- Delay buffers in front of early branches, then in front of early leaves,
  bring the top's registers within about 50 ps of each other at SS. Where
  every leaf under a clock gate is early, the delay that they share goes in
  front of the gate's clock pin instead, as long as it keeps half a buffer
  from the latest leaf. The gate is then clocked later, which gives its
  enable that time, and one buffer serves all its leaves. On one placement
  of the top the delay buffers of leaves and gates fell from 899 to 529
  with this step (runs/top_north_ports.rst).
- The block pins have their own trunk beside it. A block's registers are
  taken to meet at its pin's arrival plus the midpoint of the minimum and
  maximum clock tree paths of its timing model. Delay buffers in front of the
  register trunk or a block pin then make the top's registers and every
  block's registers meet, judged on the mean of SS and FF, since the blocks'
  insertion shrinks less from SS to FF than the top's tree does.

On the routed ``tex_slice`` the midpoint reads 306.3 ps at SS and 186.1 ps at
FF against its registers' mean of 302.8 and 183.5 ps. The ``reg_clk`` tree
serves 91 registers in the south strip and is left as the tree builder made
it.

After the tree every port whose net joins only block pins gets a BUFx2 in
the nearest row, the port band for the quad and bank pins and the south
strip for the partitions' scan pins. Both halves of such a net stay closed
to the resizer. The stage stops when such a port has no row within 10 um.

The partitions' scan nets are the exception. Between their port buffers in
the south strip and the block pins on the spine side they run up to 400 um,
and as plain wires they reached 1.06 ns of slew. The tree stage opens them
to the resizer again and repeats them with BUFx4f cells at most 50 um apart,
along the south strip to the spine and up the spine, with the first
repeater beside the block pin, since a slice's scan output drives 5.8 ps
more slew for every fF of load. Left to ``repair_design`` these nets came to
95 ps at placement and 100 ps on the global routes, at the limit, and BUFx2
repeaters took most of the setup slack of the scan inputs of ``u_slice0``
in the functional mode (run record Top scan order, scan nets and supply
drop, section Partition scan nets).

Checks
------

``make floorplan-check`` holds each placed level to these rules:
utilization (a placed partition at most 8 points under its target, for the
growth still to come), macro count, orientation, edge and grid, keep-outs, pin sides
and layers, routing layers, supply connections, tapped spine rows, scan flops,
constraints that match nothing and unconstrained endpoints. At the top it
also holds the outline to 1.4:1 within 0.1 and every channel to 10 um, 0.2 um
more for the block grid. It does not count a ``scan_out`` pin whose partition
pin has no arc in the partition's timing model. ``make
floorplan-check-stitched`` adds the chain rules on the stitched databases.
``make signoff`` runs both checks on every level, and CI runs them on
``tex_desc`` placed by wire length and stitched. ``make floorplan-check-selftest`` turns
one SRAM of the ``tex_desc`` floorplan to R0 and holds the placed
``tex_slice`` to a target of 0.60, and the check fails on both.
