tex_desc: request windows, stall copies and its tree
=====================================================

The routed ``tex_desc`` of the last sign-off run missed on three classes:
the request outputs (-182.0 ps on 558 ``req_data`` bits), the registered
stall (-128.5 ps on 675 paths) and its tree (173.6 ps of slew, 169.2 ps of
skew). We changed the RTL twice, the tree stage and the floorplan, and
judged each step at placement or global route. The runs below used eight
threads for ``tex_desc`` and two to three for the probes.

Tree options
------------

The probes ran the tree stage on the last placed netlist before the RTL
changes (``build/tex_desc/4_stitch.odb`` of commit a2bc030), up to the
estimate after the SRAM clock buffers, with the tree builder's options
changed one set at a time. Slew is the worst late slew on any clock pin at
SS with placement parasitics, and the register arrivals span every
register's clock pin.

.. list-table:: tree stage of ``tex_desc``, estimate after the SRAM buffers
   :header-rows: 1

   * - probe
     - options
     - worst clock pin (ps)
     - pins over 60 ps
     - clock buffers
     - register arrivals (ps)
   * - A
     - as the flow ran
     - 123.5
     - 140
     - 1,070
     - not read
   * - B
     - clusters of 16 sinks, 25 um
     - 280.2
     - 232
     - 755
     - not read
   * - C
     - B, buffers every 30 um, wires cut at 40 um
     - 85.4
     - 8
     - 771
     - 453.7 to 638.1
   * - D
     - buffers every 30 um, wires cut at 40 um
     - 85.6
     - 8
     - 1,082
     - 475.3 to 670.1
   * - F
     - buffers every 40 um, wires cut at 60 um
     - 85.2
     - 31
     - 1,064
     - 402.3 to 528.8
   * - G
     - F, BUFx8 at the SRAMs
     - 66.1
     - 23
     - 1,064
     - 402.3 to 528.8
   * - H
     - buffers every 35 um, wires cut at 50 um, BUFx8 at the SRAMs
     - 49.2
     - 0
     - 1,060
     - 403.9 to 546.6
   * - I
     - F with clusters of 30 sinks, 40 um
     - 85.8
     - 409
     - 536
     - 361.1 to 522.4

The four pins at 85 ps in C to F were the SRAM clock buffers' outputs, BUFx4
on the SRAMs' clock pins. H went into the flow for ``tex_desc`` only
(``CLOCK_BUFFER_DISTANCE_UM``, ``CLOCK_WIRE_MAX_UM``, ``SRAM_CLOCK_BUFFER``),
so the slice's tree is unchanged.

No option set brought the register arrivals within 80 ps. The earliest
registers were the ungated line registers of the scheduler and the latest
sat behind gates or at the far end of the partition. The leaf balancing of
``flow/pnr/clock_balance.tcl`` then adds delay in front of early leaves. On
H's database, with a target of 50 ps::

  clock balance pass 1: 850 leaf nets, mean arrivals 404.0 to 544.9 ps
  clock balance pass 5: 850 leaf nets, mean arrivals 494.9 to 544.9 ps
  clock balance: 1281 buffers inserted

and the registers spanned 493.5 to 546.6 ps. A first version moved every
sink of a leaf behind the new buffer, clock gates too, so the latest leaf
moved with the early ones (544.9 to 603.4 ps after five passes). Only the
register pins move now.

First restructure (8de9b0a)
---------------------------

Commit 8de9b0a split the scheduler into four request windows, gave every
stage a copy of the stall and put the stage registers behind 114 gates of
36 to 101 flops. With the tree settings above and the leaf balancing, the
partition went to global route at a growth of 1.36:

::

  clock balance pass 1: 907 leaf nets, mean arrivals 415.7 to 597.5 ps
  clock balance: 1857 buffers inserted
  [INFO RSZ-0032] Inserted 7714 hold buffers.
  setup worst (ss)       -229.1 ps
  utilization            54.1 %

Every one of the worst paths ran from the coalescer's stall register into
the line registers of windows 0 and 1, 23 to 27 cells deep. The windows
stood near the coalescer, 180 to 200 um from their pins, as the review of
the change found (doc/design_review.rst, third round, R17 and R18). The run
was stopped before detailed routing.

