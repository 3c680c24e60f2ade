Pavia-TEX design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time after the ports were fixed. A
third round reviewed the restructured scheduler of ``tex_desc``, a
fourth the register copies and grant counts that followed it, and a fifth
the coalescer's compaction ahead of its skid. Each
finding below came with a failing case worked through the plan or the RTL.
The plan was changed for each finding of the first two rounds, and the last
column names the test or run that covers it. Run names are the testbench's
plusargs, described in the verification note.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 8 credits a bank and a 10-cycle credit loop, a stream of
       one-line hit quads on one bank runs at 0.73 to 0.89 quads a cycle
       instead of one.
     - high
     - 12 credits a bank, the data bank's queue depth; the loop is derived
       in the plan, section Credits.
     - ``case=peak`` (``peak_quads_per_cycle`` must be 1.0), ``case=hits``
       (``credit_latency_cycles`` at most 4)
   * - R2
     - Stage 2 finds a blocking condition after the registered ``req_ready``
       has already let two more lines in, so a line is overwritten. Nothing
       stopped the quads behind a group that was not fully granted.
     - high
     - Two-entry skid behind each bank input register with the tag data
       held; registered stall in ``tex_desc`` with skid registers, SRAM data
       captured, ``quad_ready`` a register.
     - ``case=stress_a``, ``case=stress_b``; bank pipeline model in Murphi
   * - R3
     - Wrapping u = -32768.0 by a level size of 3 needs a 16-bit quotient,
       about 4 ns at SS in RVT, which does not fit two stages.
     - high
     - A four-stage remainder unit once the final level is known (edges 4
       to 7), reflect and clamp in its last stage, a fifth stage allowed
       within the latency bound.
     - ``case=edges``; ``case=hits``; placed slow-corner timing of ``tex_desc``
   * - R4
     - Two quads that read different words of one line send requests that
       differ only in the quad tag, so the data bank cannot tell which bytes
       each texel needs.
     - high
     - A texel record a quad (line number and byte offset of each texel,
       fractions after any level fallback) with its own 12 credits.
     - every run checks each record against the model
   * - R5
     - A way whose fill has left but whose waiters still wait for credits is
       chosen for a new miss, and the new fill overtakes the old waiters,
       which then read the new line.
     - medium
     - The way stays pending until the entry is freed; each bank sends
       everything through one output register in the order in which its tag
       state changed.
     - message model in Murphi; ``case=stress_a``, ``case=stress_b``
   * - R6
     - ``reg_rst_n`` at minimum length during a draining mode write: the
       front end forgets the access, takes the next one, and the core's late
       acknowledge is taken as that access's.
     - high
     - The core copies the access when it accepts it and exports a busy
       level; after its reset the front end takes no request until busy and
       acknowledge are low.
     - ``case=reset_core``, ``case=reset_register``, ``case=reset_both``
   * - R7
     - ``rst_n`` alone with misses outstanding: a fill from before the reset
       completes a new miss that reused the entry, and old credits add to
       the reset count.
     - high
     - ``rst_n`` is the core reset of the whole texture unit and resets the
       data banks and the memory system too; the edges at which each port
       stops and starts are specified.
     - ``case=reset_core``, ``case=reset_register``, ``case=reset_both``
   * - R8
     - A slice outline of 126 x 58 um puts 5,000 to 8,000 flops at 56 to 59%
       of the core before the tree and repair, above the 54% target.
     - high
     - The slice is sized from its flop count (about 141 x 66 um) and the
       die from the measured areas.
     - floorplan check on the placed slice and ``tex_desc``
   * - R9
     - Spine rows of 6 to 10 um get no tap from the stock insertion, and the
       spine's own vertical tracks (about 640) are short of the 800 wires
       planned through it.
     - medium
     - A tap placed and locked at each end of every spine row; the slot
       buses no longer run through the spine (R12).
     - ``signoff run --early`` on the top; floorplan check of tapped spine
       rows
   * - R10
     - A wait buffer as deep as the miss queue caps a cold region near 0.67
       quads a cycle with 200-cycle fills.
     - medium
     - ``WAIT_ENTRIES`` = 2 x ``MISS_ENTRIES``, derived by Little's law in
       the plan, section Wait buffer.
     - Open. ``case=workload`` gives 0.805 quads a cycle on the sustained
       two-view workload, which the interface note (section Performance)
       defines as two frames after a warm-up frame, and so starts warm. Its
       first frame, measured cold with 200-cycle fills, runs at 0.404 quads
       a cycle, 0.528 with layer 5's base 512 bytes further (``make
       workload-variants`` on the RTL of f2f95a6), under the 0.67 of this
       finding. No run reports the wait-buffer occupancy, so which of the
       wait buffer and the miss entries sets the cold rate is not measured.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - A fill request names its data by entry, and the data bank writes the
       data only when it processes the request. Freeing the entry when its
       last waiter leaves lets a new miss reuse it while the old fill still
       waits in the data-bank queue, so the new data can be written into the
       old way.
     - high
     - An entry is freed only when its fill request's credit has returned,
       and a credit means the request was processed. The data-bank queue and
       the fill data are in the Murphi message model.
     - message model in Murphi; ``case=stress_a``, ``case=stress_b`` with short fills and withheld
       credits
   * - R12
     - Only mode writes and invalidates drained, and only to empty miss
       entries. A descriptor and a layer-table entry rewritten while a quad
       stands between them make it read the old descriptor with the new
       entry. With hit-only traffic, a mode write applied at once.
     - high
     - Every write that changes a descriptor, a layer-table entry, a mode or
       the tags drains the whole pipeline, the line registers, the skids,
       the bank pipelines, the miss entries and the wait buffers.
     - ``case=registers``
   * - R13
     - The credits' rules were not stated. A filter that takes quads in
       record order can deadlock with the data-bank queue, and one that
       keeps each record until its lines arrive stops the block after 12
       waiting quads.
     - medium
     - Neither credit may wait for another request's line; the filter
       keeps records by quad tag and takes lines in any order.
     - the bench's filter model; ``case=workload``
   * - R14
     - The spine needs about 800 north-south wires and has about 640
       tracks. M7 over ``tex_desc`` cannot be reached from the spine without
       a horizontal layer that belongs to the partition.
     - medium
     - The scheduler and crossbar move into ``tex_desc`` beside the line
       registers. Only per-bank requests cross the spine, straight east
       into the slice that owns the bank, from pins opposite it.
     - top global-route congestion map; floorplan check of pin sides
   * - R15
     - A 3-bit line slot repeats within a quad of more than eight lines, so
       two requests of one quad carry the same slot and the filter overwrites
       a line.
     - medium
     - A quad's lines are numbered 0 to 15 across its groups; the line
       number is 4 bits in ``bank_data`` (42 bits a bank) and in the texel
       record.
     - ``case=edges`` (quads of 16 lines)
   * - R16
     - An access taken by the core just before ``reg_rst_n`` is completed
       during the reset; the master still holds ``reg_req`` afterwards, and
       the front end applies the write a second time.
     - medium
     - ``reg_rst_n`` resets the port's master too, which drives ``reg_req``
       to 0 in reset and starts a new access only after release.
     - ``case=reset_core``, ``case=reset_register``, ``case=reset_both``

