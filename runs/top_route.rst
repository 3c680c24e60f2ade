Top route
=========

We took ``pavia_tex`` from synthesis through global route with the make flow
in a build folder of its own, against the routed views of ``tex_slice`` and
models of ``tex_desc`` written from its clock-tree database. Setup is read at
SS and hold at FF, with 5% OCV and 28/5 ps uncertainty. The slack in the
tables below is that of the global route stage report, read on the global
routes.

The run before this one had reached global route without overflow, but with
-539.5 ps of setup on the scan chains and a first detailed-route pass of
15,277 violations. Runs of the same tree against the clock-tree models of
both partitions had read -517.4 ps at global route with 209 of overflow.

Cause
-----

- Port buffers. The 704 bank pins and 214 quad pins stood half a micron
  from a block edge, with no row between, so their nets stayed plain wires,
  against the port buffer that every switching port needs. The bank pins of
  a slice stand 0.096 um apart, and no row within 10 um could take 176
  buffers.
- Scan chains. The stitch cut the top's ``clk`` flops into two lanes side by
  side, each running the length of the die. A lane steps from the record
  queue in the north strip to the counters in the south strip, and that wire
  detours around the blocks (-539.5 ps at global route).
- Clock repeaters. The long branches along the strips were repeated with
  SLVT buffers, which scale less from FF to SS than the tree's LVT buffers.
  With the wire delay, which does not scale, the register behind
  ``texel_credit`` at the far end of the north band was clocked 114 ps
  before the mean at SS and 100 ps after it at FF (placement estimate).
  Hold repair at that input then broke setup, and -36.3 ps of hold stayed.
- Clock gate enable. ``miss_ready`` reaches the enable of the miss arbiter's
  skid gate through two gates, while the gate's clock comes a gate and a
  root buffer before its registers.

Fix
---

- Floorplan. A port band of rows, 4.644 um wide, stands between ``u_desc``
  and the west edge and between the slices and the east edge (the floorplan
  note, section Top arrangement). Band rows more than 3 um from every quad
  or bank pin are removed. The die grows from 266.004 to 275.292 um wide, an
  outline of 1.437:1. Each of the 958 ports on block nets gets a BUFx2 in
  the nearest row after the tree.
- Scan. The top's ``clk`` lanes are stacked along the long side. Chain 20
  starts and ends at the south pins and chain 21 at its pins on the north
  edge above the spine.
- Clock. The branch repeaters are LVT, the tree's own flavour.
- RTL. The skid register of the miss arbiter loads on every push and is
  read only while ``skid_valid`` is 1, so its gate enable is ``push`` alone.
  ``signoff run --only bench,coverage,mutants`` passes on it: 16 bench items
  (0.808 quads a cycle, hit latency 14, credit latency 2), 2 of 481 line
  and branch points uncovered, and 27 of 30 mutants caught over all modules
  and 19 of 20 in control logic.

Results
-------

.. list-table:: make flow, global route
   :header-rows: 1

   * - figure
     - before
     - bands and stacked chains
     - and LVT repeaters
   * - die (um)
     - 266.004 x 395.550
     - 275.292 x 395.550
     - 275.292 x 395.550
   * - setup WNS / TNS at SS (ps)
     - -539.5 / -809.6
     - -29.8 / -30.5
     - -0.4 / -0.4
   * - hold WNS / TNS at FF (ps)
     - -10.6 / -752.5
     - -36.3 / -51.8
     - -29.2 / -47.0
   * - overflow
     - 0
     - 0, after 10 extra iterations
     - 0, after 11 extra iterations
   * - hold buffers, clock tree and global route
     - 3,002 and 243
     - 2,256 and 129
     - 2,816 and 3
   * - cells
     - 24,728
     - 26,037
     - 26,552

