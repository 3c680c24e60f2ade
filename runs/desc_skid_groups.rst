tex_desc: grant counts, skid groups and an open clock gate
============================================================

At global route of efaf9f9 (runs/desc_windows.rst) the worst paths of
``tex_desc`` were the sum of the four windows' grant counts into
``evt_lines`` (-128.7 ps, 34 cells), the coalescer's skid select copies into
window 0 (-109.4 ps) and window 0's first slot valid into its own slot
registers (-84.7 ps). The reports showed where the time went:

::

  u_scheduler.g_window[0].u_window.head[0]_reg/QN   73.5   535.2
  load_slew52086/Y (BUFx4f)                          34.2   569.5
  wire52085/Y (BUFx2)                                37.4   606.8
  wire52084/Y (BUFx2)                                32.9   639.7
  ...
  u_coalescer.g_skid[6].held_reg/QN                  78.8   550.7
  place42161/Y (BUFx3)    fanout 7                   27.8   604.2
  place42160/Y (BUFx5)    fanout 15                  39.4   643.6
  place42159/Y (BUFx6f)   fanout 17                  42.7   686.3

- The grant-count sum crossed the partition from window 0 to the
  ``evt_lines`` register in the grant cycle.
- Each of the nine skid select copies drove 106 selects through four buffer
  levels (135 to 150 ps) before the compaction.
- Window 0's first slot valid (``head[0]``) also drove the accept in the
  middle of the partition, and the repair buffers of that net stood in the
  window's own grant path.

Changes
-------

Commit bb0a67e registered each window's grant count beside the window, so
``evt_lines`` sums four registers one edge later, cut the skid into 35
groups of at most 27 bits, each with its own select copy, and gave the
accept copies of each window's holding valid, slot valid and second-group
registers. Bench figures stayed at 0.808 quads a cycle, hit latency 14 and
credit latency 2. The growth of ``tex_desc`` went from 1.26 to 1.23, since
synthesis grew to 79,227 cells and 9,911 um2 and a growth of 1.26 gave a die
of 84.132 x 395.010 um, over the die goal.

The design review's fourth round (doc/design_review.rst) then found that
synthesis had merged every copy into its original (R20), because only the
copy carried ``(* keep *)``, and that ``evt_lines`` could wrap 16 requests
of one cycle to 0 (R21). A further change put ``keep`` on the originals
too and widened ``evt_lines`` to 5 bits (commit 3b88dce).

An open clock gate pin
----------------------

The first global route of bb0a67e read -196.0 ps. Its tree stage had ended
with:

::

  clock balance pass 1: 1004 leaf nets, mean arrivals -inf to 543.6 ps
  ...
  clock balance pass 10: 1004 leaf nets, mean arrivals -inf to 543.6 ps
  clock balance: 2146 buffers inserted

The tree builder had cloned the hold gate of ``u_layers`` and left the
clock pin of window 0's ``g_hold[1]`` gate unconnected. Its 94 registers
were unclocked (301 unconstrained endpoints at global route), and the leaf
balancing put a buffer in front of that leaf in each of its ten passes.
Floorplan, scan, placement and stitch databases had every gate pin
connected. The tree stage now joins an open gate pin to the net of the
nearest gate on the same tree and stops on an open register clock pin, and
the leaf balancing stops on a leaf without an arrival. On the database with
the open pin, the balancing failed as it should:

::

  GUARD ERROR: clock balance: a leaf net has no clock arrival (-Inf)

and with the join in front of it:

::

  cts: open clock pin of u_scheduler.g_window\[0\].u_window.g_hold\[1\].u_gate.u_icg joined to clknet_leaf_21_clk
  cts: 1 open clock gate pins joined

The tree of ``tex_slice`` has no open pin (checked on its tree and routed
databases), so its stage gives the same result.

.. list-table:: ``tex_desc`` at global route, SS with global-route parasitics
   :header-rows: 1

   * - figure
     - efaf9f9, coalescer at the middle
     - bb0a67e, gate pin open
   * - worst setup (ps)
     - -128.7
     - -196.0
   * - setup TNS (ps)
     - -30,169.1
     - -34,552.0
   * - worst hold (ps)
     - -0.1
     - -3.0
   * - unconstrained endpoints
     - 0
     - 301
   * - leaf balancing buffers, hold buffers
     - 967, 5,097
     - 2,146, 6,977
   * - utilization
     - 55.9%
     - 57.9%

