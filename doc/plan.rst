Pavia-TEX implementation plan
=============================

Pavia-TEX is the sampler front end of one texture unit. A quad of four
pixels enters on the west edge every cycle. The descriptor and address stages
turn each pixel's bilinear footprint into four texel addresses, the coalescer
folds the 16 addresses into at most 16 distinct 128-byte lines, and a
scheduler sends up to eight lines a cycle to 16 tag banks. Hits and fills
leave east to the data banks, misses leave north. The block is built in
ASAP7 for 1.06 GHz at SS (0.63 V, 100 C) as three hardened levels. What the
ports and registers do is in the interface note; this note is how it is
built.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - content
     - planned cells
     - SRAMs
   * - ``pavia_tex``
     - top
     - reset synchronizers, register-port front end (``reg_clk``), register
       block and counters, miss arbiter, fill return, texel-record queue and
       east register
     - 12,000
     - none
   * - ``tex_desc``
     - ``u_desc``
     - descriptor stage, address stage, coalescer, line registers,
       scheduler and crossbar
     - 22,000
     - two ``fakeram7_64x256`` (descriptors), two ``fakeram_256x64``
       (layer table)
   * - ``tex_slice``
     - ``u_slice0`` to ``u_slice3``
     - four tag banks with miss entries, wait buffers, skid buffers, credits
       and data-bank output registers
     - 20,000 each
     - four ``fakeregfile_64x64`` (one tag array a bank)

The slice is one hardened block placed four times with no parameter
override; its number comes from the tied input ``slice_id``. Shared sizes
live in ``pavia_pkg``. ``MISS_ENTRIES`` is 12 and ``WAIT_ENTRIES`` is twice
that.

Size
----

The plan's cell counts were hand estimates. ASAP7 maps every flop to a
``DFFHQNx1`` and an inverter, and its gates are small, so the measured counts
are far higher, while the cell area is 1.3 to 1.5 times the planned area.
The planned sizes are corrected to the measured ones; no function was cut or
added to reach a size.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - placed cells
     - flops
   * - ``tex_desc``
     - 22,000
     - 76,567
     - 88,111
     - 10,493
   * - ``tex_slice`` (each)
     - 20,000
     - 40,377
     - 45,024
     - 8,697
   * - ``pavia_tex`` (own logic)
     - 12,000
     - 12,570
     - not placed
     - 4,114

Synthesized counts are from the flow's synthesis (``build/LEVEL/reports``),
placed counts from the placements recorded in runs/. The ``tex_desc`` row
is from the synthesis of commit efaf9f9 (``make synth-tex_desc``), with the
request windows, holding registers, stall copies and clock-gate groups
described below, at 9,674.6 um2 of cells. Commit 8de9b0a gave 73,125 cells,
8,682 flops and 8,936.5 um2, and the RTL before it 69,886 cells and 7,500
flops. The placed count is still from the earlier RTL. The total is about
265,000 placed cells against the 114,000 of the estimate. The remainder unit
(about 25,000 cells) and the row multipliers of the tiling stage (about
16,000) dominate ``tex_desc``; the wait buffers, miss entries and pipeline
flops dominate the slice.

The scheduler and crossbar sit in ``tex_desc``, not in the top's spine. The
line registers, the grant and the slot clearing then form a loop inside one
partition, and only the per-bank requests (a 58-bit bus and a valid each)
cross the 10 um channel, straight east into the slice that owns the bank.
The spine no longer carries eight slot buses north and south, which its
vertical tracks could not hold. Inside ``tex_desc`` the scheduler is split
into four request windows, one for each slice (see below).

Partition ports
---------------

``tex_desc``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - clock; synchronous active-high reset, registered in the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``quad_*``
     - in/out
     - as the top
     - the quad port, passed straight from the west pins
   * - ``quad_hold``
     - in
     - 1
     - registered in the top; closes the quad port for a drain or
       ``CTRL.enable`` at 0
   * - ``cfg_valid``, ``cfg_target``, ``cfg_index``, ``cfg_data``
     - in
     - 1, 2, 9, 32
     - one configuration word a cycle, see below
   * - ``req_valid``, ``req_data``
     - out
     - 16, 16 x 58
     - one request a bank, registered in the slice
   * - ``req_ready``
     - in
     - 16
     - registered in the slice; bank b takes a request this cycle
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 261
     - texel record of a quad, to the top's queue
   * - ``rec_credit``
     - in
     - 1
     - one place freed in the top's record queue (8 places)
   * - ``desc_idle``
     - out
     - 1
     - registered; no quad in any stage, skid or line register
   * - ``evt_quad``, ``evt_lines``, ``evt_stall``
     - out
     - 1, 5, 16
     - registered events for the counters: quad accepted, requests sent
       (0 to 16, registered twice, so one edge later than the other events),
       a line waiting for bank b while ``req_ready[b]`` is 0

``cfg_target`` selects: 0 a descriptor staging word (``cfg_index[2:0]`` is
the word), 1 a descriptor commit (``cfg_index[6:0]`` the descriptor,
``cfg_data[0]`` its valid bit), 2 a layer-table staging word
(``cfg_index[0]`` 0 for bits 31:0, 1 for 63:32), 3 a layer-table commit
(``cfg_index[8:0]`` the entry). The top sends commits only while drained.