With LVT repeaters the tree's latency grows by about 60 ps at SS. The one
setup path left is ``miss_ready`` into the enable of the miss arbiter's
output gate (-0.4 ps, three gates), followed by ``quad_v[85]`` into
``u_desc`` (+1.5 ps, through the port buffer). The register behind
``texel_credit`` still comes 73 ps before the mean at SS and 107 ps after it
at FF (placement estimate), and its hold (-29.2 ps) is the one left above
3 ps. Three record-queue paths read -2.0 to -2.9 ps. The congestion map
(runs/pavia_tex_route.png) is hot only in the north strip over ``u_slice0``,
in the spine beside it and in the south strip under ``u_slice3``, and every
layer is under 17% used.

The clock balance of the tree stage, on its own estimate of the clock wires
on M5 (registers' mean, block pin plus the midpoint of the model's clock tree
paths):

.. list-table:: clock arrival, registers' mean (ps)
   :header-rows: 1

   * - sinks
     - SS
     - FF
   * - top registers
     - 760.5
     - 438.8
   * - ``u_desc`` registers
     - 750.5
     - 451.2
   * - ``u_slice0`` registers
     - 758.8
     - 442.4
   * - ``u_slice1`` registers
     - 761.9
     - 440.7
   * - ``u_slice2`` registers
     - 756.3
     - 435.8
   * - ``u_slice3`` registers
     - 753.2
     - 437.6

A block's registers are its pin arrival plus the midpoint of its model's
clock tree paths. The blocks meet the top's registers within 10 ps at SS and
13 ps at FF. The tree stage's own repair read -109.9 ps of setup on the
output gate enable before repair and -9.8 ps after, and -7.7 ps of hold
after 2,816 hold buffers.

Two other netlists were tried for the gate enable and not kept. With the
output register loading through an enable instead of its gate, ``miss_ready``
reached 40 register inputs through 11 gates and buffers, and those registers
were clocked 120 ps before the mean at SS, so global route read -48.0 ps over
40 endpoints. With the enable written as a late select, synthesis folded it
back into the same enable, and that placement left a 601 ps wire on the path
and 291 of overflow on M5 and M7 (-522.4 ps). Both passed the bench and
coverage.

The shift simulation of the sign-off scripts passes on the netlist written
from the stitched top together with stitched netlists of both partitions,
so all 23 chains shift end to end. The floorplan check of the stitched top
passes its chain rules (2,115 and 2,116 flops on ``clk``, 91 on
``reg_clk``) and fails only where it still wants ``u_desc`` flush with the
west core edge and the slices flush with the east one.

Tool lines:

::

   floorplan pavia_tex: die 275.292 x 395.550 um, 13353 cells 2019 um2, macros 87897 um2
   scan stitch pavia_tex: 4322 flops in 3 chains of 91 to 2116, 6 synchronizers, 6607 um of chain wire
   port buffers on block nets: 958
   CHECK scan_shift PASS pavia_tex 23 chains, 46610 flops, longest 2175

Detailed route
--------------

The first pass of the detailed route took 54 minutes at four threads and
left 14,929 violations, nearly all on M2 and M3 (metal spacing 5,112,
end-of-line keep-out 2,470, shorts 1,932), much as before the bands. The
second pass had brought them to 13,157 after 20% of its work and 20
minutes, so it was stopped, and the top has no routed database.

.. list-table:: first pass of the detailed route
   :header-rows: 1

   * - violation
     - M2
     - M3
     - M4
     - other layers
   * - metal spacing
     - 2,423
     - 2,689
     - 762
     - 326
   * - end-of-line keep-out
     - 1,929
     - 541
     - 483
     - 88
   * - short
     - 1,104
     - 828
     - 265
     - 232
   * - end of line
     - 243
     - 107
     - 291
     - 42
   * - cut spacing
     - 0
     - 0
     - 0
     - 468
   * - recheck
     - 973
     - 774
     - 294
     - 67

The violations lie where the cells crowd. In bins of 5 x 5 um the cell area
over the row area reaches 0.88 in the spine beside ``u_slice0`` and 0.81 in
the north strip over it, and 116 of 686 bins exceed 0.6, against a
placement density of 0.62. Of the 3,311 hold buffers at global route, 3,109
drive only scan inputs, where a chain steps between two leaves of the tree,
and they add 227 um2 mostly to the record queue.