Third review
------------

This round reviewed commit 8de9b0a, which splits the scheduler into four
request windows, gives every stage module, remainder lane and window a copy
of the stall, and puts the stage registers behind 114 clock gates. It
also covered the move of the scheduler and crossbar from the top's spine
into ``tex_desc``, which no earlier round had seen. The fixes were made in
commit efaf9f9 (RTL, all three findings) and in the floorplan (each window's
cells in a box beside its pins, doc/floorplan.rst, section Request windows
of tex_desc). The last column names the runs that cover each one, and what
is still open.

The timing figures are from our own OpenSTA reports at SS with the flow's
constraints. We read three databases of ``tex_desc``: the last placement and
the last routed, extracted database before the change, and the flow's
placement of commit 85c8929 (RTL of 8de9b0a), which finished during the
review. Placements are timed with ideal clocks and placement parasitics. On
the routed database our reports repeat the flow's -189.5 ps and
-70,305.5 ps of TNS. No routed database of 8de9b0a exists yet, so where a
row gives a routed figure for 8de9b0a, it is the placement figure less what
the same path lost between placement and routing before the change. We
also ran:

- ``signoff run signoff/tex_desc.toml --only lock,design,bench`` on commit
  85c8929. Every run passes, with 0.808 quads a cycle, peak 1.0, hit
  latency 14 and credit latency 2.
- A lockstep simulation of ``tex_desc`` at 8de9b0a beside its parent in one
  Verilator model, not kept in the repository. Both get the same random
  inputs (descriptor and layer-table writes, ``req_ready`` by bank and by
  window, withheld record credits, port holds, resets of 1 to 20 cycles in
  traffic), and every output is compared in every cycle. Ten seeds of
  1,000,000 cycles gave no difference. They loaded 2,478,540 groups, among
  them 59,931 with lines in all four windows, 2,418,609 that left a window
  without a slot, 43,025 of eight lines, 53,481 with every line in one
  bank, 8,611 second groups and 570,948 null groups, and 1,397,176 loads
  followed a load in the cycle before. The runs also held a first group at
  zero record credits for 2,469,924 cycles, stalled for 3,217,690 cycles
  with every stage and both skids full, and reset 3,190 times.