With the gate pin joined, the balancing needed six passes (mean arrivals
382.0 to 543.6 ps, 2,082 buffers) and inserted 6,989 hold buffers. Its
global route was stopped after 30 minutes in hold repair, when the review's
two faults called for a new synthesis.

With both fixes (3b88dce)
-------------------------

Synthesis of 3b88dce gave 79,391 cells, 10,604 flops and 9,935 um2, and the
die 83.484 x 391.770 um (32,706 um2). Its tree had no open gate pin. One
leaf of three pins stood at 558.1 ps, 20 ps after every other leaf, and the
balancing moved the other 1,004 leaves toward it: 2,591 buffers and 6,525
hold buffers. Its global route was still removing overflow after 25 minutes
and was stopped. The balancing now takes its target from the arrival that
99.5% of the register pins meet (536.9 ps here) and leaves the leaves past
it as they are:

::

  clock balance pass 1: 1005 leaf nets, mean arrivals 392.5 to 558.1 ps, target from 536.9 ps
  clock balance: leaf left late net44147, 3 pins, 558.1 ps
  clock balance: 1779 buffers inserted
  [INFO RSZ-0032] Inserted 6015 hold buffers.

Global route ran 12 extra iterations against overflow and left 6 cells of
vertical overflow (1 each, at y = 144 to 188 um, around the coalescer box),
and read -193.6 ps of setup and -37.6 ps of hold:

- The worst paths were new: ``quad_desc`` into the descriptor SRAMs'
  addresses. The SRAMs joined the tree before the balancing, at the
  registers' median of that moment (455.7 ps), and the balancing then moved
  the mean, from which the input budgets count, to 553.4 ps. The SRAMs were
  clocked 80 to 97 ps early. The tree stage now balances the leaves first
  and joins the SRAMs at the median after it.
- Next came the skid select copies into window 0 and 1 (-174.4 ps). Each
  copy still drives its group through two buffer levels, and window 0 lies
  about 190 um from the coalescer.
- Hold missed on scan-shift hops between the coalescer's skid groups, whose
  gated clocks arrived 81 ps apart at FF (267.8 and 349.0 ps).

.. list-table:: ``tex_desc`` at global route of 3b88dce, SS with global-route parasitics
   :header-rows: 1

   * - figure
     - efaf9f9, coalescer at the middle
     - 3b88dce, balancing target at 99.5%
   * - worst setup (ps)
     - -128.7
     - -193.6 (SRAM inputs), -174.4 (skid selects)
   * - setup TNS (ps)
     - -30,169.1
     - -46,737.1
   * - worst hold (ps)
     - -0.1
     - -37.6
   * - leaf balancing buffers, hold buffers
     - 967, 5,097
     - 1,779, 6,015
   * - cells, utilization
     - 104,594, 55.9%
     - 109,489, 57.6%

SRAMs joined after the balancing
--------------------------------

With the balancing first, the SRAMs joined at the median after it (502.8
ps at SS) and were clocked at 521.9 to 541.3 ps, against 468.3 to 502.9 ps
before. Global route left 9 cells of overflow (around x = 44 to 71 um, y =
333 to 349 um, and two at the west edge at y = 214 um). Hold repair at
global route took 40 minutes for 653 endpoints.

.. list-table:: ``tex_desc`` at global route of 3b88dce
   :header-rows: 1

   * - figure
     - balancing target at 99.5%
     - SRAMs joined after the balancing
   * - worst setup (ps)
     - -193.6
     - -219.3
   * - setup TNS (ps)
     - -46,737.1
     - -48,588.6
   * - worst hold (ps)
     - -37.6
     - -13.9
   * - ``quad_desc`` into the descriptor SRAMs (ps)
     - -193.6
     - -157.3
   * - leaf balancing buffers, hold buffers
     - 1,779, 6,015
     - 1,775, 6,981
   * - cells, utilization
     - 109,489, 57.6%
     - 110,743, 57.9%

The worst path now runs from a skid select copy into window 0:

::

  clock network delay (propagated)                 558.5   u_coalescer.g_skid[3].held_reg/CLK
  u_coalescer.g_skid[3].held_reg/QN                 88.8   647.4
  place41952/Y (BUFx5)    fanout 14                 53.8   701.2
  place41951/Y (BUFx3)    fanout 10                 49.0   750.2
  place41950/Y (BUFx3)    fanout 16                 58.9   809.1
  ...
  clock network delay (propagated)                 463.0   window 0 word register (capture)