Commands
--------

The partitions' views stand in ``build/h_top/tex_desc`` and
``build/h_top/tex_slice`` and are held as they are::

   views="tex_desc/tex_desc.lef tex_desc/tex_desc.ss.lib tex_desc/tex_desc.ff.lib \
     tex_slice/tex_slice.lef tex_slice/tex_slice.ss.lib tex_slice/tex_slice.ff.lib"
   make BUILD=build/h_top NUM_CORES=4 $(for f in $views; do echo -o build/h_top/$f; done) \
     groute-pavia_tex route-pavia_tex
   make BUILD=build/h_top SIGNOFF_STAGE=4_stitch \
     SIGNOFF_NETLIST_tex_desc=<stitched tex_desc netlist> \
     SIGNOFF_NETLIST_tex_slice=<stitched tex_slice netlist> signoff-scan-shift-pavia_tex
   signoff run signoff/pavia_tex.toml --only bench,coverage,mutants --out build/h_top/verif

The detailed route was stopped in its second pass, so the final stage did
not run. Its GDS merge also needs a ``tex_desc`` GDS, which ``tex_desc`` has
not written yet.

Route against the partitions' final views
-----------------------------------------

The top ran again against the views written from the partitions' final
databases (``tex_desc`` routed, ``tex_slice`` after its second route, one
corner a session). Eight threads, flow of commit cb71368.

Placement density 0.45, tried and dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To spread the record queue over the whole north strip, the top was placed
at a density of 0.45. The placement itself reached a worst 5 um bin of 0.63
before the tree, against 0.88 at global route before. Three things then
went wrong:

- The tree stage's hold repair ran out of buffers (``RSZ-0060``) with 3,263
  endpoints failing at first, -87.6 ps worst, nearly all scan inputs of the
  record queue. The chains were stitched by place, and the spread queue put
  neighbouring flops on different leaves, often gated and ungated ones.
- The placer put record-queue flops into the east port band beside
  ``u_slice0``. The port buffers of the tree stage then filled those rows,
  and six flops found no legal site within the legalizer's window.
- Global routing did not converge. The report without extra iterations
  showed 801,000 of overflow over ``u_slice0``, from nets and clock nets
  between the spine, the east band and the north strip that have no
  horizontal capacity over a block. Blockages over the bands during
  placement, hard and then soft, left two repair buffers without a legal
  site, and with the soft ones the global placer reported divergence.

The density went back to 0.62. Two fixes from this attempt stayed:

- Scan order by leaf. Once the tree is built, each top chain is walked
  again leaf net by leaf net, nearest first, with its first and last flop
  kept (doc/floorplan.rst, Scan chains). Hops between leaves fell from 3,157
  to 568, and the chain wire grew from 6.5 to 13.4 mm. The tree stage then
  needed 822 hold buffers for 733 failing endpoints and met hold at +8.0
  ps, against 2,816 buffers at -7.7 ps in the run before.
- The tree stage legalizes the top with a window of 1,000 sites and 200
  rows, so that a cell pushed out of a port band can reach the strips.

Global route
~~~~~~~~~~~~

Global routing needed 37 extra iterations to reach zero overflow, against
11 before. The final abstract of ``tex_desc`` closes M1 to M6 over the
whole block, where the clock-tree view used before closed less, so the
spine and the north strip carry what used to cross ``u_desc``.

The repair at global route read -343.2 ps of setup on two scan hops between
the strips (scan inputs are timed at the core clock in the flow, since
``scan_en`` is free there) and 557 hold endpoints at up to -258.4 ps. The
global routes of the tree detour around the blocks, and the hold repair ran
20 minutes without ending an iteration. Both repairs are now off for the
top at global route (flow/config.mk), and it goes to detailed routing with
the repair of its tree stage.