- The same model with the stall copy of ``wrap_stage`` one cycle late. It
  differed in 21,500 of 50,000 cycles, and the bench on a scratch copy with
  that change failed 11 of its 12 runs (a second texel record for a quad,
  requests for tags with no quad in flight, no progress in ``revisit``).
  Only ``peak`` passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - A group offered from the group skid after a stall. On the routed database 317 of
       the 335 endpoints that miss from the stall register are line
       registers (worst ``u_scheduler.slot_bank[27]_reg``, -128.5 ps). The
       path runs through five buffers (fanout up to 33, 203 ps) to the
       skid valid's select of the offered word, and then through the
       compaction. Eight endpoints are gate enables (worst -22.9 ps) and
       ten are record bits. The same compaction from ``s10_line`` missed
       by 82.7 ps. In 8de9b0a the coalescer's skid valid still drives that
       select alone, and the copies reach only the stages' valid bits,
       skids and gates. On the placement of 8de9b0a the worst path into
       the line registers is still this one (``stall_reg`` to a slot word
       of window 1) at -3.1 ps, against +2.1 ps on the last placement
       before the change, which became -128.5 ps when routed. That puts
       8de9b0a near -134 ps routed.
     - high
     - Give the select of the offered word separate copies of the skid
       valid, one beside each texel pair's skid gate, registered from
       ``stall_next`` like the others. Take the compaction's slot selects
       from registers (a one-hot slot for each texel, decoded before the
       stage-10 register if that stage has the slack). The hit latency is
       14 of 14 cycles, so the path cannot take a register.
     - Bench runs ``stress_a``, ``stress_b`` and ``edges`` on efaf9f9, and
       a lockstep simulation against 8de9b0a (10 seeds of 1,000,000 cycles,
       request order by bank and the record stream equal, not kept in the
       repository). Timing at placement of efaf9f9: worst path from a skid
       select copy into a window's slot word -14.0 ps, ideal clocks
       (runs/desc_windows.rst). Routed setup is not yet read.
   * - R18
     - A group waits for bank 2 (window 0) and loads in the cycle its
       ``req_ready`` rises. On the placement of 8de9b0a the windows do not
       stand by their pins. Window 0's ``slot_valid`` registers lay at
       y = 153 to 164 um, 180 to 200 um from its pins (y = 340 to
       357 um). Nothing in the floorplan holds a window there, and we take
       it that the load, the clear bits and the offered group pull the
       windows together. Its ``req_data`` had 13.3 ps at placement
       (windows 1 to 3 had 70.3 to 133.8 ps), where the worst request
       before the change had -0.1 ps at placement and -189.5 ps routed. A window held at its pins moves the
       same height into the load instead, which is the AND of four clear
       bits and must reach every window, and through ``stall_next`` all 22
       copies. On the same placement ``req_ready`` reached the windows'
       ``slot_valid`` with 7.9 ps, the record credits with -0.5 ps and the
       stall copies with 30.0 ps. Before the change the first and last had
       70.1 and 124.3 ps at placement and lost 116 and 115 ps when routed,
       which puts 8de9b0a near -108 and -85 ps, and window 0's requests
       near -176 ps.
     - high
     - Hold each window in a region beside its pins in the floorplan
       script, and take the other windows out of the load. Each window
       gets a one-group register and loads from it by its clear bit alone,
       and a group passes straight through when the window is
       clear, which keeps 14 cycles. The coalescer writes a group into all
       four only when their registers were free a cycle before, so
       ``stall_next`` no longer waits for the grant. A second group waits,
       by the same registered flags, until every window has sent its first
       group, which keeps the order of the interface note.
     - Bench run ``stress_b`` (catches every mutant of the holding
       registers), ``edges`` and the lockstep run above. The windows are
       fixed in their boxes by the flow (``regions_tex_desc.py``), and no
       request output is among the worst paths at placement
       (runs/desc_windows.rst). Routed setup of ``req_data``, into
       ``slot_valid``, the credits and ``*stall_reg`` is not yet read.
   * - R19
     - Every gate enable in ``tex_desc`` is the OR of ``rst`` and the
       gate's own term, now on 114 gates. ``rst`` arrives 400 ps after the
       mean clock, and a gate's clock and its setup (54 to 63 ps at SS)
       come before a flop's. On the routed database, with 30 gates, ``rst``
       missed the texel-record gate's enable by 26.9 ps and a descriptor
       staging gate's by 3.6 ps. On the placement of 8de9b0a the worst
       ``rst`` path to a gate enable had 30.4 ps, against 82.4 ps on the
       last placement before the change. No flop behind a gate of
       ``tex_desc`` has a reset, so the term does nothing there.
     - medium
     - Leave ``rst`` out of the enables of gates whose flops have no
       reset, which is every gate of ``tex_desc``, and state the rule in
       the plan for gates whose flops are reset. Gated data then keeps its
       start value until its stage first moves, so the four-state run and
       the bench must pass again.
     - ``make four-state`` and both benches pass on efaf9f9, and the
       ``remainder_unit`` reset mutant that needed the term is gone from
       the draw. No gate enable holds ``rst`` any more, so no ``rst`` path
       ends at a gate.

Checked and found sound in this round:

- Port behaviour of 8de9b0a against its parent, cycle for cycle, over the
  cases counted above: a group of eight lines across four windows, a
  window with no slot, every line in one bank, back-to-back and null
  quads, the second group of a quad, zero record credits, a stall with
  every stage full and resets in traffic.