``tex_slice`` (slice s holds banks 4s to 4s+3, local bank i is bank 4s+i):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``, ``scan_en``, ``scan_in``, ``scan_out``
     - in/out
     - 1, 1, 1, 4, 4
     - as in ``tex_desc``
   * - ``slice_id``
     - in
     - 2
     - tied in the top
   * - ``req_valid``, ``req_data``, ``req_ready``
     - in, in, out
     - 4, 4 x 58, 4
     - requests from the scheduler
   * - ``fill_valid``, ``fill_bank``, ``fill_entry``
     - in
     - 1, 2, 5
     - a fill return for local bank ``fill_bank``, always taken
   * - ``miss_valid``, ``miss_data``, ``miss_ready``
     - out, out, in
     - 1, 48, 1
     - misses of the slice, complete with the global bank number
   * - ``bank_valid``, ``bank_data``, ``bank_credit``
     - out, out, in
     - 4, 4 x 42, 4
     - data-bank port of the four banks, wired to the top's east pins
   * - ``inv``
     - in
     - 1
     - one-cycle invalidate, sent only while drained
   * - ``slice_idle``
     - out
     - 1
     - registered; every bank idle (no request in its pipeline, skid or
       output, no miss entry in use); a request taken at an edge shows one
       edge later, while ``desc_idle`` is still 0
   * - ``evt_hit``, ``evt_miss``
     - out
     - 4, 4
     - registered events: a lookup hit, a lookup allocated a miss entry

.. list-table:: request from ``tex_desc`` to a bank (58 bits)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - null
   * - 6:1
     - set
   * - 29:7
     - tag
   * - 37:30
     - quad tag
   * - 41:38
     - line number
   * - 57:42
     - texel mask

Pipeline
--------

Edge 0 is the edge that accepts the quad.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
   * - 0
     - ``tex_desc``
     - quad input register at the west edge; descriptor SRAM read,
       addressed straight from the port or the input skid
   * - 1
     - ``tex_desc``
     - layer sum and clamp, table index, layer-table SRAM read; descriptor
       data captured
   * - 2
     - ``tex_desc``
     - final level from the resident mask, level size, coordinate shift,
       footprint ``u0``, ``v0`` and fractions; layer entry captured
   * - 3 to 7
     - ``tex_desc``
     - remainder of ``u0`` and ``v0`` by n or 2n, five restoring steps of
       radix 8, 8, 8, 8 and 4; level base
   * - 8
     - ``tex_desc``
     - wrap, mirror and clamp of ``u0``, ``u1``, ``v0``, ``v1``
   * - 9
     - ``tex_desc``
     - block-linear tiling: GOB and block coordinates, row-of-blocks
       multiply, and the line compare of texel pairs
   * - 10
     - ``tex_desc``
     - add to the level base; line address, bank, set, tag and byte offset
       of the 16 texels
   * - 11
     - ``tex_desc``
     - line numbering and compaction into the line registers; texel record
   * - 12
     - ``tex_desc``, ``tex_slice``
     - grant and crossbar from the line registers; bank input register in
       the slice
   * - 13
     - ``tex_slice``
     - tag array read
   * - 14
     - ``tex_slice``
     - tag compare, pending and miss-entry match, credit check; data-bank
       request register at the slice's east edge

The first request of a hit quad leaves after edge 14, which is the bound.
The remainder unit is the deepest logic. Radix-4 steps did not close in RVT
at SS in four stages, so it takes five stages of mostly radix 8, and with it
the cycle that the plan held in reserve. Two texels share a line exactly when
``y >> 2`` and ``(x << ts) >> 5`` agree, so the pairwise compare runs on
those short fields in the tiling stage instead of on 33-bit line addresses.

Line registers, stall and skid in ``tex_desc``
----------------------------------------------

The line registers hold eight slots. A slot is a line with its bank, set,
tag, line number and texel mask. Each cycle the scheduler grants, for every
bank whose ``req_ready`` is 1, the lowest-numbered valid slot for that bank,
drives the crossbar so that each bank's request input carries its granted
slot, and clears the granted slots. When every slot of a window is empty or
granted, the window takes its part of the next group in the same cycle, so a
quad whose lines fall in distinct ready banks passes in one cycle. A quad of
more than eight lines is offered as lines 0 to 7 first and 8 to 15 as the
next group.

Request windows
~~~~~~~~~~~~~~~

The request pins of slice s (banks 4s to 4s+3) stand in a window of about
87 um of the east edge of ``tex_desc``, opposite that slice, with slice 0 to
the north. From a single set of line registers with one crossbar, a request
travelled up to 265 um inside the grant cycle (runs/desc_route.rst). The
scheduler is therefore built as four windows (``line_window``), one for
each slice:

.. list-table::
   :header-rows: 1

   * - window
     - instance
     - banks
   * - 0
     - ``u_scheduler/g_window[0].u_window``
     - 0 to 3
   * - 1
     - ``u_scheduler/g_window[1].u_window``
     - 4 to 7
   * - 2
     - ``u_scheduler/g_window[2].u_window``
     - 8 to 11
   * - 3
     - ``u_scheduler/g_window[3].u_window``
     - 12 to 15

Every window keeps its own line registers for the eight slots. In a window
a slot is valid only when its bank belongs to that window, and the window
keeps the bank bits of its own four banks, the slot data, and the group's
null flag, second-group flag and quad tag. Head, grant, crossbar,
``req_valid`` (``req_ready`` and a line waiting, as before) and the stall
events are formed from those registers alone, so a window can be placed
beside its request pins. The floorplan holds the cells of each window
(``u_scheduler.g_window[s].u_window.*``) in a region beside its pins. The
texel record and its credits stay in ``line_scheduler``. The accept in the
middle of the partition reads each window's holding valid, slot valid bits
and second-group flag from copies of those registers (10 flops a window),
so the registers that the grant reads have loads only inside their window.
Both the copies and the originals carry ``(* keep *)``, since synthesis
merges a pair of equal registers when only one of them carries it.
At global route on efaf9f9, window 0's first slot valid drove the accept
too, and three repair buffers on that net stood in its grant path.

Three details keep the grant short inside a window:

- The bank compare of every pair of slots (28 bits) is registered when the
  window loads. The banks of valid slots do not change until the next load,
  so the head of a bank is one AND-OR of slot valid bits and registered
  compares.
- Each slot's word register has its own clock gate, enabled while the
  window has a group to load and the slot is empty or granted. The grant
  therefore ends at eight gate enables instead of the select of every word
  bit.
- A waiting bank whose ``req_ready`` is 1 grants exactly its head, so the
  window's grant count is the number of its ``req_valid`` bits.