::

   level                  pavia_tex
   setup worst (ss)       -404.3 ps
   setup TNS (ss)         -6110.2 ps
   hold worst (ff)        -27.6 ps
   hold TNS (ff)          -867.6 ps
   unconstrained ends     0
   cells                  24278
   cell area              3157.9 um2

The two worst setup paths are the scan hops; sign-off times scan inputs
only in the ``shift`` mode. The rest are the request inputs of
``u_slice0`` (-89.6 ps), whose arrival the routed ``tex_desc`` sets, and
three ``quad_desc`` inputs of ``u_desc``.

Detailed route
~~~~~~~~~~~~~~

On eight threads the first pass ended at 15,638 violations in 27 minutes
(mostly metal spacing and end-of-line keep-out on M2 and M3, as before),
and the second at 2,880, where the run before this one had 13,157 at 20%
of its second pass. The third pass was at 2,772 after 30% when the
kernel's out-of-memory killer ended it (9.1 GB), as two partition sign-off
runs had started beside it. The route was started again from the global
route on 14 threads. The passes then read the same counts as on eight
threads, and went on:

.. list-table:: top detailed route, violations after each pass (14 threads)
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 15,638
     - 2,880
     - 2,471
     - 319
     - 67
     - 39
     - 37
     - 0

The eighth pass ended at 0 violations: 2 hours 10 minutes on 14 threads,
26.6 GB at peak. Fill and the GDS, with the partitions' GDS merged,
followed (``make final-pavia_tex``). The final stage renamed 1,303 nets
that carried a buffer's name, and the GDS rule now lists the partitions'
GDS ahead of the stage rules, since the first merge left both blocks empty.
Extracted (final stage report, pavia_tex_route.txt):

::

   level                  pavia_tex
   setup worst (ss)       -260.4 ps
   setup TNS (ss)         -7762.6 ps
   hold worst (ff)        -3.4 ps
   hold TNS (ff)          -3.4 ps
   unconstrained ends     0
   cells                  24278

The two worst setup paths are the scan hops between the strips, timed at
the core clock only in the flow. The functional misses are the request
inputs of ``u_slice0``, to -108.3 ps, which the late request outputs of
``tex_desc`` set. No ``signoff run`` of the top was made in this session,
so flat timing, the skew across levels and the flat clock slew still wait.

Sign-off run
------------

``signoff run signoff/pavia_tex.toml --record`` on this database (flow of
commit 6c82c72, partitions as in their own last runs) gave SIGNOFF FAIL:
20 checks passed, among them equivalence, bench, coverage, mutants, gate
simulation, clocks, power (215.6 mW), routing and DRC (3,470 s, 224 of
1,120 windows). Failed:

::

   FAIL  structure    fail constant_output: 38 constant outputs not listed under [[allow]]
   FAIL  electrical   fail slew/func/SS: 183 pins over; worst port_buffer11833/A 1.13 ns
   FAIL  slack        fail setup/func/SS: -0.26038 ns, u_counters.gen_stall[8].u_stall.low[11]_reg/QN
                      to u_record_queue.entries[905]_reg/SI; 231 of 10002 endpoints miss
                      fail output_setup/func/SS: -0.003242 ns, miss_data[2]_reg/QN to miss_data[2]
                      fail hold/func/FF: -0.003372 ns, u_record_queue.spine_data[122]_reg/QN
                      to u_record_queue.edge_data[122]_reg/D
   FAIL  grid         fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
                      fail connected/VDD: 207 pins and shapes are cut off: u_desc/VDD, u_slice3/VDD, ...
   ERROR ir           error drop/VDD: VDD is not in one piece; see the check grid
   FAIL  crossings    fail unlisted/func: 84 crossings with no [[crossing]] entry:
                      access_addr[9]_reg (reg_clk) to u_reg_core.command_addr[9]_reg (clk), ...
   FAIL  macros       fail supply/tex_desc: u_desc/VSS does not reach the grid of VSS, ...
   FAIL  lvs          fail opens: 2 of 22014 nets open: VDD (u_desc/VDD on M6 at 45.495 10.077 um
                      does not reach place6807/VDD), VSS (...)
   FAIL  levels       fail tex_slice: build/signoff/tex_slice/report.json says FAIL
                      fail tex_desc: build/signoff/tex_desc/report.json says OPEN

