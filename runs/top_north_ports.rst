Top: channels, spine capacity and the north ports
==================================================

The probe of the top on the routed ``tex_desc`` of 9ab7980 (record "Top
probe on the routed tex_desc of 9ab7980") left 702 of overflow at global
route. These runs took the same views of both partitions and the flow's
stage scripts from placement to global route, in folders outside the build,
on four threads each beside the ECO stage of ``tex_desc``. Nothing was
routed in detail.

Overflow
--------

Two causes had been read from the congestion report. A wire buffer that
repair placed 35 um into the channel between ``u_slice0`` and ``u_slice1``
drove the record queue's edge gate in the north strip, and its route
crossed ``u_slice0`` through grid cells with no vertical tracks (150 of the
overflow). The rest lay in the 10 um spine beside ``u_slice0``, where every
net between the north strip and the south crosses: 353 nets cross the line
y = 370 um there, about the 344 that the old top had at the same place,
whose global route cleared its overflow only in its 36th extra iteration.
The report's grid cells in the spine had 27 tracks and carried up to 29.

Fixes, all in the top's own files:

- The placement script lays a hard blockage over each of the floorplan's
  soft channel blockages, since repair and the legalizer do not read soft
  ones, and removes the 210 taps under them. Because the legalizer looks
  at most 27 um away, a cell that global placement or repair leaves in a
  channel or over a block is first moved out (754 to 802 cells a run, most
  of them a few microns over a block edge).
- The top's global route takes ``tex_desc``'s layer adjustments, M2 0.5,
  M3 0.15, M4 0.15, M5 0.05, M6 0.1, and 0.1 on M7 (``GRT_ADJUSTMENT_pavia_tex``).
  The top's north-south nets run on M3, M5 and M7, which hold few pins.

The first placement with the hard blockages stopped in the legalizer
(``DPL-0036`` on ``u_record_queue.edge_data[19]_reg``, left by global
placement over ``u_slice0``), and a second on two repair buffers that the
move out of a block had put into a channel. The move now takes the nearest
block edge that leads neither into a channel nor into another block.

The same placement's log also showed that the synchronizer step of commit
f32b0fd had stripped every buffer of the netlist:

::

  place: 6 synchronizers gathered at their second stage
  [INFO RSZ-0026] Removed 7839 buffers.
  place: 3 buffers between synchronizer stages removed

``remove_buffers`` strips every buffer when its names match nothing, and
the names of the buffers that timing-driven placement had just made did not
match. The probe before (record above) had the same line (7,909 removed).
The step now takes the buffers out in the database.

.. list-table:: global route of the top, same tree-stage database for runs 1 and 2
   :header-rows: 1

   * - run
     - change
     - overflow
     - extra iterations
     - time
   * - probe before (record above)
     - none
     - 702
     - 50, 14 rounds
     - 42 min 50 s
   * - 1
     - hard channel blockages, ``tex_desc``'s adjustments
     - 0
     - 1
     - 51 s
   * - 2
     - hard channel blockages only
     - 602
     - 50
     - 62 min

Run 2 separates the two fixes: the blockages alone took 100 of the 702, and
the adjustments the rest. Its stage then stopped in the legalizer after the
repair on the global routes:

::

  [INFO DPL-0035]  wire14212
  [INFO DPL-0035]  wire14213
  [ERROR DPL-0036] Detailed placement failed.

Repair put two wire buffers along routes that cross a slice, further than
the legalizer's 27 um from any row. The move out of blocks and channels
runs only in the placement stage, since the later stages' scripts are
shared with the partitions, so this can happen again in the tree, global
route and ECO stages of the top. None of runs 1, 3, 4 and 5 met it.

North ports
-----------

With the overflow gone, run 1's worst paths were the north ports:

::

   slack ps  depth  startpoint               endpoint
      -98.4      4  miss_ready               u_miss_arbiter.u_out_gate.u_icg/ENA
      -23.9      9  miss_data[33]_reg/CLK    miss_data[33]
      -22.9      1  bank_credit[8]           u_slice2/bank_credit[0]

The miss arbiter and its output register stand in the spine at y = 200 to
250 um, fed by the four slices, while the miss pins are on the north edge.
``miss_ready`` arrives 472 ps into the cycle and ran 180 um down the spine
to the output gate's enable. The gate is clocked 236 ps before its
registers, and the output register's data path from the slots had only
22.7 ps to spare, so the register could not move north either. The fill
registers had the same problem the other way (``fill_bank[3]`` into
``slice_fill_valid[1]_reg`` -28.4 ps in run 3).

Three changes followed, judged one at a time:

- Run 3, on run 1's placement: where every leaf below a clock gate is
  early, the delay that the leaves share goes in front of the gate
  (flow/pnr/top_clock.tcl). It put 36 buffers in front of 28 gates, and the
  leaf and gate delay buffers fell from 899 to 529. The miss arbiter's gate
  was clocked only 5 ps later, since one of its leaves was within 40 ps of
  the target, and its enable path read -69.5 ps.
- Run 4: a two-place output stage at the miss pins (rtl/top/north_miss_output.sv)
  and a second fill register stage (design review, seventh round). The
  enable path moved to the new gate and still read -100.4 ps: global
  placement put the new skid at y = 300 um, and the enable's OA21 with it,
  so ``miss_ready`` ran down the spine and back.
- Run 5: the fill copy beside each slice, and the output stage's and the
  fill pin registers' 97 flops and gates fixed in rows at the pins while
  global placement runs (flow/pnr/place_pavia_tex.tcl). A region for them
  instead made global placement diverge (``GPL-0304``).

Run 5's worst paths:

::

   slack ps  depth  startpoint               endpoint
      -44.1      1  bank_credit[12]          u_slice3/bank_credit[0]
      -27.6      4  texel_credit             u_record_queue.credit_returned_reg/D
      -25.1      1  quad_desc[6]             u_desc/quad_desc[6]
      -22.5      0  u_desc/clk               u_slice0/req_data[178]
       13.3      3  miss_ready               u_miss_output.u_out_gate.u_icg/ENA
       17.7     21  u_miss_arbiter.pointer[0]_reg/CLK  arbiter_data[32]_reg/D

.. list-table:: global route of the top
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - cells
     - miss_ready to the output gate (ps)
   * - 1
     - -98.4
     - -262.3
     - -88.6
     - 0
     - 24,310
     - -98.4
   * - 3
     - -69.5
     - -796.7
     - -25.8
     - 0
     - 23,871
     - -69.5
   * - 4
     - -100.4
     - -341.8
     - -57.2
     - 0
     - 24,124
     - -100.4
   * - 5
     - -44.1
     - -377.6
     - -84.6
     - 0
     - 24,500
     - +13.3

Hold is not repaired at the top's global route.

Shared output stage and soft channels again
-------------------------------------------

The new output stage repeated the arbiter's own output register and skid
line for line, so the arbiter now ends in an instance of the same module.
The bench gives the same figures and cycle counts (0.805, 3,817 cycles),
coverage reads 99.79% of lines and 99.51% of branches, and the mutant run
catches 27 of 30 and 19 of 20 with the same survivors. The tool's proofs of
the survivors were ended by the out-of-memory killer again.

Run 6, on that netlist with the hard channel blockages, stopped in the
legalizer of the global-route stage:

::

  [INFO DPL-0035]  wire14706
  [INFO DPL-0035]  wire14705
  [INFO DPL-0035]  wire14704
  [ERROR DPL-0036] Detailed placement failed.

The three are repeaters that repair put at y = 296.2 um and x = 165.7 to
246.1 um, along a net that runs east in the channel between ``u_slice0``
and ``u_slice1``, under the hard blockage and over 27 um from any open row.
Repeaters of nets along a channel belong there, and the later stages'
scripts are shared with the partitions, so the hard blockages were taken
out again. The cells left over a block are still moved out before the
placement stage's legalization.

Run 7, soft channels as in the floorplan, with the layer adjustments and
the anchored north ports, reached global route without overflow:

::

  setup worst (ss)       -50.4 ps
  setup TNS (ss)         -1956.9 ps
  hold worst (ff)        -418.8 ps
   -50.4      7  core_rst_reg/CLK                       u_slice0/rst
   -45.4     23  u_miss_arbiter.slot_valid[2]_reg/CLK   arbiter_data[33]_reg/D
   -41.7      8  u_record_queue.edge_data[105]_reg/CLK  u_record_queue.entries[1932]_reg/D

The hold figure is a clock net of the record queue's edge gate. At FF its
registers are clocked 519 ps after the spine registers that feed them,
since the gate's node buffer drives a net of 305 ps and its leaf one of
124 ps on the global routes. Run 5 had the same class at -84.6 ps. The
tree stage's estimates do not see it.

.. list-table:: global route of the top, shared output stage
   :header-rows: 1

   * - run
     - channels
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - cells
   * - 6
     - hard
     - stopped in the legalizer after repair
     -
     -
     - 0
     -
   * - 7
     - soft
     - -50.4
     - -1,956.9
     - -418.8
     - 0
     - 24,904

What failed or went unchecked
-----------------------------

- The port paths into the blocks move between runs by up to 37 ps with no
  change on their route. The stage reads its SDC before the global-route
  parasitics, so the port budgets count from the register that was nearest
  the mean clock arrival with placement parasitics. On run 5 that is
  ``u_record_queue.entries[817]_reg/CLK``, whose late arrival at global
  route is 909.0 ps, while the registers' mean of early and late is 844.4
  ps. Sign-off reads its SDC after the parasitics, so these figures are not
  its. ``bank_credit`` into the slices (-44.1 ps) and ``quad_desc`` into
  ``tex_desc`` (-25.1 ps) stay open until a run reads them that way.
- The views of ``tex_desc`` are from its routed database before its ECO
  stage, so none of these figures is final.
- Nothing was routed in detail, and neither hold nor the scan chains were
  judged past the stitch stage.
- The record queue's edge gate clock net (-418.8 ps of hold at FF in run 7)
  is open, and so are the arbiter's slot-to-output paths (-45.4 ps) and the
  core reset into ``u_slice0`` (-50.4 ps) of run 7. Runs 5 and 7 differ in
  the channels and in the arbiter's netlist, so which change moved these is
  not settled.
- With the SDC read after the global-route parasitics (a script of our own
  on run 5's database), ``bank_credit`` into ``u_slice3`` reads -27.7 ps
  and ``u_desc`` into ``u_slice0/req_data[178]`` -22.5 ps, with hold into
  the slices' ``bank_credit`` at +16.4 ps at FF. The slice takes
  ``bank_credit`` at 663 ps, which leaves the top 50 ps, while the top's
  pin and port buffer take 41 ps and its clock to the slices, about 500 ps
  at SS, carries 5% of derate each way that the input delay's reference
  register does not get back as reconvergence credit (0.0 in the path
  report). Setup and hold of these pins are both within 30 ps, so skewing
  the slices' clocks does not fit. The budget between the slice and the top
  is open. On the signed-off slice itself (twelfth database, its own SDC,
  a script of our own), ``bank_credit[0]`` passes four buffers, about 110 ps,
  before its register ``g_bank[0].u_bank.u_output.credit_in_reg``, with
  +10.4 ps of slack, and ``bank_credit[2]`` +39.9 ps, while banks 1 and 3
  have +81 ps. Credit registers kept at their pins inside the slice would
  give the top that time, but need a new slice database.