- The windows' logic. A window without a slot reports clear. A window's
  slot bank bits name only its own banks, so the head of a bank needs no
  other window. Lines 8 to 15 load only after every window has cleared
  lines 0 to 7, and only first groups wait for a record credit.
- Clock-gate enables in reset and scan. Every enable holds ``rst`` and
  every test enable is ``scan_en``. The 22 copies share one reset and leave
  it together. After a scan shift they hold the shifted values, which may
  differ, until the next reset.
- Copies that disagree. A copy one cycle late breaks 11 of the 12 bench
  runs, so the bench sees it at RTL. In silicon only timing keeps the
  copies equal (R18).
- Hold of the copies. The shortest path into a copy is two gates from the
  skid valid or stage 10's valid, which hold repair treats like any other
  path. A copy drives gate enables whose clocks come before its own.
- Paths from the copies to their gates. On the placement of 8de9b0a,
  before the tree, the worst had 205.4 ps, and the windows' gates, which
  take stage 10's valid from one register, had 516.8 ps.
- Paths that the windows make local. On the routed database ``req_ready``
  ran to the scheduler at the south end and back, and missed by 108.9 ps
  into ``req_valid`` and into the slot write enables. On the placement of
  8de9b0a these paths had 179.0 and 49.1 ps.
- The move into ``tex_desc``. The grant still falls in the cycle before
  the slice's bank input register, as it would in the spine, so it costs
  no cycle. The port budgets meet across the channel: ``req_data`` must
  leave ``tex_desc`` by 770 ps and the slice takes it at 785 ps,
  ``req_ready`` leaves the slice by 110 ps and ``tex_desc`` takes it at
  125 ps, and both sides count the 30 ps hold. In any place of the
  windows, though, the grant cycle holds about one height of the
  partition's east edge (R18).
- Latency. The hit latency is 14 cycles against a bound of 14, so no fix
  may add a register between the quad port and the data-bank request.

Fourth review
-------------

This round reviewed commit bb0a67e and the plan text of 84adc6e after
it. The change registers each request window's grant count before the sum
into ``evt_lines``, cuts the group skid into 35 groups of at most 27 bits,
each with its own copy of the skid valid, clock gate and skid word, and
has each window drive ``hold_free``, ``first_sent`` and ``occupied`` from
copies of its holding valid, slot valid and second-group registers. We read
the RTL, the flow's synthesis script and its netlist of ``tex_desc`` for
this commit, and ran:

- ``signoff run signoff/tex_desc.toml --only bench`` and ``--only
  coverage`` on bb0a67e. All 15 items of the bench pass, with 0.808 quads a
  cycle, peak 1.0, hit latency 14 and credit latency 2, as before the
  change. Coverage is 100% of 376 lines and 168 branches.
- ``line_scheduler`` through the first steps of the flow's synthesis
  (``read_slang``, ``synth -flatten -noabc``, ``opt -purge``,
  ``dfflegalize``) in Yosys, once as committed and once from a scratch copy
  of ``line_window`` with ``(* keep *)`` added (R20).