The causes, one by one:

- Constant outputs. The 38 bits are bit 13 of each of the 16 bank requests
  and ``miss_data`` bits 41 to 47 (the top bit of the four-bit miss entry
  number, and the spare bits), as in ``tex_slice``, and the 15 line-slot
  bits of texels 0 to 7 that the record queue does not store. They are now
  listed under ``[[allow]]`` with these reasons.
- Crossings. Synthesis names the register front end's registers after the
  top's nets (``access_addr[9]_reg``), which the RTL patterns
  (``*access_addr``) do not match. Each entry now lists both names.
- Supply grid. The top's grid gave each partition its own M7 straps, which
  ended inside the partition's outline, and the core grid's M7 straps
  stopped at the partitions' halos. Every partition with its straps was an
  island, and no level pin fed the top. ``check_power_grid`` on the
  floorplan with M7 pins showed the same: all five partitions unconnected.
  The fix is in the floorplan's grid script: the top's M7 straps belong to
  the core grid and run over the whole die as its supply pins, and the
  partitions' grid only places the M6 to M7 vias. On the top's floorplan
  this gives 26 full-height straps a net, and ``check_power_grid`` finds no
  unconnected shape or instance. The top's database was placed and routed
  on the first grid, so the ECO stage builds the new grid on it before it
  routes the top again (below).
- Slack and slew at the top. Repair at global route is off for the top, so
  its long scan nets (183 pins over the slew limit, worst behind the
  ``scan_in`` port buffers) and two scan hops between distant clock leaves
  (-260 ps and -196 ps, through 40 small wire buffers) stay as placed. The
  u_slice0 request inputs miss by up to -108 ps, set by ``tex_desc``'s
  late request outputs.
- Levels. The slice's last whole run said FAIL only because two pending
  rows had nothing left under them; those rows are removed, and the slice
  needs a new run to say OPEN.

ECO stage
---------

The top now goes through the ECO stage as well, on its routed database
(``make -o build/pavia_tex/6_route.odb eco-pavia_tex``, 8 threads, so that
the partitions' new views do not start the top again from its
floorplan). The first tries stopped in global routing: the incremental
route on GRT-0703, then a full route on the old grid on GRT-0183 (heap
underflow on ``clock_branch9410``) in its 28th congestion iteration. The
run that went on, from the stage's log:

::

   eco: 67 buffers removed from scan hops that miss setup
   [INFO RSZ-0034] Found 151 slew violations.
   [INFO RSZ-0038] Inserted 272 buffers in 150 nets.
          0* |  ... |  -345.950 |  ... |    275 | u_record_queue.entries\[905\]_reg/SI
       final |  ... |  -108.258 |  ... |    272 | u_slice0/req_data[197]
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco: 21885 nets to route again
   eco: supply grid built again
   Total          3141671        398813           12.69%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 22173

With the buffer strings gone, slew repair and setup repair buffered the
two scan hops again, and the worst setup path is the ``u_slice0`` request
input that ``tex_desc``'s view sets. The new grid was built on the routed
top and global routing found no overflow. A global route of the same top
with the new grid but before the repair (a probe, not a flow run) ended
with 178 of overflow on M5 and M7 in the spine beside ``u_slice0`` after
50 iterations, where the old grid had reached 0 after 37 in the flow's own
global route. The probe and the run differ by the repair, so what the new
grid costs in the spine is not settled.

Detailed route, violations after each pass:

::

   15,858  3,030  2,500  337  104  54  24  12  12  then 2 for 15 passes, 0 in the 25th

