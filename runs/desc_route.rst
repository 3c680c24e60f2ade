Routing tex_desc
================

The first clock tree of ``tex_desc`` went to global routing with 0.25 of
capacity reduction on every layer, and three rounds of 50 extra iterations
did not clear its overflow in 80 minutes. We read the congestion report of
the placed partition, moved the SRAMs, and gave the global router capacities
by layer. The runs below used four threads each, scripts of the working
tree between commits a22524e and the commit that records this run.

Cause
-----

Global routing of the placed and stitched partition with no extra iteration
gives the overflow in one pass, in 11 seconds. Almost all of it is vertical
(M3 and M5). The horizontal layers are nearly idle (M4 19%, M6 2%), since
the partition is 80 um wide and 378 um tall and its nets run north-south.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3              828545        614663           74.19%             0 / 26 / 43726
  M5              800489        403151           50.36%             0 / 28 / 14199
  M6              635040         12310            1.94%             1 /  0 /  1

Binned by location, the overflow lay in the middle band, between 100 and
260 um of height: along the east face of the descriptor arrays, where their
256 data pins leave, and along the east edge between the request windows of
slices 1 and 3. The four SRAMs stood in one column at mid-height, so over
34 of the band's 80 um only M5 was free for vertical wires, and every net
between the north and south halves had to cross that band.

Fix
---

- The descriptor arrays now stand in the north-west corner and the
  layer-table arrays in the south-west corner (``macro_places`` in
  flow/pnr/levels.py), which frees the whole width of the middle band.
- Global routing reduces M2 by half for the pin access of the M1 pins, M3
  and M4 by 0.15, M5 by 0.05 and M6 by 0.1 (``GRT_ADJUSTMENT_tex_desc``).

A wider partition (100.7 um at the same height, 42% utilization) was placed
alongside as a check, and gave less: the overflow moved to the east edge.

.. list-table:: placed ``tex_desc``, global route without extra iterations,
   capacities by layer as above
   :header-rows: 1

   * - floorplan
     - overflow M3
     - overflow M5
     - total
     - wire length (um)
   * - SRAM column at mid-height
     - 19,336
     - 7,840
     - 27,181
     - 942,854
   * - column at mid-height, 100.7 um wide
     - 16,618
     - 6,211
     - 22,839
     - 813,029
   * - SRAMs in the west corners
     - 14,558
     - 3,190
     - 17,750
     - 785,744

With its 30 extra iterations the global router cleared the corner
placement after three of them, at 822,143 um of wire. The same placement
through the router's CUGR mode kept 1,150 of overflow; it was not used
further.

Clock tree
----------

The tree stage now swaps every clock gate to the LVT flavour of the tree
and feeds each SRAM clock pin from its own buffer (doc/floorplan.rst,
section Clock trees of the partitions). With the SRAMs in the corners, the
nearest leaf of ungated registers lay up to 40 um from the descriptor
arrays and was itself a late one, so hung on it they were clocked at
612 ps against a median of 401 ps at SS. Fed by the new rule they are
clocked at 421 and 423 ps, the layer-table arrays at 455 and 447 ps.

We also tried copying every clock gate with more than 64 sinks, one copy
for each group of sinks by location, since a stage gate clocks up to 892
flops over 270 um and its clock pin came 310 ps before them. The copies put
the stall on 139 gate enables across the partition instead of 30, and
repair started from -311 ps at a copied gate's enable, against -148 ps
without copies. The copies were dropped.

.. list-table:: ``tex_desc`` after the tree and its repair (repair log, SS setup, FF hold)
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
     - hold buffers
   * - SRAM column, RVT gates (first clock tree)
     - -71.6
     -
     - remainder unit gate enable
     - 8,028
   * - SRAMs in the corners, LVT gates
     - -12.4
     - -18.3
     - ``rec_valid`` output
     - 6,368

The stage gates' enables were the worst endpoints before repair. The stall
register drives every stage gate's enable through a chain of placement
buffers over the partition's height, and a gate's clock pin comes about
130 ps before the registers. Setup repair took them above the ``rec_valid``
output, but ran for about half an hour on four threads, most of the stage.

Global route
------------

With the corner SRAMs, the tree of the run above and the capacities by
layer, global routing cleared its overflow after four extra iterations.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3              983360        544727           55.39%             0 /  0 /  0
  M5              868128        329956           38.01%             0 /  0 /  0
  Total          3683815       1276181           34.64%             0 /  0 /  0