- ``formal/review_line_scheduler.sby``, which puts ``line_scheduler``
  behind a model of the coalescer's offer for quads of one to eight lines,
  with any ``req_ready``. Task ``copies`` proves by induction that every
  copy equals its register from the first reset edge on (the second-group
  flag while a slot is valid). Task ``window`` checks to seven clock edges
  (abc bmc3, 12 min 15 s) that each window's grant count register equals
  its requests of the cycle before. Task ``wrap`` fails (R21). On scratch
  copies of ``line_window``, ``window`` failed when the count lost its bit
  2, and ``copies`` failed at depth 10 when the holding valid copy was set
  by a group with no line in the window.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The flow's netlist of bb0a67e (10,563 flops, 156 clock gates, all 35
       ``g_skid[i].held_reg``) holds none of the 40 copies. Each window has
       one ``hold_valid_reg``, one ``slot_second_reg`` and eight slot valid
       registers (slot 0 named ``head[0]_reg``), as at efaf9f9. A copy has
       the same next state, clock and reset as its register, so synthesis
       merges the two, and ``(* keep *)`` on the copy alone does not stop
       it. The 22 stall copies survive because every one of them, the skid
       valid included, carries the attribute. Through the same steps
       ``line_scheduler`` keeps 3,586 flops and no ``*_copy`` register, and
       3,626 with the attribute also on the blocks of ``hold_valid`` and
       ``slot_valid``, which gives ``hold_valid_copy``,
       ``slot_valid_copy[7:0]`` and ``slot_second_copy`` in every window.
       Window 0's slot valid therefore still drives the accept in the middle
       of the partition, and the -84.7 ps path that the copies were made for
       is unchanged.
     - high
     - Put ``(* keep *)`` on the ``always_ff`` blocks of ``hold_valid`` and
       of ``slot_valid``, ``slot_null``, ``slot_second`` and ``slot_tag`` as
       well. The plan should state that every register of a set of equal
       copies carries the attribute, the original too.
     - Synthesis of the fixed RTL must name the ten copies in every window,
       40 flops more than bb0a67e, and task ``copies`` keeps their values
       equal. Whether window 0's slot valid then has loads only inside its
       window is still to be read on a placement.
   * - R21
     - A quad's eight lines in banks 4 to 7 and 12 to 15 load into windows
       1 and 3 while those banks are not ready. The accept needs only empty
       holding registers and a record credit, so the next quad's eight
       lines, in banks 0 to 3 and 8 to 11, are accepted at the next edge into
       windows 0 and 2, which are clear. With every ``req_ready`` at 1 in the
       cycle after, each window grants four lines and 16 requests leave.
       Every window's grant count register then holds 4, and the 4-bit
       ``evt_lines`` takes their sum as 0, so ``COUNT_LINES`` misses 16
       requests (interface note, section Registers). Task ``wrap`` finds
       this case at the fifth clock edge in 4 s. The fault dates from
       efaf9f9, which lets windows serve different groups. This change
       rebuilt the sum and kept its width, and the plan's port table still
       gives 0 to 8. Eight bench runs read ``COUNT_LINES`` exactly, but none
       sends 16 requests in one cycle.
     - medium
     - ``evt_lines`` of 5 bits (0 to 16) at the ``tex_desc`` port, in the
       top's line event register and in its counter's increment, and 0 to
       16 in the plan's port table.
     - Task ``wrap`` with the wrapper's ``evt_lines`` widened as well, and a
       bench case in which two quads fill all four windows this way before
       ``COUNT_LINES`` is read. Case ``all_banks``, run by hand on the
       ``--only bench`` build, fails on a copy of 3b88dce with the 4-bit
       ``evt_lines`` (``COUNT_LINES`` reads 224 of 240) and passes on
       3b88dce. Its traffic now ends the bench run ``peak``, so it runs at
       every level (Pavia-TEX verification, section Runs). On the tree of
       7666a3b with that change, ``--only bench`` of the top failed
       ``peak`` alone on a copy of the RTL with ``evt_lines`` narrowed to
       4 bits (``COUNT_LINES`` reads 224 of 240), and
       ``--only lock,design,bench`` of ``tex_desc``, ``pavia_tex`` and
       ``tex_slice`` passed on the tree itself.

Checked and found sound in this round:

- The copies' values. ``hold_valid_copy`` and ``slot_valid_copy`` take the
  next state of their registers, with the same reset. ``slot_second_copy``
  loads at the same ``take`` with the same data and, like ``slot_second``,
  has no reset. It is read only through ``first_sent`` while a slot valid
  copy is set, which needs a ``take``. After a scan shift they may differ
  until the next reset, as the stall copies do.
- ``evt_lines`` two edges after the grant. ``CTRL`` is a draining write,
  and the drain ends only after ``desc_idle`` and every ``slice_idle`` have
  passed three registers in the top, while the last request stays in its
  slice through stage 2. ``count_enable`` therefore changes at least five
  edges after the last grant, and the line event register reads it at the
  second, so the case that the plan describes, ``count_enable`` changing
  while lines are granted, cannot occur. ``COUNT_CLEAR`` does not drain,
  and the interface note ties it to no cycle of the traffic. The grant
  count registers reset with ``evt_lines``.
- Latency and throughput. No register is added between the coalescer and
  the line registers or on the request path, and the accept's terms keep
  their values. The bench figures are unchanged.
- The group skid. The 35 groups cover the 933 bits (34 of 27 and one of
  15). The skid valid and every held copy carry ``(* keep *)`` and are all
  in the netlist. Each copy drives the selects of its group and its gate's
  enable. Skid words have no reset and are read only through a held copy.
- Clock gates and scan. Every new gate's test enable is ``scan_en``, no
  gate enable holds ``rst``, and no flop behind a new gate has a reset.

Not checked in this round: timing of bb0a67e at placement or routing, the
26 more loads of ``stall_next`` (57 registers), synthesis of the whole
partition with the fix of R20, and the mutant, gate-level, four-state and
``coalescer_reset`` runs.

Commit 3b88dce applies both fixes. Its synthesis of ``tex_desc`` holds 10,604
flops, 41 more than bb0a67e: the 40 window copies, named
``*_copy*_reg`` in every window, and ``evt_lines[4]_reg``. The bench and
design checks of both levels pass on it with the figures above, and task
``copies`` passes again, and the top's mutant run catches 28 of 30 and 19
of 20, with the three survivors that doc/verification.rst already proves.
Task ``wrap`` with ``evt_lines`` widened is undecided: abc bmc3 was stopped
at its limit at depth 14 (15 minutes) and at depth 10 (25 minutes), so R21
rests on the bench case ``all_banks`` above, not on the proof.

Fifth review
------------