``formal/review_line_scheduler.sby`` proves by induction that the registered
compare equals the live compare of every pair of valid slots, and that the
count of granted slots equals the count of ``req_valid``.

Holding registers
~~~~~~~~~~~~~~~~~

With a window held at its pins, a load formed as the AND of the four clear
bits would carry ``req_ready`` of one window into the slot registers of the
other three, the record credits and every stall copy within the grant cycle,
across up to 300 um. No signal that depends on ``req_ready`` therefore leaves
its window in that cycle:

- Each window has a holding register for one group (slot valid bits, slot
  words, null flag, second-group flag and quad tag).
- The coalescer's accept is formed from registers only. A group is accepted
  when it is on offer, every window's holding register is empty, and either
  a record credit is left (first group) or every window has sent the lines
  of the first group (second group).
- An accepted group goes into every window at the same edge. A window whose
  slots are all empty or granted in that cycle takes it straight into its
  line registers. Any other window keeps it in its holding register, unless
  the group has no line there, and moves it into its line registers in the
  first cycle in which it is clear.
- ``stall_next``, the skid's second-group flag and the record credits
  depend on the accept, never on a grant.

No path joins the four windows' grants in their cycle. Each window
registers its own grant count (3 bits) beside its pins, and the 4-bit
``evt_lines`` register takes the sum of those four registers at the next
edge. ``evt_lines`` therefore gives the lines granted two edges before it,
one edge later than ``evt_quad`` and ``evt_stall`` give theirs. Because the
windows can hold lines of two groups at once, all 16 banks can be granted
in one cycle, so ``evt_lines`` and the top's line event are 5 bits wide
(doc/design_review.rst, fourth round).

A window flags that it has sent the first group when its line registers are
empty or hold a second group, both read from registers. A second group can
thus leave no earlier than the cycle after the last line of the first group,
which is the order that the interface note requires. The check is
conservative, because lines of an earlier quad's first group in one window
hold back the next quad's second group too.

A window holds 8 x (1 + 4 + 45) + 10 = 410 bits in its line registers and as
many in its holding register. Synthesis removes the 28 mask bits of each that
the line numbering keeps at 0, because slot s never holds a texel below s.
Each window of commit efaf9f9 has 772 flops, against 380 at 8de9b0a.

The hit latency stays at 14 edges. A hit quad without bank conflicts finds
every holding register empty, because nothing ahead of it waits, so it is
accepted in the cycle after edge 10. Every window is then clear and takes the
group straight into its line registers at edge 11, as the single load did
before. No register is added between the coalescer and the line registers,
only a 2:1 select whose select is the window's own holding valid bit.

Throughput does not drop for groups of up to eight lines. Take the same
quads and ``req_ready``. Before the change group k loaded into every window
at the first cycle in which all four were clear. Now each window takes group
k at the first cycle at or after its accept in which it is clear, and a
window whose lines of group k - 1 arrived no later is clear no later. Group
k + 1 can be accepted in the cycle after every window has taken group k,
which is no later than the old load of group k + 1. Every window therefore
takes every first group no later than before. When one window is busy, the
others go on sending, and the coalescer stops only once that window's
holding register is in use.

A second group is the one case that costs a cycle. Its accept waits for the
registered flags, so it is taken one cycle after the last line of the first
group leaves, where the old load took it in that cycle. A quad of more than
eight lines with every bank ready therefore holds the coalescer for three
cycles instead of two. This is the price of keeping ``req_ready`` inside
its window, because a second group that leaves in the cycle after the last
first line needs every window's grant of that cycle.

The bench figures are the same before and after the change. They are from
``signoff run signoff/tex_desc.toml --only lock,design,bench`` on the RTL of
8de9b0a and on commit efaf9f9, and the same run of ``pavia_tex`` gave the
same figures on both:

.. list-table::
   :header-rows: 1

   * - figure
     - 8de9b0a
     - efaf9f9
   * - ``quads_per_cycle`` (``case=workload``)
     - 0.808
     - 0.808
   * - ``peak_quads_per_cycle``
     - 1.000
     - 1.000
   * - ``hit_latency_cycles``
     - 14
     - 14
   * - ``credit_latency_cycles``
     - 2
     - 2
   * - ``cycles`` (workload figure)
     - 3,801
     - 3,801

The cycles that each run takes to check all its quads moved as follows:

.. list-table::
   :header-rows: 1

   * - run
     - 8de9b0a
     - efaf9f9
   * - ``case=workload``
     - 9,356
     - 9,297
   * - ``case=peak``
     - 5,980
     - 5,980
   * - ``case=hits``
     - 70,838
     - 70,838
   * - ``case=edges`` (quads of up to 16 lines)
     - 17,617
     - 17,618
   * - ``case=stress_a``
     - 11,159
     - 10,921
   * - ``case=stress_b``
     - 10,088
     - 10,119
   * - ``case=sweep``
     - 12,918
     - 12,882
   * - ``case=revisit``
     - 15,784
     - 15,763
   * - ``case=registers``
     - 15,561
     - 15,533

The ``edges`` run loses one cycle to its quads of more than eight lines.
``stress_b`` takes 31 cycles more, which we have not traced further. A reset
in traffic drops whatever is in flight, and two of the three reset runs now
check 3 and 5 quads fewer. All of them pass.

Where the interface fixes the order, we also compared the new RTL with that
of 8de9b0a in one Verilator model, which is not kept in the repository.
Both get the same random quads, descriptor and layer-table writes while
drained, ``req_ready`` by bank (all ready, mostly ready, one bank of each
slice starved, half ready), record credits from a model of the top's queue,
and resets of 1 to 20 cycles in traffic. The requests of every bank and the
texel records must come out in the same order and with the same contents,
and in the new RTL lines 8 to 15 of a quad must leave after all of its lines
0 to 7, and the lines of one quad on one bank in increasing order. Ten seeds
of 1,000,000 cycles gave no difference:

.. list-table::
   :header-rows: 1

   * - count over the ten seeds
     - 8de9b0a
     - efaf9f9
   * - quads accepted
     - 4,238,234
     - 4,825,413
   * - requests (compared in order, by bank)
     - 7,914,173
     - 9,023,288
   * - texel records
     - 4,233,475
     - 4,821,031

The runs held 9,188 quads of more than eight lines, 511 resets and 935
drained table writes, and a window held a group in 2,617,795 cycles. The new
RTL takes 14% more quads in the same cycles. With a second group accepted
without waiting for the flags, or with a held group's quad tag lost, the same
model reports differences within the first 1,000 cycles.

Stall
~~~~~

When a group is not accepted, because a holding register is in use, no
record credit is left, or a second group waits for its first, the coalescer
keeps it. The rest of the pipeline stops by a registered stall, one cycle
after the group was first refused. A stall across some 4,000 flops cannot be formed and
distributed inside the grant cycle, which is why it is registered. The quad
that arrives in the cycle the stall is formed goes into a skid register at
the input of the coalesced group register, and the quad accepted in that
cycle into a skid register behind the input register. ``quad_ready`` is a
register that falls when the input skid is used or the port is held, and it
never depends on the grant. SRAM read data is captured into a register in the
cycle after the read, so a stall never needs the SRAM again.

The stall is the coalescer's skid valid. One register for the whole
partition drove every stage's clock-gate enables and the slot registers
over 378 um, and missed setup by 128.5 ps (runs/desc_route.rst). The
coalescer now exports the register's next state (``stall_next``), and each
of these modules registers its own copy from it, with the same reset:

- ``quad_input``, ``descriptor_memory``, ``layer_memory``,
  ``descriptor_stage``, ``level_stage``, ``remainder_unit``, each of the
  eight ``remainder_lane`` instances, ``wrap_stage``, ``tiling_stage`` and
  ``address_stage``,
- each of the four request windows, which forms its own offer valid (its
  copy or a quad in stage 10) for its clock gates,
- the coalescer, whose copy is the skid valid itself.

The 22 copies are equal in every cycle, so each can be placed with its own
loads. Yosys merges registers with the same inputs, so each copy's
``always_ff`` carries ``(* keep *)``. The netlist of commit 8de9b0a holds
all 22 (the coalescer's is named ``stall_reg`` after the partition's net,
the others ``MODULE.stall_reg``). Through the same synthesis steps, a test
module with three such copies kept one register without the attribute and
all three with it.