- The launch register is clocked 95 ps after the capture register at global
  route, while the balancing, on placement estimates, put every leaf within
  50 ps of its target. The gated leaves of window 0 come out early once the
  clock wires are routed.
- Each skid select copy still drives three buffer levels (162 ps).
  Synthesis folds the 2:1 select of each bit into the compaction's AND-OR
  terms, so a copy reaches every slot term of its bits, not one mux a bit.
  The 35 groups did not cut that fanout, and the compaction is the same
  depth as before.

This is the third change aimed at the coalescer-to-window paths (window
boxes, coalescer at the middle, skid select groups), and the partition reads
worse at global route than at efaf9f9 (-128.7 ps). It was not routed. What
the reports point to next: balance the tree on global-route parasitics, or
give the windows' registers a later clock than the coalescer's, and keep
the offered word's select out of the compaction (a registered select of the
compacted group, or the compaction into the windows).

A detailed route of that database
---------------------------------

To have a routed ``tex_desc`` of the RTL that the top now instantiates
(``evt_lines`` is 5 bits wide), its global-route database above (-219.3 ps,
9 cells of overflow) was sent to detailed routing on eight threads. The
first pass left 41,116 violations, against 24,489 on the routed database of
a2bc030, and the router held 35 GB:

::

  Completing 100% with 41116 violations.
  [INFO DRT-0195] Start 1st optimization iteration.
  Completing 80% with 25043 violations.
  elapsed time = 00:28:24, memory = 35032.22 (MB).

It was stopped after 56 minutes, in its first optimization pass. At that
size it left no memory for the slice's route beside it, and with -219.3 ps
at global route it would not have met the flow's rule for a detailed route
(no overflow and timing nearly met).

Leaves balanced on the global routes
------------------------------------

The first of the two remedies above was tried in the global-route stage of
``tex_desc`` (flow/pnr/groute_tex_desc.tcl, commit ac986d6):
after the global route and before the repair, each leaf whose registers
arrived more than 50 ps before the arrival of 99.5% of the register pins
got a buffer of its driver's size, and the new nets were routed
incrementally. The stage started from the tree database of 3b88dce above.

::

  routed clock balance pass 1: 1005 leaf nets, mean arrivals 498.7 to 574.2 ps, target from 571.3 ps
  routed clock balance pass 2: 1005 leaf nets, mean arrivals 517.1 to 596.0 ps, target from 565.2 ps
  routed clock balance: 355 buffers inserted

The first try stopped with a crash in ``Opendp::pointOffMacro`` from
``insert_buffer``, since the legalizer had not been set up in that
session. A ``detailed_placement`` ahead of the first pass (no cell moved)
set it up.

.. list-table:: ``tex_desc`` at global route of 3b88dce
   :header-rows: 1

   * - figure
     - SRAMs joined after the balancing
     - and leaves balanced on the global routes
   * - worst setup (ps)
     - -219.3
     - -232.0
   * - setup TNS (ps)
     - -48,588.6
     - -83,297.9
   * - worst hold (ps)
     - -13.9
     - -49.9
   * - cells, utilization
     - 110,743, 57.9%
     - 112,003, 58.4%

It made every figure worse. The skid select registers of the coalescer
stand behind their group clock gates and are among the latest 0.5% of the
register pins (579.8 ps at SS), which the target leaves alone, so the
balancing moved the earlier leaves up toward 565 ps but not the launch. The
worst path still runs from ``g_skid[25].held`` into window 0 (launch 579.8
ps, capture 468.0 ps at the early derate), and its data path alone is about
1,024 ps: the select through the compaction's AND-OR terms to an OR4, and
then about 250 ps of buffers and wire to window 0, one stage of which takes
141.8 ps. With no skew at all it would still miss by more than 100 ps. The
descriptor SRAMs' address inputs fell to -229.9 ps, since their clock moved
with the leaves around them. Hold repair at the end of the stage met
-121.3 ps on a scan input and stopped at -51.8 ps.

The stage was taken out of the flow again. This is the fourth attempt at
the coalescer-to-window paths, and the class stays open: the data path
itself is longer than the cycle, and closing it needs the compaction out
of the select path or a shorter way to the windows, which is an RTL change.