The last two were metal spacing on M2. The route took 4 hours 9 minutes on
8 threads, 22.3 GB at peak, beside the other runs of the session. Fill and
the GDS with both partitions merged followed (the final stage and the GDS
rule run by hand, since make wanted the partitions' ECO stages first).
The stage's extracted report (pavia_tex_route.txt):

::

   setup worst (ss)       -151.4 ps
   setup TNS (ss)         -7592.9 ps
   hold worst (ff)        -2.5 ps
   cells                  24498
   u_record_queue.entries[905]_reg/SI  -151.41 (VIOLATED)
   u_counters.gen_stall[1].u_stall.high[11]_reg/SI  -131.82 (VIOLATED)
   u_slice0/req_data[197] (tex_slice)  -108.13 (VIOLATED)

The two scan hops improved from -260.4 and -196 ps but still miss. On the
wire estimates of the repair they were better than -108 ps; routed and
extracted they read -151.4 and -131.8 ps. Why the routes lost 25 to 45 ps
was not looked into. The ``u_slice0`` request inputs are unchanged, since they are
``tex_desc``'s.

Second sign-off run
-------------------

``signoff run signoff/pavia_tex.toml -j 14 --record`` on the top's ECO
database, with the constant outputs and crossings listed and the pending
rows of the first run:

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   FAIL  grid         fail pending/*: nothing fails under the pending row pavia_tex:grid:*: remove the row
   FAIL  macros       fail pending/supply/*: nothing fails under the pending row pavia_tex:macros:supply/*
   FAIL  lvs          fail pending/opens: nothing fails under the pending row pavia_tex:lvs:opens
   OPEN  electrical   fail slew/func/SS: 133 pins over; worst u_slice0/scan_in[3] 1.061 ns
   OPEN  slack        fail setup/func/SS: -0.14007 ns, u_counters.gen_stall[8].u_stall.low[11]_reg/QN
                      to u_record_queue.entries[905]_reg/SI; 232 of 10002 endpoints miss
                      fail output_setup/func/SS: -0.023002 ns, miss_data[1]_reg/QN to miss_data[1]
                      fail hold/func/FF: -0.006629 ns, u_record_queue.spine_data[138]_reg/QN
                      to u_record_queue.edge_data[138]_reg/D; 4 of 9902 endpoints miss
   FAIL  clocks       fail slew/func/TT: 63.376 ps (at most 60), u_counters.quad_event_reg/CLK
   OPEN  ir           fail drop/VDD: 2.0047 % (at most 1.5), 14 mV at u_slice3 (182.979, 57.669)
                      fail drop/VSS: 1.8047 % (at most 1.5), 12.6 mV at u_slice3 (182.979, 57.285)
                      note: static, with ideal supplies: VDD over its 26 pin shapes on M7

The rebuilt grid is one piece: grid, macros and LVS now pass but for the
rows that the first run needed, which are removed. Equivalence, bench,
gate simulation, mutants, coverage, routing and power pass as before.
What is left:

- Static drop of 2.00% against the top's 1.5% share, at ``u_slice3``,
  with every M7 strap fed as a pin along its length. The slices' current
  reaches their M6 pins through the vias under the 0.544 um M7 straps at a
  10.8 um pitch. Where on that path the 14 mV arise was not examined.
- The scan hops (-140.1 ps), the ``u_slice0`` request inputs (-108.1 ps,
  set by ``tex_desc``), two ``miss_data`` outputs (-23.0 ps) and four
  record queue registers on hold (-6.6 ps), all after the reroute.
- The partitions' ``scan_in`` nets are the top's do-not-touch block nets,
  so slew repair leaves them at up to 1.06 ns.
- One clock pin at 63.4 ps at TT, ``u_counters.quad_event_reg/CLK``.

Each stands in signoff/pending with its figure. DRC passes on the rebuilt
grid (2,295 s, 224 of 1,120 windows), and the levels check is open since
both partitions are OPEN. Verdict: SIGNOFF FAIL, 21 passed; failed:
macros, grid, lvs (the three stale rows) and clocks (the TT pin, now
pending); open: ir, slack, electrical, levels.