The skid valid also selected the offered word, skid or stage 10, for all 805
bits of the word. That select ran from the one register through five
buffers to the compaction and the slot registers, and missed by 128.5 ps on
the routed database before 8de9b0a. Splitting the select into 35 copies of
at most 27 bits each (commit bb0a67e) did not cut the fanout, because
synthesis folded each bit's 2:1 select into the compaction's AND-OR terms,
so a copy still reached every slot term of its bits through three buffer
levels. At global route the data path from a copy to window 0 alone was
about 1,024 ps (record "tex_desc: grant counts, skid groups and an open
clock gate", section "Leaves balanced on the global routes").

The coalescer therefore compacts before the skid. From the stage-10
registers it forms both groups of the quad (lines 0 to 7 and lines 8 to 15,
with valid, bank, set, tag, mask and the null quad's slot 0) and the texel
record. The skid holds these instead of the raw word, and the offered group
is a plain select after the compaction: the stage's first group when nothing
is held, else the held first or second group as the second-group flag says.
The group's null flag and quad tag are read from the record. The skid is cut
into parts of at most 27 offered bits. Each part has its own clock gate and
its own copy of the skid valid, and each part of the groups also has its own
copy of the second-group flag, so every copy drives at most 27 selects of the
last mux level and nothing inside the compaction.

.. list-table:: group skid
   :header-rows: 1

   * - registers
     - contents
     - offered bits
     - flops
   * - ``g_skid[0]`` to ``g_skid[14]``
     - first and second group, 50 bits a slot (valid, bank, set, tag, mask)
     - 400
     - 800, up to 54 a gate
   * - ``g_skid[15]`` to ``g_skid[24]``
     - texel record, with the group's null flag and quad tag
     - 261
     - 261, up to 27 a gate
   * - ``g_skid[i].held``
     - copy of the skid valid, one a part
     -
     - 25
   * - ``g_skid[i].g_lines.second``
     - copy of the second-group flag, one a part of the groups
     -
     - 15
   * - ``skid_valid``, ``skid_second``, ``skid_split``
     - skid valid, second-group flag, quad of more than eight lines
     -
     - 3

Slot s of the second group can only take texels 8 + s to 15, and slot s of
the first group texels s to 15, because the numbering gives texel k a line of
at most k. The compaction reads only those texels, which cuts the second
group's AND-OR terms from 128 texel-slot pairs to 36 and leaves 120 mask bits
of the skid at 0. This relies on the numbering of the address stage, and a
stage-10 quad that broke it would lose lines and texels from its groups.

That is 1,104 flops in the RTL. Synthesis keeps 963 of them in the coalescer
(the skid valid is the partition's ``stall_reg``), against 935 for the raw
word with 35 copies. The second-group copies have no reset, since a copy is
read only while its part is held and is loaded at the edge that sets the held
flag. The copies are named ``u_coalescer.g_skid[i].held_reg``, so 47
registers are written from ``stall_next`` with the 22 above.

The path from stage 10 through the compaction into the skid stays inside the
coalescer. The path from stage 10 through the compaction to the windows now
ends in one mux level after the AND-OR. In the synthesized netlist, timed
with ideal clocks and no wires, it is 90 ps longer than before, because the
stage-10 bits now drive both compactions and the record, while the paths from
the select copies are 146 ps shorter (record "tex_desc: compaction before the
group skid"). Whether the stage path holds once placed has not been run.

The compaction from stage 10 missed by 82.7 ps on the routed database before
8de9b0a, with no stall in the path, and the windows at their pins lengthen
the wires of the group. Stage 10 therefore also registers a one-hot slot for
each texel (the low three bits of its line number, 0 for an inactive texel),
decoded after the line numbering. The numbering adds 3- and 4-bit counts while the
same stage sums 31-bit addresses, so we expect the decode to fit. The
compaction then reads only the group bit of each texel's line and takes the
slot select from a register. This costs 8 flops a texel in stage 10, 128 in
all. Routed timing of stage 10 and of the paths into the slot words has not
been run on this RTL yet.

The texel record of a quad is made when its first group is accepted, which
waits in the same way for a record credit. ``tex_desc`` starts with 8 record credits,
one for each place in the top's record queue, and gets one back on
``rec_credit`` for each record that leaves the queue.

Tag bank
--------

Each bank is a two-stage pipeline behind its input register:

- The input register takes a request from the crossbar. Behind it a
  two-entry skid buffer takes what arrives while stage 1 is held.
  ``req_ready`` is a register that is 1 only when the skid buffer is empty
  after the edge, counting the request that the edge moves out of the input
  register. The one request granted in the cycle before it falls then still
  has a place. A ``req_ready`` that stays 1 while one skid place is free
  overruns the skid when stage 2 holds.
- Stage 1 reads the set's two tags (one 64-bit word: way 0 in bits 22:0, way
  1 in bits 54:32, the rest 0). It reads the oldest waiting request every
  cycle, also while stage 2 holds. A tag written by stage 2 in the same cycle
  is bypassed into the read result. The bypass is a registered compare of the
  written tag with the tag of the request being read.
- Stage 2 compares the tags under the valid and pending flops and acts as
  the interface note states. A stage 2 that cannot finish (no credit for a
  hit or null, both ways pending, no free miss entry or wait place) holds.
  Its compare result is held in a register, which is enough because only
  stage 2 writes tags.

The wait place that the next park takes is chosen one edge ahead and kept
until a park takes it. It is then replaced by the lowest other free place or
by the place released at that edge, so stage 2 parks into a registered place
and index and a released place is usable at once.

Valid, pending and LRU bits are flops, so ``inv`` and ``rst`` clear them in
one cycle. Stage 2 decides late in its cycle, so the flag update of a hit or
an allocation is registered and written one edge later. Until then it is
merged into the flags that stage 2 reads for the same set. Without the merge
two back-to-back misses of one set take the same way.

Each miss entry holds its set, way, tag, a sent flag, a filled flag, a
fill-credit flag and its waiters. A primary miss writes the new tag into the
way at once, sets pending and clears valid. Each bank offers the slice's
miss arbiter one unsent entry, chosen one cycle ahead and held until it is
taken, so the arbiter starts from flops. The arbiter takes the offers of the
four banks in turn and sets the sent flag when the miss enters its output
register. A miss therefore enters that register at the earliest two edges
after the edge that allocates its entry. Nothing in stage 2 waits for ``miss_ready``.

A fill return sets the entry's filled flag; fills are always taken, because
each outstanding entry has its flag. The bank's single output register sends,
in priority order, the next released waiter, a fill request, then stage 2's
hit or null. A released waiter never waits for stage 2, because stage 2 may
itself be waiting for the wait place that the release frees. A fill request
sets the way valid when it enters the output register, so a later lookup of
the line is a hit that leaves after it. The entry's waiters then leave
oldest first:

- The waiters of an entry form a list through the wait places. A request
  parks only while its line is not valid, so no request joins a list whose
  fill request has left, and a list never grows and shrinks in one cycle.
- The waiter to release and the fill request to send are chosen one cycle
  ahead, from registers, and a choice is kept until it is sent. A fill
  request therefore leaves at the earliest two cycles after its fill return,
  and the first waiter one cycle after the fill request.
- A chosen list is released to its end before another is chosen.

The bank keeps, beside its credit counter, a credit queue with one slot for
each request in the data bank, which marks fill requests with their entry.
A credit returned in the cycle in which one is spent counts both. The
returning credit sets the fill-credit flag of the entry at the head of the
queue. An entry is retired, and its way's pending bit cleared, when the
fill-credit flag is set and no waiter is left, one entry a cycle.

Credits
-------

A bank starts with ``CREDITS`` = 12. The credit loop is 10 cycles: the
request register (1), the data bank samples it (1), returns the credit 8
cycles later (that is the data bank's queue depth taken at full rate), the
slice registers the credit (1) and launches a request from it at the next
edge. Ten credits would sustain exactly one request a cycle, so 12 keep one
a cycle with two to spare. A returned credit is registered at the slice's
east edge and used at the next edge, so the credit-to-request latency is 2
cycles against the bound of 4.

The texel record has its own 12 credits, counted in the top next to the east
edge, where the loop has the same length.

Wait buffer
-----------

By Little's law the places a bank needs equal the rate of waiting requests
times their wait. The sustained workload's memory returns fills 200 cycles
after the miss. One bank with one quad a cycle and 16 banks sees about one
request in 16 cycles, which is 0.0625 a cycle. When a region makes about a
fifth of those requests wait 200 cycles plus the 10-cycle return, the
occupancy is 0.0625 x 0.2 x 210, about 2.6 places on average. Bursts on one
bank are eight to ten times the average, so a bank needs some 20 to 26
places, and ``WAIT_ENTRIES`` = 2 x ``MISS_ENTRIES`` gives the wait buffer
twice the places of the miss queue.

``MISS_ENTRIES`` is the sizing parameter (8 to 24 accepted). The first
synthesis counted far more cells than the plan's estimates (see Size), so
the count nearest 114,000 cells would be 8. We measured the sustained
workload (testbench run ``case=workload``, at commit ff35ed4 with the RTL
and vectors changed only in this parameter):

.. list-table::
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - ``WAIT_ENTRIES``
     - quads a cycle
   * - 8
     - 16
     - 0.643
   * - 12
     - 24
     - 0.810
   * - 16
     - 32
     - 0.909

Eight misses the 0.75 target, so ``MISS_ENTRIES`` is 12, the smallest
setting that meets it with margin, and ``WAIT_ENTRIES`` is 24.

Register port and resets
------------------------

The front end on ``reg_clk`` synchronizes ``reg_req``, captures the access
and passes it to the core by a second four-phase handshake (``core_req`` and
``core_ack``, each through a two-flop synchronizer). The core copies the
address and data when it accepts ``core_req``, applies the access (after a
drain where needed), and raises ``core_ack`` with the read data held. It
also exports ``core_busy``, high from acceptance until ``core_ack`` has
fallen. The front end loads ``reg_rdata`` at the edge at which the
synchronized ``core_ack`` is first 1 and raises ``reg_ack`` at the next, so
the read data is at the pins a whole ``reg_clk`` period before the
acknowledge. After ``reg_rst_n`` the front end takes no ``reg_req`` until the
synchronized ``core_busy`` and ``core_ack`` are both 0.

Each reset pin passes a two-flop synchronizer in its own domain. The
synchronizer's second flop drives the partitions' ``rst`` pins and the top's
own logic directly, so ``rst`` is high from edge R2 and every register
resets at edge R3. All flops reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. Ready and valid outputs come from registers that
reset to 0, so they are 0 from the output of R3 without a gate after the
register. A gate there would put the reset net into the port budgets. The
reset net has a whole cycle to reach every flop of the die, and the flow
buffers it like any other net.

A clock-gate enable holds ``rst`` only when a flop behind that gate has a
reset, so that the reset edge reaches the flop. No gated flop of
``tex_desc`` has a reset, so none of its 130 enables holds ``rst``. The term
would do nothing there, and ``rst`` arrives some 400 ps after the clock at a
gate whose setup comes before a flop's. A gated register of ``tex_desc``
keeps its power-up value until its stage first moves, and the valid bits
that qualify it are reset. ``make four-state`` passes on this RTL.

Clock gates
-----------

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper,
with ``scan_en`` on the test enable. They gate the wide registers that are
written rarely: the wait-buffer places and miss entries of each bank, the
descriptor and layer staging registers in ``tex_desc``, and the counters and
registers of the top.

In ``tex_desc`` every pipeline stage is gated as well, by the inverse of its
own stall copy. With one gate for a whole stage, a gate clocked up to 892
flops over 270 um, and its branches, whose leaf buffers hang on 100 to
130 um of wire, reached 173.6 ps of slew at SS against the 60 ps limit
(runs/desc_route.rst). Each gate now serves one group of 36 to 106 flops
that belong together: two lanes, two texels, one row and column, one
pipeline step of the divisor, or a slice of the remaining fields.
``gated_register`` builds a register from such groups, each with its own
``clock_gate`` and the stage's enable.

.. list-table:: clock gates in ``tex_desc`` (commit efaf9f9)
   :header-rows: 1

   * - module
     - gates
     - flops a gate
   * - ``quad_input`` (input register, skid)
     - 3, 3
     - 96, 96, 36
   * - ``descriptor_memory`` (staging words, read hold)
     - 8, 3
     - 25 to 32, 81
   * - ``layer_memory`` (staging words, read hold)
     - 2, 1
     - 32 and 11, 43
   * - ``descriptor_stage``
     - 7
     - 78 (two coordinate lanes), 90 to 92
   * - ``level_stage``
     - 6
     - 78 (two coordinate lanes), 60
   * - ``remainder_unit``
     - 13
     - 64 or 69 (an axis's divisors of one or two steps), 67 (a step's
       quad fields)
   * - ``remainder_lane`` (each of 8)
     - 2
     - 75 (stages 3 to 5), 53 (stages 6 and 7)
   * - ``wrap_stage``
     - 5
     - 80 (two lanes), 74
   * - ``tiling_stage``
     - 10
     - 95 (row and column k), 97 and 98
   * - ``address_stage``
     - 9
     - 104 (two texels), 101
   * - ``line_coalescer`` (group skid)
     - 9
     - 106 (two texels), 85
   * - ``line_scheduler`` (texel record)
     - 3
     - 87
   * - ``line_window`` (each of 4, holding and line registers)
     - 4, 4
     - 98 (two slots)

That is 130 gates, against 114 at commit 8de9b0a and 30 before it. Flops
that held equal values behind one gate were merged by synthesis, and some
such pairs now sit behind different gates (texel offsets, record and skid
bits), which adds 120 flops. The line-register gates of a window are enabled
by its offer valid or a group in its holding register, and a slot inside
them is still written only while it is free or granted. The holding-register
gates are enabled by the offer valid while the holding register is empty,
so it samples every group on offer until one stays.

Floorplan
---------

The die is about 220 x 310 um, long side north-south, fixed at RTL freeze
from the measured areas.

::

   y=310 +------------------------------------------+
         |  north strip: miss arbiter, fill return  |  miss_*, fill_* pins
         +---------+--+-----------------------------+
         |         |  |  u_slice0                   |
         |         |s +-----------------------------+
         | u_desc  |p |  u_slice1                   |  bank_*, texel_*
         | (west)  |i +-----------------------------+  pins
   quad_*|         |n |  u_slice2                   |
   pins  |         |e +-----------------------------+
         |         |  |  u_slice3                   |
         +---------+--+-----------------------------+
         |  south strip: register port, counters    |  reg_*, clk pins
     y=0 +------------------------------------------+
         x=0      62 72                            220

- ``tex_desc`` (about 62 x 294 um) takes the west column. Its four SRAMs
  stand in a column flush with its west edge, mirrored so that their pins,
  all on the left edge in M4, face east into the logic. The quad pins use M6
  over them. The coalescer sits at its east edge. The request pins of the
  banks of slice s are on the east edge opposite slice s, and request window
  s of the scheduler is placed beside them.
- The spine is the 10 um channel between ``tex_desc`` and the slices. It
  carries the requests straight east, ``req_ready`` straight west, and the
  record bus and the events north and south. A tap is placed and locked at
  each end of every spine row, because the stock tap insertion leaves rows
  under 14 um without one.
- The four slices (about 141 x 66 um) are stacked against the east edge with
  10 um channels. Each slice registers its data-bank requests at its own
  east edge, so the wire to the east pins is a few microns. The texel record
  is registered again in the top next to the east edge.
- The miss output stage and the fill pin registers sit in the north strip
  at their pins. The miss arbiter sits in the spine, fed by the four slices,
  and each slice's copy of the fill registers beside that slice's fill pins.
  The register port and counters sit in the south strip with the clock and
  reset pins.
- Inside a slice each bank's tag array is flush with a core edge, pins
  facing its bank logic. Requests enter on the west edge, data-bank outputs
  leave on the east edge, miss and fill pins are on the west edge near the
  spine.

Power and clock
---------------

- Partitions: M1 and M2 rails, M5 and M6 straps, block power pins on M6,
  signals on M1 to M6. SRAMs get M5 straps over their M4 pins.
- Top: the same in the strips and spine, and M7 straps over the whole die
  joined to the partitions' M6 pins. Signals on M1 to M7.
- Static IR drop: 3% a rail, shared as 1.5% in each partition and 1.5% in
  the top, with 1.5, 4 and 2.5 mW for each 64x64, 64x256 and 256x64 SRAM.
- Each partition builds its own tree from a clock pin on its spine side. The
  top builds a trunk from ``clk`` to the five partition clock pins and its
  own registers and balances the partitions' insertion delays read from
  their routed views. SRAM clock pins are taken off the macro tree and hung
  on the register tree.

Verification
------------

The Python reference model (``model/pavia_model.py``) computes, for each
quad, its null flag, lines with their bank, set and tag, line numbers, texel
masks and texel record. The testbench is written from the interface note and
checks the block at its ports:

- every texel record and the set of line requests of every quad against
  vectors that the model wrote,
- every hit against a data-bank model that tracks which line each way holds,
  written only when it processes a fill request with the data that the
  memory model returned for that bank and entry,
- misses against the memory model, which returns fills after a chosen
  latency, and credits one per request after the data bank processes it.

The miss protocol and the bank pipeline are model-checked in Murphi before
the slice RTL (``make model``).

RTL freeze
----------

The RTL of every level is frozen from the commit that adds this section.
The bench passes on it, coverage (99.8% of lines and 99.4% of branches at
the top, 100% in both partitions) and mutants are in CI, and each level has
been synthesized and placed from it. From now on an RTL change needs a
reason from a report, a review or a failing test, and the record of the run
that gave it.

The measured areas for the outline are these. Only ``tex_slice`` has a
final database so far, so the other figures are from placement and are
marked so.

.. list-table::
   :header-rows: 1

   * - level
     - cell area (um2)
     - macro area (um2)
     - core area (um2)
     - stage
   * - ``tex_slice``
     - 7,260
     - 936
     - 14,074
     - routed, without fill
   * - ``tex_desc``
     - 8,458 synthesized, 1.31 growth assumed
     - 4,517
     - die 80.6 x 378.3 um
     - placed
   * - ``pavia_tex``
     - 2,659 outside the blocks
     - 87,898 (the five blocks)
     - 104,505 (die 266.0 x 395.6 um)
     - placed

At 54% the slice needs a core of 15,180 um2, about 180 x 84 um at the
plan's aspect ratio, against the 174 x 82 um of its die now. Either the
outline grows to that, or the tree and the hold buffers shrink by the
difference (runs/slice_route.rst). The die outline
joins the locked limits when every level has a final database.

RTL changes after the freeze:

.. list-table::
   :header-rows: 1

   * - file
     - change
     - reason
   * - rtl/top/north_miss_arbiter.sv
     - the skid register's clock gate is enabled by ``push`` alone, without
       ``~out_free``
     - ``miss_ready`` reached the gate's enable through two gates and missed
       setup by 110.7 ps at the top's global route (runs/top_route.rst). The
       skid register is read only while ``skid_valid`` is 1, so loading it
       on every push changes no output. Bench, coverage and mutants were run
       again on it.
   * - rtl/desc/
     - four request windows in the scheduler (``line_window``), a stall
       copy in every stage module, lane and window, clock gates by groups of
       36 to 101 flops (``gated_register``)
     - the routed ``tex_desc`` missed setup by 182.0 ps on ``req_data`` and
       by 128.5 ps from the stall, and its gated clock nets reached 173.6 ps
       of slew (runs/desc_route.rst). The ports behave as before, cycle for
       cycle: both benches give the same figures and cycle count, coverage
       of ``tex_desc`` stays at 100% of lines and branches, and the mutant
       runs catch 27 of 30 and 19 of 20 at the top, 30 of 30 and 19 of 20
       in ``tex_desc``.
   * - rtl/desc/line_window.sv, line_scheduler.sv, line_coalescer.sv
     - a one-group holding register with a pass-through in every request
       window, which loads by its own clear bit. The accept,
       ``stall_next`` and the record credits are formed from registers
       only, and a second group waits for every window's registered
       first-group flag.
     - design review R18. A window at its pins would carry its ``req_ready``
       through the AND of the four clear bits into the other windows, the
       record credits and the 22 stall copies, across up to 300 um. Both
       benches give the same figures, and ``edges`` takes one cycle more
       for its quads of more than eight lines. The lockstep model above found no
       difference in 10 million cycles.
   * - rtl/desc/line_coalescer.sv, address_stage.sv
     - nine copies of the skid valid, each of which selects its texel
       pair's or the quad fields' part of the offered word and enables that
       part's skid gate, and a one-hot slot for each texel registered in
       stage 10
     - design review R17. The single skid valid drove the select of the
       whole word through five buffers (-128.5 ps routed before 8de9b0a),
       and the compaction from ``s10_line`` missed by 82.7 ps. Routed timing
       of this RTL is not yet run.
   * - rtl/desc/ (every module with a clock gate)
     - ``rst`` left out of all 130 gate enables
     - design review R19. No gated flop of ``tex_desc`` has a reset, and
       ``rst`` missed the record gate's enable by 26.9 ps routed. The top's
       mutant run on 8de9b0a had a survivor that held this term at 0 in
       ``remainder_unit``. ``make four-state`` passes.
   * - rtl/desc/line_window.sv, line_scheduler.sv, line_coalescer.sv
     - each window registers its own grant count before the ``evt_lines``
       sum, the skid select copies serve groups of at most 27 bits (35
       copies), and the accept reads copies of each window's holding valid,
       slot valid and second-group registers
     - the worst paths at global route of efaf9f9 (runs/desc_skid_groups.rst):
       the grant-count sum (-128.7 ps), the skid selects through four buffer
       levels into window 0 (-109.4 ps) and window 0's slot valid, which also
       drove the accept (-84.7 ps)
   * - rtl/desc/line_window.sv, line_scheduler.sv, tex_desc.sv,
       rtl/top/perf_counters.sv, pavia_tex.sv
     - ``(* keep *)`` on the original window registers too, and
       ``evt_lines`` 5 bits wide
     - design review R20 (synthesis merged the copies) and R21 (16 requests
       in one cycle read as 0 in the 4-bit ``evt_lines``)
   * - rtl/desc/line_coalescer.sv
     - both groups of the stage-10 quad and its record are formed before
       the skid, which holds them in 25 parts of at most 27 bits, each with
       its own gate, select copy and second-group copy; slot s of a group
       reads texels from its line number up
     - the skid select path into window 0 was about 1,024 ps of data at
       global route of 3b88dce, since synthesis folded the select into the
       compaction (runs/desc_skid_groups.rst, runs/desc_compaction.rst).
       Both benches give the same figures, the parent and the new coalescer
       agree cycle for cycle in a lockstep run, and ``make
       formal-line_numbering`` proves the numbering that the narrowed
       compaction relies on. Design review R22 (stage-10 path) stays open.
   * - rtl/desc/line_window.sv
     - the bank compare of every slot pair is registered at a load, each
       slot word has its own clock gate, and the grant count is the number
       of ``req_valid`` bits
     - the global-route probe of 1efe5bd put the worst path inside window
       0, from a slot valid through the head and grant to the select of
       the word bits (-181.2 ps, runs/desc_compaction.rst). Both benches give
       the same figures, mutants and coverage pass, and
       ``formal-review_line_scheduler`` proves the registered compare and
       the grant count (design review, sixth round). At global route of
       9ab7980 the window paths that fail start at stage 10, at the
       accept's register copies or at ``req_ready``, none at a slot valid
       (runs/desc_window_grant.rst).
   * - rtl/slice/tag_bank.sv
     - a second ready register for the ``req_ready`` port, stored inverted,
       beside the bank's own, which the bank's accept reads
     - the seventh sign-off run of ``tex_slice``: ``req_ready[2]`` missed
       by 16.9 ps, with an inverter and a buffer for the internal load
       between its register and the port buffer (runs/slice_ports.rst).
       Both registers take the same next value, so the port is unchanged
       cycle for cycle; the bench gives the same figures, and coverage and
       mutants pass.
   * - rtl/top/north_miss_output.sv (new), north_fill_return.sv,
       north_miss_arbiter.sv, pavia_tex.sv
     - a two-place output stage (output register and skid) between the
       miss arbiter and the miss pins, and a second fill register stage with
       a copy for each slice, which loads only for that slice's banks. The
       arbiter's own output register and skid, the same logic, became an
       instance of the new module, with the same bench figures and cycle
       counts.
     - at global route of the top on the routed ``tex_desc`` of 9ab7980,
       ``miss_ready`` reached the arbiter's output gate enable 98.4 ps late,
       the ``miss_data`` outputs missed by 23.9 ps and ``fill_bank`` into
       the fill registers by 28.4 ps, because the arbiter and the fill
       registers stand in the spine up to 400 um from the north pins
       (runs/top_north_ports.rst). A miss and a fill each take one cycle
       more, which no bound of the interface note limits. The bench passes
       with 0.805 quads a cycle on the workload (3,817 cycles, against 0.808
       and 3,801), peak 1.0, hit latency 14 and credit latency 2. Coverage
       at the top is 99.80% of lines and 99.52% of branches, and the mutant
       run catches 27 of 30 and 19 of 20, with no survivor in the new
       stages. Design review, seventh round.
   * - rtl/top/reg_frontend.sv
     - a ``data_loaded`` register between the load of ``reg_rdata`` and
       the rise of ``reg_ack``, which also blocks a new core access in the
       cycle between them
     - ``reg_rdata`` and ``reg_ack`` were loaded at the same ``reg_clk``
       edge, so an asynchronous master that takes the data as soon as its
       synchronizer shows ``reg_ack`` at 1 depended on the two output paths
       matching. The bench's new check (``reg_rdata`` unchanged at the edge
       that raises ``reg_ack``) failed in all 12 runs on the RTL before and
       passes on this one. The bench gives 0.805 quads a cycle, 3,817
       cycles, peak 1, hit latency 14 and credit latency 2, as before.
       Coverage at the top is 99.80% of lines (974 of 976) and 99.51% of
       branches (407 of 409), both misses in ``perf_event_counter``, and
       the mutant run catches 28 of 30 and 19 of 20. The top's layout has
       not been run on this RTL.

For these three changes ``make synth-tex_desc`` gives 76,567 cells, 10,493
flops and 130 clock gates. Coverage of ``tex_desc`` is 100% of 364 lines and
160 branches, and 99.78% of lines and 99.48% of branches at the top, where
the misses are in ``perf_event_counter``. The mutant runs catch 30 of 30 and
20 of 20 in ``tex_desc``, and 28 of 30 and 18 of 20 at the top. One survivor
at the top is new. It removes the reset of one skid select copy
(``g_skid[6].held``), which then takes ``stall_next``. That is 0 after the
first reset edge, so the copy is 0 from the second, and no reset of the
length that the interface note requires can tell the two apart.
