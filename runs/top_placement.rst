Top placement
=============

The first placement of ``pavia_tex`` (commit ea2c330, with the partitions as
the abstracts of their recorded placements) was placed for wire length,
because the timing-driven placement had diverged. It missed the -47 ps target
by far and left 103 endpoints unconstrained. We placed it again
timing-driven on its designed floorplan. Timing is at SS for setup and FF for
hold, with 5% OCV, 28/5 ps uncertainty and placement parasitics, and
``scan_en`` held at 0 as in sign-off.

Cause
-----

- Buffers off the route. ``repair_design`` had buffered 224 of the 229 nets
  that join a ``quad_*`` pin to its ``u_desc`` pin half a micron away, 47
  request nets between the blocks and the 20 partition ``scan_in`` nets. The
  only free sites for those buffers are in the spine and the strips, 80 um
  from both ends of a quad net, which cost the quad inputs 94 ps. Placed
  timing-driven with this left in, the placer's second timing pass buffered
  these nets again, the wire length jumped by 39% and the placer fell back to
  an earlier snapshot (GPL-0324). Legalization then moved cells by up to
  84 um and added 27% of wire length.
- Counters. Each 32-bit counter added its increment and saturated in one
  cycle. Synthesis mapped the add as a ripple of 20 to 21 gates, which the
  wide spread of the wire-length placement made 569 ps too slow.
- ``texel_data``. The output registers stood away from the east pins
  (-60.5 ps on the same database).
- Unconstrained endpoints. The register-port pins and both reset pins had a
  ``set_max_delay`` but no delay against a clock, so OpenSTA counted the 49
  access registers and the two reset synchronizer first stages as
  unconstrained. Sixteen ``bank_data`` bits (entry bit 4 of each bank), bit
  41 of the four miss slots and 12 texel-record bits come from pins that the
  partitions tie, which their timing models leave without an arc.
  ``scan_out[19:0]`` are tied inside the partitions until their chains are
  stitched.
- Floorplan. The slices stood at the pitch of the request windows of
  ``tex_desc``, with 14.7 um channels against the limit of 10 um. Cells that
  the placer put in the channels connected to cells in the strips straight
  over a slice, where only M7 is free. A global route of such a placement
  left 6,406 overflows, 5,822 of them vertical over ``u_slice0``, between
  east-edge record registers in the channel below it and the queue above it.

Fix
---

- The floorplan marks every net that joins only block pins and top pins as
  do-not-touch (1,977 nets), so the resizer leaves them as plain wires. The
  top is placed timing- and routability-driven like the partitions.
- The slices stack at a pitch of 92.16 um, a whole number of block grid
  steps, centred on the column. The channels between slices are 9.81 um and
  the spine 10.04 um. Each slice lies within 7.5 um of its request window,
  and the space that the stack leaves widens the regions over slice 0 and
  under slice 3 to about 17.8 um. The texel pins take the east edge above
  slice 0.
- Soft placement blockages keep the global placer out of the channels
  beyond 20 um from the spine, so the record path stays in the region over
  slice 0 and the counters under slice 3.
- Each counter is split into 16-bit halves with a registered carry. The
  count shows the high half with a copy of the low half from the same edge,
  so it is exact and one cycle late, and saturation is exact. A standalone
  testbench checked it against a reference total from reset and from preset
  values near the carry and saturation points (10,300 cycles, 2,239 of them
  saturated), and failed on four mutants (no saturation, low half not
  delayed, carry dropped, clock gate without the settling cycle).
- The register-port and reset pins carry a zero delay against the clock of
  the domain they enter. Each clock crossing has its own bounded exception
  (the constraints note, section Asynchronous pins and crossings).
- The top ties the ``bank_data`` entry bits that no entry number reaches,
  and stores neither the miss entry bits above them nor the texel-record
  line bits that no line number reaches (15 bits, 165 flops fewer).
- The floorplan check holds the top to the 1.4:1 outline and the 10 um
  channels. It does not count a ``scan_out`` pin whose partition pin has no
  arc in the partition's timing model. It still fails with the same pins
  behind a model that has the arc, and on the channels of the first
  placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this placement
   * - setup WNS (ps)
     - -569.0
     - 26.4
   * - setup TNS (ps)
     - -62,238
     - 0
   * - hold WNS (ps)
     - 6.5
     - 19.7
   * - unconstrained endpoints
     - 103
     - 20 (``scan_out[19:0]``)
   * - cells (taps)
     - 20,342 (3,663)
     - 19,038 (3,657)
   * - cell area (um2)
     - 2,762.7
     - 2,658.9
   * - utilization outside the blocks
     - 16.6%
     - 16.0%
   * - widest channel (um)
     - 14.80
     - 10.04
   * - outline
     - 1.487:1
     - 1.487:1
   * - floorplan check
     - fail
     - pass
   * - global route overflow
     -
     - 0

.. list-table:: worst slack by group (ps)
   :header-rows: 1

   * - group
     - first placement
     - this placement
   * - ``quad_*`` into ``u_desc``
     - -93.6
     - 26.4
   * - counter registers
     - -569.0
     - 130.5
   * - ``texel_data`` outputs
     - -60.5
     - 178.7
   * - ``texel_valid``
     - -13.5
     - 159.9
   * - partition ``rst`` pins
     - -42.6
     - 90.8
   * - ``miss_*`` outputs
     - 112.7
     - 82.3
   * - record queue registers
     - 3.1
     - 149.5

The worst path is ``quad_desc[1]`` into ``u_desc``, a plain wire from the
pin that leaves 26 ps between the port budget and the partition's own setup
at that pin. The placer's divergence check still tripped once, after its
second timing pass had removed 4,762 buffers and inserted 2,481 at an
overflow of 0.19. It went back to the snapshot taken right after that pass,
and legalization moved cells by 0.8 um on average and 43 um at most, with 2%
more wire length. The routability pass reads about half the tiles as
overflowed in every iteration and inflated cells by 7%, while a global route
of the result (M2 to M7, 25% adjustment) has no overflow.

Commands
--------

::

   mkdir -p build/h_top/tex_desc build/h_top/tex_slice
   cp build/tex_desc/tex_desc.{lef,ss.lib,ff.lib} build/h_top/tex_desc/
   cp build/tex_slice/tex_slice.{lef,ss.lib,ff.lib} build/h_top/tex_slice/
   make BUILD=build/h_top NUM_CORES=4 -o build/h_top/tex_desc/tex_desc.lef \
     -o build/h_top/tex_desc/tex_desc.ss.lib -o build/h_top/tex_desc/tex_desc.ff.lib \
     -o build/h_top/tex_slice/tex_slice.lef -o build/h_top/tex_slice/tex_slice.ss.lib \
     -o build/h_top/tex_slice/tex_slice.ff.lib place-pavia_tex floorplan-check-pavia_tex
   signoff run signoff/pavia_tex.toml --only design,bench --out build/h_top/function

The bench passes with the RTL of this placement: 0.808 quads a cycle
sustained, 1.0 at peak, a hit latency of 14 cycles and a credit latency of 2.