This round reviewed commit 1efe5bd, which moves the coalescer's compaction
ahead of its skid. The coalescer now forms both groups of the stage-10 quad
(lines 0 to 7 and 8 to 15) and the texel record from the stage-10
registers. The skid holds them in 25 parts of at most 27 bits, each with its
own clock gate and copy of the skid valid, and each part of the groups also
has its own copy of the second-group flag. Slot s of a group reads only
texels s (or 8 + s) to 15, which is correct only if the address stage never
gives texel k a line above k. We read the coalescer, its users
(``tex_desc``, ``line_scheduler`` and ``line_window``) and the two stages
that number the lines (``tiling_stage`` and ``address_stage``), and ran:

- ``signoff run signoff/tex_desc.toml -j 2 --only lock,design,bench`` on
  1eeef3f, whose RTL is that of 1efe5bd. Lock, design and all 15 items of
  the bench pass, with 0.808 quads a cycle, peak 1.0, hit latency 14 and
  credit latency 2.
- ``make formal-line_numbering`` (``formal/line_numbering.sby``, new). It
  puts stages 9 and 10 behind free stage-8 inputs, so it holds for every
  footprint that the wrap stage can send, in every wrap mode. Task
  ``prove`` shows by induction (smtbmc yices, depth 8) that in every valid
  stage-10 quad an active texel k has a line of at most k, a slot bit that
  decodes that line and the number of the first texel of its line. First
  texels are numbered 0, 1, 2 and on in texel order up to ``s10_count``,
  and inactive texels have line, slot and first bit 0. Task ``cover``
  reaches quads of 16 lines, quads of 9 lines in which texel 8 starts line
  8, null quads, two masked pixels with 8 lines, four pixels on one line,
  and a quad of more than eight lines held at stage 10 by a stall. Both
  tasks take 60 s together. On a scratch copy of ``address_stage`` whose
  ``pixel_base[3]`` also counts pixel 3's own first texels, ``prove`` fails
  at step 5 with texel 13 numbered 15, and the range assertion fails there
  on its own as well.
- A lockstep simulation in Verilator, not kept in the repository, of
  ``line_coalescer`` at 1efe5bd beside the one of its parent, behind one
  ``tiling_stage`` and ``address_stage`` that take the new coalescer's
  stall. Stage 8 gets random footprints (one to 16 lines, masked pixels,
  null quads, texel sizes 0 to 4). The accept is random while a group is
  offered, in phases of 0, 50, 85 and 100%, and resets of one to four
  cycles fall at random. In every cycle outside a reset the model compares
  ``stall``, ``stall_next``, ``offered_valid`` and ``offered_second``, and
  while a group is offered also the group, its null flag and tag, and the
  record. Ten seeds of 2,000,000 cycles gave no difference. Stage 10
  offered 2,435,933 times a quad of more than eight lines (10,562 times one
  of 16). First groups of such quads were taken 2,032,216 times from stage
  10 and 403,341 times from the skid, and refused 403,717 and 1,490,957
  times. Second groups were refused 1,715,946 times and taken 2,434,781
  times, 632,173 of them with another such quad behind. A null quad stood
  in the skid for 322,021 cycles, and 1,149 of the 3,953 resets fell while
  a split quad was held. Three scratch copies of the new coalescer each
  differed within 700 cycles: one whose second group's slot s leaves out
  texel 8 + s, one that reads ``split`` from stage 10 while the skid is
  held, and one whose last group part's second-group copy drops its value
  while held.