Setup repair on the global routes then started from -152.8 ps at the
request outputs with 1,119 violating endpoints, and had not ended its first
pass after 40 minutes. It was stopped, and the stage was run again without
it (``GROUTE_SETUP_REPAIR_tex_desc``). The stage report (tex_desc_groute.txt)
reads -127.4 ps of setup and -32,874 ps of TNS at SS and -14.4 ps of hold
at FF, at 95,692 cells and 53.8% utilization. The worst paths run from the
scheduler's slot registers through 20 to 22 gates of grant and crossbar to
``req_data``, whose budget leaves ``tex_desc`` 798 ps after the mean
arrival. After the tree, on placement estimates, no path was worse than
-12.4 ps, so the global routes of these nets are longer than the placer
saw.

Detailed route
--------------

Detailed routing was started on eight threads from this database. The first
attempt was ended by the kernel's out-of-memory killer at 23.6 GB, while
the slice's sign-off run and a CI run shared the machine. The second one
ran alone with the flow and finished with no violation after 17 passes in
about 72 minutes, at a peak of about 27 GB. It stalled in its third pass
(9,296 to 8,952) and then fell quickly. ``check_antennas`` found no
violation.

::

  violations after each pass: 24489 9296 8952 1356 643 418 332 304 139 73 22 10 10 2 2 2 0

Fill, extraction and GDS followed with the flow's final stage
(``make final-tex_desc``). The routed, extracted partition (stage report,
tex_desc_route.txt) reads -189.5 ps of setup and -70,306 ps of TNS at SS,
and -15.9 ps of hold at FF, at 95,692 cells and 53.8% utilization. The
worst paths are the grant-to-``req_data`` paths of the global route, 62 ps
worse on the detailed routes. The timing views were written from the final
database, one corner a session (``make abstract-tex_desc``).

.. list-table:: ``tex_desc``, this run
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
   * - tree and repair (repair log)
     - -12.4
     - -18.3
     - +8.0
     -
     -
   * - global route, no setup repair
     - -127.4
     - -32,874.2
     - -14.4
     - 0
     -
   * - routed, extracted
     - -189.5
     - -70,305.5
     - -15.9
     - 0
     - 0

The next ``tex_desc`` run must close the grant loop to ``req_data`` on real
wires: the worst paths run 20 to 22 gates from the scheduler's slot
registers to the request outputs, whose budget leaves 798 ps after the mean
arrival.

Sign-off run
------------

``signoff run signoff/tex_desc.toml --record`` on this database (flow of
commit a2bc030) gave SIGNOFF FAIL with 22 checks passed. Its failures:

::

   FAIL  structure    5 of 6 items passed, 40 s
           fail constant_output: 12 constant outputs not listed under [[allow]] what = "constant_output": rec_data[28], rec_data[29], rec_data[30], rec_data[31], rec_data[40] and 7 more
   FAIL  mutants      3 of 4 items passed, 320 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  electrical   7 of 13 items passed, 462 s
           fail slew/func/SS: 1244 pins over; worst clkbuf_leaf_24_u_coalescer.skid_clock/A 0.1736 ns (at most 0.1)
   FAIL  slack        29 of 36 items passed, 464 s
           fail output_setup/func/SS: -0.18199 ns (at least 0), u_scheduler.slot_bank[25]_reg/QN to req_data[197]; 558 of 1221 endpoints miss, by 39.95 ns in all
           fail setup/func/SS: -0.12853 ns (at least 0), stall_reg/QN to u_scheduler.slot_bank[27]_reg/D; 675 of 15638 endpoints miss, by 27.13 ns in all
           fail hold/func/FF: -0.015904 ns (at least 0), u_coalescer.skid_word[136]_reg/QN to u_coalescer.skid_word[145]_reg/SI; 33 of 15638 endpoints miss, by 0.175 ns in all
   FAIL  clocks       5 of 10 items passed, 826 s
           fail port_skew/func/SS/clk: 0.12892 ns (at most 0.04715), cfg_data_q[0]_reg/CLK at 0.5243, mean 0.3954; 34 of 1357 port registers over
           fail slew/func/TT: 83.041 ps (at most 60), s10_offset[64]_reg/CLK; 1 of 7500 pins over

Everything else passed: bench (15 items), coverage, equivalence, gate-level
simulation, crossings, LVS, DRC, routing, IR drop, power, parasitics,
constraints and size (69,886 cells after synthesis, within the bound). The
figures went to runs/signoff.csv.