Second restructure (efaf9f9) and the window boxes
-------------------------------------------------

Commit efaf9f9 gave each window a one-group holding register with a
pass-through, formed the coalescer's accept, stall and credits from
registers, added nine copies of the skid valid for the group select and
took ``rst`` out of the gate enables. Synthesis grew to 9,674.6 um2, so the
core was sized to the die goal (growth 1.26, die 83.430 x 391.500 um).

The windows then had to stand at their pins. As placement regions they made
the global placer diverge in three variants (timing-driven, routability
driven, both with ``-max_phi_coef 1.0``):

::

  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
  increasing relative to minimum,and the HPWL has significantly worsened.

The flow now lays each window's cells in a box beside its pins after the
scan stage and fixes them (doc/floorplan.rst, section Request windows of
tex_desc). Two attempts failed the placement check before the cells were
freed for legalization: kept fixed to the end, 195 window cells failed the
padding check, and a blockage over the boxes failed the rows check for
3,901 cells. Do-not-touch on the window cells stopped repair with RSZ-3006.

.. list-table:: ``tex_desc`` at global route, SS with global-route
   parasitics (clock figures with placement parasitics on the clock nets)
   :header-rows: 1

   * - figure
     - last routed database (a2bc030)
     - 8de9b0a
     - efaf9f9, windows in boxes
   * - worst setup (ps)
     - -182.0 at the request outputs, -128.5 inside (sign-off)
     - -229.1
     - -174.5
   * - setup TNS (ps)
     - -70,305.5 (review's own STA of the routed database)
     - -140,311.4
     - -33,221.6
   * - worst hold (ps)
     - -15.9 (sign-off)
     - -7.8
     - -1.1
   * - utilization
     - 53.76%
     - 54.1%
     - 56.2%
   * - worst clock pin (ps)
     - 173.6 (sign-off, flat)
     - not read
     - 57.5
   * - register clock arrivals (ps)
     - 169.2 of skew (flat)
     - not read
     - 500.9 to 558.9

The tree now meets its 60 ps and 80 ps in the estimate. The request outputs
left the top of the list: the worst is ``req_data[250]`` at -109.1 ps, from
a slot word of window 1 through its crossbar. The worst 26 of the 30 worst
paths run from the coalescer's skid select copies through the pass-through
of windows 2 and 3 into their slot words, 18 to 27 cells deep, at -174.5 ps.
The coalescer stood in the north half (median y = 283 um), 140 and 240 um
from those windows. The partition was not routed.

Coalescer at the middle height
------------------------------

The coalescer's cells (902 at synthesis) now stand in a box across the
partition west of the windows at its middle height, laid out like the
windows. Its farthest window is half the height away.

.. list-table:: ``tex_desc`` at global route, efaf9f9
   :header-rows: 1

   * - figure
     - coalescer placed freely
     - coalescer at the middle
   * - worst setup (ps)
     - -174.5
     - -128.7
   * - setup TNS (ps)
     - -33,221.6
     - -30,169.1
   * - worst hold (ps)
     - -1.1
     - -0.1
   * - utilization
     - 56.2%
     - 55.9%
   * - leaf balancing buffers, hold buffers
     - 1,046, 6,184
     - 967, 5,097
   * - worst clock pin (ps)
     - 57.5
     - 65.8 (SRAM clock buffer input), 5 pins over 60
   * - register clock arrivals (ps)
     - 500.9 to 558.9
     - 424.7 to 483.4

The worst paths now are the sum of the four windows' grant counts into
``evt_lines`` (-128.7 ps, 34 cells deep, from window 0), the coalescer's
skid selects through window 0's pass-through (-109.4 ps) and window 0's head
into its requests (-84.7 ps). Window 0 is the farthest from the middle.
What is left to do, judged from these paths, is to register each window's
grant count before the sum, to shorten the pass-through's select, and to
place the coalescer's registers for window 0 nearer to it. The partition
was not routed in this session, so its sign-off figures are still those of
the routed database of a2bc030, whose RTL the restructure replaced.