- ``make four-state`` on 1eeef3f, which passes.
- OpenSTA in OpenROAD on the flow's global-route database of 3b88dce, whose
  ``tex_desc`` RTL is that of the parent of 1efe5bd, at SS with the flow's
  SDC and global-route parasitics. Our report repeats the flow's worst path
  of -219.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - A quad offered straight from stage 10 to window 0. On the
       global-route database of 3b88dce, 184 slot and holding words of the
       windows miss from stage-10 registers (120 of them in window 0, TNS
       -5,997.5 ps). The worst is -205.2 ps, from ``s10_line[4]_reg``
       (texel 1's line bit 0, which equals its slot bit 1) to window 0's
       ``g_pair[0].g_slot[1].word[26]_reg``, only 14 ps short of
       the select copies' -219.3 ps that the change set out to remove. Its
       data path is 1,039.8 ps against the 943 ps period: 605 ps through the
       compaction to its OR4, 214 ps of buffers to window 0 and 221 ps
       through the window's load select. At synthesis the change makes the
       stage-10 path 90.1 ps longer and the select copies' 146.0 ps shorter.
       With the wires and skew of 3b88dce the partition's worst path would
       then run from stage 10 at about -295 ps, with the select copies near
       -73 ps. The plan names the select copies as the cause and leaves the
       stage-10 path without a budget.
     - high
     - None in this change. The path cannot take a register at a hit
       latency of 14 of 14, and the paths into stage 10 miss as well
       (-48.5 ps into ``s10_line_tag``). The plan should budget stage 10 to
       the farthest window (compaction, wire and load select) and the
       placement of 1efe5bd should be timed before further RTL work. We
       see two candidates. Stage 10 can register, for each of the 136
       texel-slot pairs that the range rule leaves, whether the texel lies
       on the slot's line, in place of the 128 slot bits. The mask then
       comes straight from a register and the pick is an AND2 with the
       first bit, which takes a gate level and the fanout of the group bit
       out of the path. The paths into the slot bits had +88.2 ps on the
       same database. The coalescer can also be placed toward window 0,
       which holds 120 of the 184 endpoints.
     - Not covered yet. The placement and global route of 1efe5bd must
       read the paths from stage 10 into the window words. Either candidate
       keeps the range rule that ``formal-line_numbering`` proves.

Checked and found sound in this round:

- The range rule. Row and column equality compare masked bits, so a match
  is an equivalence, a first texel is the earliest active texel of its
  class, and its number counts the first texels before it. Texel k's line
  is therefore at most k, for null quads, masked pixels, shared lines, 16
  distinct lines and quads of eight lines or fewer, and
  ``formal-line_numbering`` proves it for every stage-8 input.
- Port behaviour of the new coalescer against its parent, cycle for cycle,
  over the lockstep cases above: a stall in each state of a split quad,
  back-to-back split quads, a null quad in the skid and resets while held.
- The copies. Each ``held`` has the next state and reset of the skid valid.
  A second-group copy loads ``accept`` at the edge at which its ``held``
  rises and then ORs it in, as ``skid_second`` does, so the two agree
  whenever the copy is read. ``skid_split`` loads whenever the skid is
  empty. Every copy and the skid valid carry ``(* keep *)``.
  ``skid_second`` does not, but its reset sets it apart from the copies.
  The change's synthesis count (963 coalescer flops, 40 of them copies)
  agrees with the RTL, and we did not synthesize it ourselves.
- Clock gates and scan. Every one of the 25 gates has ``scan_en`` as its
  test enable and ``~held`` as its enable, without ``rst``, and
  ``first_word``, ``second_word`` and ``record_word`` have no reset. The
  registers with a reset are on the ungated clock. After a scan shift the
  copies may differ until the next reset, as before.
- ``group_null`` and ``group_tag`` from the record. The record parts select
  by their own ``held`` copies, so a second group carries its quad's tag
  and the record register samples only first groups.
- Latency and throughput. No register is added between stage 10 and the
  windows or on the request path, and the handshake is that of the parent,
  so the bench figures are unchanged.
- The plan's sizes: 400 group bits and 261 record bits in 15 and 10 parts,
  1,104 flops in the RTL, 36 texel-slot pairs in the second group and 120
  skid mask bits at 0.

Not checked in this round: placement and routing of 1efe5bd, so the
figures of R22 for this commit are projections, synthesis of the partition,
the gate-level, mutant and scan-shift runs, ``formal-coalescer_reset``, a
lockstep of the whole of ``tex_desc`` with the real windows (ours drives
the accept at random), and the tiling stage's claim that two different row
and column keys never name one line address.

Sixth review
------------

This round reviewed commit 9ab7980, which changes the grant inside each
request window of ``tex_desc``: the bank compare of every pair of slots is
registered when the window loads, each slot's word register has its own
clock gate enabled by the slot being empty or granted, and the grant count
is the number of ``req_valid`` bits. The ports and the cycle behaviour are
meant to stay as they were. We read the requirements, the plan and
interface sections on the scheduler, windows, holding registers, stall,
skid, resets, clock gates and scan, and the change, and ran:

- An SBY comparison of the old and the new ``line_window`` at their ports
  (``req_data`` compared wherever ``req_valid`` is 1), with ``scan_en`` at
  0, every group field, ``stall_next``, ``stage_valid``,
  ``offered_second``, ``req_ready`` and ``rst`` free after the first cycle,
  and the accept free but for an offer and a free holding register. It
  passed by induction (smtbmc yices, depth 6) for windows 0, 1 and 3. A
  copy whose ``source_same`` ignores the holding register failed it.
- A four-state simulation in Icarus of the old and the new scheduler side
  by side: 300,000 cycles over five seeds, three of them with unknown values
  in the fields of invalid slots. No output differed, and no control output
  of the new scheduler was unknown after reset.
- ``signoff run signoff/tex_desc.toml --only design,bench`` on a copy of
  the checkout, which passed with the figures of the plan.
- The harness ``formal/review_line_scheduler.sby`` in both of its versions
  (see R23 and R24).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - The harness as first written for the change asserted the count of
       granted slots in its bounded window task (14 steps). That task
       reached step 7 of 14 in 712 s and was stopped by the 900 s limit of
       ``make formal``, so the new proof, and CI's formal step with it,
       would fail.
     - medium
     - The count of granted slots moved into an induction task
       (``grants``) before the change landed.
     - ``make formal-review_line_scheduler`` passes every task.
   * - R24
     - With the count moved, the window task compared the grant count
       with a register of the same ``req_valid`` count, which can not
       differ. A window whose head ignores the lower slots grants two slots
       of one bank together and loses a line, and it passed that task and
       the ``evt_lines`` task. The grants task, at a depth of 4 steps (two
       clock edges, since the model's clock toggles once a step), failed it
       only in the induction, with no trace.
     - low
     - The window task was removed, and the grants task looks 6 steps
       deep.
     - That window fails the grants task in its base case at step 5, at
       the assertion on the count of granted slots.

Checked and found sound in this round:

- The registered bank compare. The banks of valid slots change only at a
  load, which also loads the compare, from the holding register or from
  the offered group. The offered compare of the 2-bit bank numbers agrees
  with the one-hot compare of two slots that are both in the window.
- A slot granted and reloaded at the same edge, resets in mid-traffic, and
  the compare and word registers without reset: covered by the comparison
  and the four-state run above.
- ``req_ready`` of a bank with no waiting slot adds nothing to the grant
  count, since ``req_valid`` is the AND of ``req_ready`` and a waiting line.
- Scan. With ``scan_en`` at 1 for one cycle while a slot is valid and not
  granted, the new window reloads that slot's word where the old one kept
  it. The interface note holds ``scan_en`` at 0 in functional mode, the
  holding words and every ``gated_register`` stage already reload under
  ``scan_en``, and in a shift the flops take their scan input.

Not checked in this round: the timing of the path from ``req_ready`` to the
slot gate enables (no STA run in the review), the mutant figures, and the
placement and tree of the 16 added clock gates. The flow's own figures for
them are in runs/desc_window_grant.rst.

R22 of the fifth round stays open. At global route of 9ab7980, 187 window
endpoints fail from stage-10 registers, the worst at -109.5 ps into window
0 (runs/desc_window_grant.rst).

Seventh review
--------------

This round reviewed the top's north port change: the miss output stage
(``north_miss_output``, an output register and a skid at the miss pins)
between the miss arbiter and the pins, and a second fill register stage
whose copy for each slice loads only for that slice's banks. A miss and a
fill each take one cycle more. We read the requirements, the plan and the
interface sections on the miss and fill ports, resets and the idle status,
and the change, and ran:

- A unit bench in Icarus of the arbiter, the output stage and the fill
  return together, with a scoreboard each cycle: 20,000 cycles of random
  ``miss_ready`` and 20,000 of long stalls, 200 core resets of 1 to 6
  cycles in mid-traffic, and one miss a cycle with ``miss_ready`` held at 1
  (1,000 in 1,000 cycles, and no bubble after a 30-cycle stall with every
  place full). No miss was lost, repeated or reordered within a slice, and
  ``north_empty`` covered every new register. Four planted faults were
  caught. Dropping ``skid_valid`` from the output stage's idle term was not,
  and is equivalent, since ``skid_valid`` at 1 implies ``out_valid`` at 1.
- For the fill copies, the old and the new fill return side by side in
  Icarus for 200,000 cycles with random core resets and back-to-back fills,
  with the pin bank and entry unknown whenever no fill was offered: each
  bank's fill matched one cycle later. One slice in four-state with fills
  whose bank and entry are unknown in every other cycle kept its outputs
  and flags known. Inside the slice, ``fill_bank`` and ``fill_entry`` are
  read only under that slice's ``fill_valid``, which has a reset.
- The four-state run and the full bench (Verilator, with unknown values
  replaced by random ones) on a copy of the changed RTL, and Verilator lint.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R25
     - The comment on the second fill stage gave 400 um of spine as more
       than a cycle of wire. At about 0.9 ps/um that is 360 ps. The limit
       is the 472 ps that the north inputs spend outside the block, which
       leaves too little for the wire to the far slices.
     - low
     - The comment names the input budget.
     - None (comment only).
   * - R26
     - The arbiter still labelled its outputs as north pins and said that
       no path led from the pin to a slice, while its ``miss_ready`` now
       comes from the output stage's registered ready.
     - low
     - Labels and comments name the output stage.
     - None (comment only).
   * - R27
     - The plan had no entry for the change, placed the miss and fill
       logic in the north strip as a whole, and the bench figures of the
       documents were those before it (0.808 quads a cycle, 3,801 cycles;
       the change gives 0.805 and 3,817).
     - low
     - Entry in the plan's table of RTL changes after the freeze, floorplan
       text and figures updated.
     - ``signoff run signoff/pavia_tex.toml --only lock,design,bench``.

Checked and found sound in this round: the valid/ready rules at the miss
pins, throughput with ``miss_ready`` at 1, back-pressure with the skid full,
core reset in mid-transfer and the first cycle after it (no port accepts a
transfer in reset, and fills taken just before a reset are cleared with the
slices), the idle status, the clock gate enables with ``scan_en`` at 0,
fill steering by bank, and the interface note's rules on entry reuse and on
the order of fill requests and their waiting requests.

Not checked in this round: synthesis, placement and timing (the flow's
figures are in runs/top_north_ports.rst), the mutant and coverage runs,
scan stitching with the new flops, gate-level four-state behaviour, and the
Murphi models, which do not model the top's stages.