- The constant outputs are bits of the texel record. The coalescer numbers
  lines in the order in which the texels first name them, so texel k's line
  slot is at most k, and the upper slot bits of texels 0 to 4 are always 0.
  They are now listed under ``[[allow]]`` with that reason, so the structure
  check will pass on the next run. It was not run again.
- The two setup misses are the known ones (above). The stall path is new
  on the routed database. The registered stall reaches the scheduler's
  slot registers and every stage gate's enable across the partition.
- The electrical miss is led by the coalescer's skid clock gate. Its ICGx1
  drives the gated net to two leaf buffers alone, at 174 ps of slew. The
  tree stage does not yet size clock gates for the slew limit.
- Five mutants survived at first, and three others were in control logic:
  the second descriptor SRAM's clock, a layer-table address bit above 63,
  the read enable of the first descriptor SRAM, the null flag of the
  scheduler's slots, the descriptor word enable's target test, a remainder
  step's range test, the scheduler's busy in the drain condition and the
  descriptor read-data hold register. The bench now writes descriptors and
  layer entries in both halves of each SRAM, interleaves layer commits with
  descriptor staging words, sends null quads in the hit and stress runs and
  reads ``STATUS`` at every step of a lone quad's passage
  (doc/verification.rst). ``signoff run signoff/tex_desc.toml --only
  bench,coverage,mutants`` then caught 29 of 30 mutants, and 18 of 20 in
  control logic, with 100% line and branch coverage. The three left
  (remainder step range test, scheduler busy, read-data hold) change no
  port behaviour, for the reasons in doc/verification.rst.

The other misses stand in signoff/pending.

A second ``signoff run signoff/tex_desc.toml --record`` on the same
database, after the constant record bits were listed and the bench was
extended, gave SIGNOFF OPEN with 24 checks passed: structure and mutants
pass, and slack, clocks and electrical are open with the figures above,
each a row in signoff/pending.

ECO stage
---------

``tex_desc`` now goes through the ECO stage as well (``make
eco-tex_desc``), on the routed database above. Three attempts stopped
before the run that landed:

- The stage's incremental global route stopped at the first setup move
  with ``[ERROR GRT-0703] No segment was found in the routing that
  connects to the pin position``, on ``tex_desc`` and on the top alike.
  The stage now removes every signal wire and routes globally from
  scratch, since it routes every net again in any case. A global route
  on the database with its wires still in place routed only 242 of the
  top's nets, so the wires go first.
- A first try at splitting the clock nets whose sinks see over 50 ps
  (54 nets, up to three buffers each) made the setup repair start from
  -237.7 ps instead of -194.8 ps, because the launch branches became
  later, and it stopped on GRT-0703 as well. It was dropped; the slew of
  the tree is a matter for the tree stage (below).
- The run after that reached 0 router violations and then stopped on
  ``invalid command name "al_routing_layer_adjustment"``. OpenROAD reads
  its script piece by piece as the run goes on, and the stage's script had
  been edited during the run. Scripts are no longer edited
  while a stage that reads them runs.

The repair on the extracted routes (from the stage's log):

::

   [INFO RSZ-0034] Found 872 slew violations.
   [INFO RSZ-0038] Inserted 856 buffers in 855 nets.
   [INFO RSZ-0094] Found 1373 endpoints with setup violations.
          0* |  ... |  -194.822 |   -25173.7 |   -66105.6 |   1373 | req_data[197]
       final |  ... |   -24.123 |      -24.1 |      -24.1 |      4 | rec_valid
   [INFO RSZ-0051] Resized 2308 instances: 517 up, 0 up match, 0 down, 1791 VT
   [INFO RSZ-0032] Inserted 512 hold buffers.

The setup figures after the repair are estimates: the changed nets are
timed from their pins' places until the reroute.

The clock tree of ``tex_desc`` is the cause of its slew misses, not the
skid clock gate as read before. Each gated branch ends in a BUFx12 that
drives ten to twenty BUFx8 leaf buffers spread over 20 x 70 um, up to 70 um
away, on 100 to 130 um of M3 to M5. The tree builder estimates clock wire
at M5's resistance; on M3 and M4 the leaf buffers' inputs see up to 174 ps
at SS. 44 clock nets are over 50 ps on the flow's extraction. The ECO
stage repairs no clock net, so these stay until the tree stage limits the
spread of a branch or keeps the clock on M5 and M6.
