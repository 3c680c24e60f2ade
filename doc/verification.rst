Pavia-TEX verification
======================

We verify Pavia-TEX at the ports of ``pavia_tex`` with a self-checking
testbench written from the interface note. A Python reference model computes
what every quad must produce. A generator turns the model's results and a
script of register accesses, resets and environment settings into vector files.
The testbench plays the quad source, the memory system, the 16 data banks, the
texel filter and the register master, and checks every transfer against the
vectors and the rules of the interface note. Tag-bank timing (hit or miss,
which way, when a fill returns) is free in the interface note, so the bench
does not predict it. It checks the ways through a data-bank model instead.

The partitions are tested where they stand, by the same bench (instances
``dut.u_desc`` and ``dut.u_slice0`` to ``dut.u_slice3``).

Reference model
---------------

``model/pavia_model.py`` holds the descriptor cache, the layer table, the
staging registers, ``CTRL`` and the two counters that timing does not change
(``COUNT_QUADS`` and ``COUNT_LINES``). For each quad it gives the null flag,
the texel record bit for bit, and the quad's lines in line-number order, each
with its line address and texel mask. Bank, set and tag follow from the line
address. The model follows the steps of the interface note, section Texel
addresses, in order: layer sum and clamp, level clamp and resident fallback,
coordinate shift, footprint, wrap, clamp and mirror, block-linear tiling and
coalescing by first touch.

A descriptor or layer-table entry whose contents are unknown (never written,
or committed from staging registers that a core reset left undefined) makes
the model raise an error when a quad uses it, so no vector rests on a guess.

Vectors
-------

``tests/gen_cases.py`` writes four files a run into ``tests/cases``, and each
file names its generator on its first line. The bench reads them with
``$readmemh`` and writes no file.

.. list-table::
   :header-rows: 1

   * - file
     - one line holds
   * - ``NAME.quad.hex``
     - a quad's port fields and the idle cycles before it is offered
   * - ``NAME.record.hex``
     - the quad's expected texel record
   * - ``NAME.line.hex``
     - one expected line (line address and texel mask), quads in order
   * - ``NAME.command.hex``
     - one command of the run's script

The script releases quads to the source, waits for acceptance or for an idle
environment, makes register accesses with expected read data, changes
environment settings, applies resets and opens and closes figure windows. The
generator keeps the model in step with the script. Before a draining write
that would change the outcome of a released quad, it makes the script wait
until that quad has been accepted, so every quad sees exactly the state that
the model gave it (interface note, section Drain). Quads that do not depend on
the write keep flowing through the drain. The staging registers are not
reset, so after every core reset the script writes all staging words again
before a commit, and no commit is in flight when ``rst_n`` asserts.
Regenerate with ``python3 tests/gen_cases.py`` after a change to the model or
the generator.

Environment models
------------------

.. list-table::
   :header-rows: 1

   * - model
     - behaviour
     - checks
   * - quad source
     - offers released quads in order, holds the fields until accepted,
       optional random idle cycles, waits until a tag is free again
     - no quad accepted after a write of ``CTRL.enable`` = 0 is acknowledged
   * - memory
     - answers each miss with a fill after a latency drawn from a set range,
       one fill a cycle, optional hold of every fill for a set time, optional
       random ``miss_ready``, optionally the newest miss first
     - miss fields and bank, entry below 12 (``MISS_ENTRIES``), entry not
       reused before the credit of its fill request has returned, miss held
       until taken, the line belongs to a quad in flight, ``fill_ready`` at 1
       outside reset
   * - data bank (one per bank)
     - in-order queue, one request a cycle, a credit 8 cycles after
       processing by default (range settable), processing paused or credits
       held by bank mask, one held credit released at a time
     - at most 12 requests without a returned credit, fill requests only for
       returned lines, written to the line's own set; every hit reads a
       ``(set, way)`` that holds exactly the line of its quad tag and line
       number, filled after the last ``INVALIDATE`` acknowledged before the
       quad; a null request on bank ``quad_tag[3:0]``; null and fill
       requests carry zeros where the interface note says
   * - texel filter
     - returns a credit 8 cycles after each record (settable), can hold them
     - at most 12 records without a credit, one record a quad, equal to the
       model's record
   * - register master
     - four-phase handshake started a ``reg_clk`` cycle after ``reg_ack`` was
       seen at 0, abandoned by ``reg_rst_n``
     - read data against the model, ``reg_rdata`` held while ``reg_ack`` is 1,
       one ``reg_ack`` an access, a draining write acknowledged only after
       every quad accepted before it has sent all its requests and every miss
       taken before it has had its fill credit returned, ``STATUS`` at 0
       while a quad or a miss entry is inside the block

Every quad must receive exactly its N line requests (line numbers 0 to N-1,
each once) or one null request, and one record. A quad is finished when all
of them have been processed, and only then is its tag offered again. A
watchdog ends a run that makes no progress for 30,000 cycles.

Clocks and resets
-----------------

``clk`` runs at ``+period_ns`` (0.943 ns in every run). ``reg_clk`` runs at
5.0 ns on average with a phase of 1.37 ns and 20 ps of random jitter on every
half period, so the two clocks slide through every relative phase and each
crossing sees every timing.

Both resets are applied at exactly their minimum length in every run, from
time 0 and in traffic. ``rst_n`` is low for 16 ``clk`` periods plus 4
``reg_clk`` periods of 5.0 ns (35.088 ns) and ``reg_rst_n`` for 8 ``reg_clk``
periods plus 4 ``clk`` periods (43.772 ns). The ``clk`` half periods are
whole picoseconds (471 and 472 ps). A pulse in traffic starts at a phase
where neither of its edges comes within 40 ps of a rising edge of ``clk``,
so the number of ``clk`` edges inside it does not depend on event order.
Nothing is judged before the first reset has acted, so the bench also serves
netlists started from random states. The bench reads the edges of the
interface note, section Resets, as follows:

- R1 is the first rising edge of ``clk`` that samples ``rst_n`` low. There the
  source, memory, data banks and filter drop everything in flight.
- Transfers at R1 to R3 are ignored.
- At the edges R4 to R3' the bench requires ``quad_ready``, ``fill_ready``,
  ``miss_valid``, ``bank_valid`` and ``texel_valid`` at 0.
- From R4' on every rule applies again. Every way of the data-bank model is
  marked unwritten at R1, so a hit before a new fill fails.
- The source may offer a quad in the cycle after R1' and the master starts an
  access in the first ``reg_clk`` cycle after a release.

During ``reg_rst_n`` the master holds ``reg_req`` at 0 and the bench requires
``reg_ack`` at 0 from the third ``reg_clk`` edge on.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - what it shows
   * - ``workload``
     - two views (layers 4 and 5) of a 512 x 512 layered texture, 32 x 24
       quad positions in 8 x 8-quad tiles, views alternating quad by quad,
       scale 1.25 texels a pixel; one frame to warm up, then two measured
       frames that scroll by 14 texels in u and 7 in v each; fills after
       200 cycles, credits after 8
     - sustained rate (``FIGURE quads_per_cycle``); the activity for power
   * - ``peak``
     - warmed one-line quads: 320 rotating over the 16 banks, 320 identical
       quads in one bank, 320 four-line quads in four distinct banks; then
       3,700 more four-line quads outside the windows
     - ``FIGURE peak_quads_per_cycle``, the lowest of the three windows;
       ``COUNT_LINES`` exact at 16,736, so bit 14 of ``reg_rdata`` is read
       as 1
   * - ``hits``
     - 40 warmed quads of 1 to 4 lines in distinct banks, one at a time;
       then credits of banks 3 and 12 held with 24 hit quads waiting, and
       released one at a time; a null quad (``quad_mask`` 0) after every
       second hit quad, with a tag that sends its request to the held bank
     - ``FIGURE hit_latency_cycles``, ``FIGURE credit_latency_cycles``,
       ``COUNT_HITS`` exact, ``COUNT_STALL`` of the starved bank counts, a
       null request that waits for its bank still leaves marked null
   * - ``edges``
     - 26 descriptor variants: width and height each 1, 2, 3 or 65535 and
       random, every wrap mode in u and v, texel sizes 1 to 16 bytes, block
       heights 0 to 5, level counts 0 to 15, layer counts 0 to 4095, table
       bases near the end of the table, random level offsets; coordinates at
       both ends of the 16.8 range; layer entries with holes in the resident
       levels; a descriptor committed invalid and one never written; four
       descriptors with texels of 32 to 128 bytes and blocks of 1 to 128
       GOBs
     - texel addresses, fallback and null quads against the model, also for
       the unsupported sizes, which the block computes as written; fills
       after 1 to 60 cycles
   * - ``registers``
     - register map at reset, unlisted addresses, ``CTRL`` write-back,
       counters with counting on and off, ``INVALIDATE`` and rewrites of a
       descriptor and a layer entry with quads in flight, a descriptor
       committed invalid, the port closed by ``CTRL.enable``, ``STATUS``
       while the memory holds a fill; descriptors 20 and 84 with layer
       entries 16 to 23 and 80 to 87, each staging word followed by a
       ``LAYER_COMMIT`` to an index that ends in the word's number, then
       quads at every level of both
     - drain semantics, read-back, ``INVALIDATE`` (every line misses again,
       no hit on a line filled before it), counters exact where timing does
       not decide them; layer-table writes leave the descriptor staging
       words alone; a commit into one half of the descriptor cache or the
       layer table leaves the entry at the same offset in the other half
       unchanged
   * - ``stress_a``, ``stress_b``
     - five lines of one set of one bank (both ways pending), twenty lines of
       one bank with two lines a quad (full miss entries and wait buffer),
       credits of eight banks held across fills, data banks paused, quads of
       up to 16 lines, random traffic with one null quad in ten (no active
       pixel, a descriptor never committed, no resident level); fills after
       1 to 400 cycles, ``miss_ready`` at 1 in 40% of cycles, credits after
       8 to 24 cycles, record credits held
     - no request lost, duplicated or reordered against its fill; entries
       reused only after their fill credit; every line read from the right
       way; null requests marked null when their bank holds them back
   * - ``reset_core``
     - 27 ``rst_n`` resets in traffic at minimum length, 24 of them fired
       during a register access at 0 to 1.125 of the length of the ``ID``
       read before it, about two steps a ``reg_clk`` cycle
       (write of ``CTRL``, read of ``ID``, write of ``COUNT_CLEAR``); quads
       offered in the first cycle after release
     - quiet ports in reset, every access completed once, first quads null
       (descriptor valid bits are 0 after ``rst_n``), layer table kept
   * - ``reset_register``
     - 32 ``reg_rst_n`` resets at minimum length during a write of ``CTRL``,
       swept in the same way, half of them while the write
       drains behind fills of 60 to 120 cycles; a new write of ``CTRL`` in
       the first ``reg_clk`` cycle after release
     - ``reg_ack`` at 0 within three edges, the new write applied once with
       its own data after the abandoned one (read back)
   * - ``reset_both``
     - 24 resets of both pins together, each at its minimum length, swept
       over a write of ``CTRL``
     - as the two runs above
   * - ``revisit``
     - two lines in each of two sets of every bank; warmed, then touched
       again after an ``INVALIDATE`` and after a ``rst_n`` in hit traffic;
       four misses a bank with waiters on every entry and fills returned
       newest first; three lookups of one line and a second line of the set
       back to back, fills after 1 to 3 cycles; the credits of one bank
       spent by hits and held (see Miss protocol cases); 400 sparse hit
       quads with ``STATUS`` reads and writes of ``CTRL``; 192 single hit
       quads offered 10 to 17 cycles apart with 110 ``STATUS`` reads; quads
       of two descriptors behind held credits and paused banks
     - every line misses again after ``INVALIDATE`` and after ``rst_n``
       (``COUNT_MISSES`` exact), no stale way is hit, ``STATUS`` reads 0
       while quads are only in the descriptor pipeline and at every step
       of a lone quad's passage, drains wait for them, each stalled quad
       keeps its descriptor
   * - ``sweep``
     - two lines in every set of every bank (2,048 lines, two a quad),
       filled into both ways, then a ``rst_n`` while idle and all lines
       touched twice again; then, six sets a bank at a time, a third line
       of each set takes way 0 with a fill after 330 cycles, the line that
       it displaced comes back into way 1 with a fill after 1 cycle, and the
       third line is looked up again before its own fill
     - no valid bit survives ``rst_n`` and a fill sets only its own set and
       way (every line misses once after the reset, then hits;
       ``COUNT_HITS`` and ``COUNT_MISSES`` exact at 2,048); a fill into
       way 1 does not validate a pending way 0 (``COUNT_HITS`` exact at 0
       and ``COUNT_MISSES`` at 2,048 over the third-line rounds)

Miss protocol cases
-------------------

The miss protocol models (the note Miss protocol models, section What the
models found) give nine situations that the bench must reach. The table gives
the runs that reach each one, and ``revisit`` reaches all of them by directed
traffic. The counts come from a scratch build of the bench that counts, in
every tag bank, the internal condition given in the last column. These
monitors are not part of the committed bench, because they name internal
signals and would not serve a netlist.

.. list-table::
   :header-rows: 1

   * - case
     - runs
     - condition counted in ``revisit``
   * - 1. three back-to-back lookups of one line into an empty set, one
       miss and the others after its fill request
     - ``revisit``, ``workload``, ``reset_core``
     - a lookup that uses the tag bypass of the primary miss one cycle
       before (106)
   * - 2. back-to-back primary misses of two lines in one set take
       different ways
     - ``revisit``, ``stress_a``, ``stress_b``, ``workload``
     - two allocations in one set on consecutive cycles (16)
   * - 3. a missed line keeps waiters after its fill request with credits
       held, and a miss of another line in the set does not take its way
     - ``revisit``
     - a miss held in stage 2 with both ways pending, waiters present and
       no credit (214)
   * - 4. an entry whose fill request waits at zero credits is not reused,
       fill latency 1 to 3
     - ``revisit``, ``stress_a``, ``stress_b``
     - a fill request waiting with no credit (460)
   * - 5. stage 2 held for credits while requests keep arriving, every
       request leaves once
     - ``revisit``, ``hits``, ``stress_a``, ``stress_b``
     - stage 2 held with a request behind it and no credit (416)
   * - 6. a credit returned in the cycle one is spent, never more than 12
       outstanding
     - ``revisit``, ``hits``, ``stress_a``, ``stress_b``
     - a request sent on the credit returned in the cycle before, with the
       counter at 0 (98)
   * - 7. full wait buffer, credits withheld, a secondary miss held in
       stage 2, drained once credits return
     - ``revisit``
     - a secondary miss held in stage 2 with the wait buffer full and no
       credit (202)
   * - 8. a lookup in the cycle its line's fill request leaves is sent
       once, after the fill
     - ``revisit``, ``workload``, ``stress_b``
     - a secondary miss in stage 2 of the set whose fill request leaves
       (4)
   * - 9. waiters of one line leave in lookup order
     - every run with misses
     - a waiter released with more waiters behind it (445)

The bench checks the outcome of each case at the ports: every read from
the right way, no entry reused before its fill credit, at most 12 requests
without a credit and every request exactly once. It does not see
the order of waiters of one line against each other, which only the
pipeline model checks. Cases 1 and 8 are counted through the nearest
internal condition and not matched cycle for cycle.

Each run is started as ``+case=NAME``, and the sign-off tool adds
``+period_ns=0.943``. A run passes when its last line is ``BENCH PASS``. An
error prints ``ERROR`` with the cycle and the failing quad, line or access,
and the run ends after ten errors with ``BENCH FAIL``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - bound
   * - ``quads_per_cycle``
     - quads accepted in the workload window over the cycles from its first
       to its last acceptance, both included
     - at least 0.75
   * - ``peak_quads_per_cycle``
     - the same ratio in each window of the ``peak`` run, the lowest of them
     - 1.0
   * - ``hit_latency_cycles``
     - the most, over the measured quads, from the edge that accepts a quad to
       the edge that registers its first data-bank request
     - at most 14
   * - ``credit_latency_cycles``
     - the most, over the released credits, from the cycle in which
       ``bank_credit[b]`` is 1 to the cycle in which ``bank_valid[b]`` is 1
     - at most 4

The bounds are judged by the sign-off goals, not by the bench.

The workload's scroll is chosen for the design point of the plan, section Wait
buffer, where about a fifth of the requests wait for a fill. In the measured
frames 165 of the 5,932 requests find a new line, and by the model about 17%
of the requests come within 210 cycles of their line's first touch and so
wait. A window that starts cold, with the whole first frame missing, makes
about 48% of the requests wait and is not what the rate is specified for.

Readings of the interface note
------------------------------

Where the interface note leaves a choice open, the bench accepts every
outcome that the note allows:

- Texel records may leave in any order against the requests. Records and
  requests are matched by quad tag.
- ``COUNT_HITS`` depends on when lookups meet pending lines. The bench checks
  that hits and misses together do not exceed the lookups, and checks the
  exact count only where every line is resident, or where every repeated
  lookup must meet its line pending (the third-line rounds of ``sweep``).
  ``COUNT_MISSES`` must equal the misses that the memory saw.
  ``COUNT_STALL`` is only checked to count when a bank is starved of
  credits.
- The third-line rounds rely on the repeated lookups reaching their bank
  within 330 cycles of the line's miss. This RTL leaves about 50 cycles to
  spare (the count stays 0 with fills after 280 cycles and not with 250), so
  a count above 0 there can also mean that a slower pipeline has moved the
  lookups out of their window.
- An access acknowledged close to ``rst_n`` may have been applied before the
  reset or again after it. The accesses in flight at a core reset are chosen
  so that both give the same result.
- Reads of write-only registers are not checked.
- ``STATUS`` may follow the block a few cycles late. A ``STATUS`` read must
  return bit 0 at 0 when a quad (from its acceptance until its record and
  every request have left) or a miss entry (from its miss until its fill
  credit) was inside the block from four ``clk`` cycles before ``reg_req``
  rose until ``reg_ack`` rose. Other reads are checked only where the script
  gives a value.

Coverage
--------

We measure line and branch coverage of the RTL over all twelve runs with the
sign-off tool. The partition levels run the same bench and count the
instances ``dut.u_desc`` and ``dut.u_slice0``.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - lines
     - branches
     - run time
   * - ``pavia_tex``
     - ``signoff run signoff/pavia_tex.toml -j 4 --only coverage``
     - 99.79% (949 of 951)
     - 99.40% (334 of 336)
     - 87 s
   * - ``tex_desc``
     - ``signoff run signoff/tex_desc.toml -j 4 --only coverage``
     - 100% (387 of 387)
     - 100% (111 of 111)
     - 66 s
   * - ``tex_slice``
     - ``signoff run signoff/tex_slice.toml -j 4 --only coverage``
     - 100% (295 of 295)
     - 100% (121 of 121)
     - 62 s

The bar is 90% of lines and of branches at every level. The descriptors
with texels above 16 bytes in ``edges`` reach the clamp of the line compare
in the tiling stage, which no other run does.

Two points of the top stay uncovered. Both belong to the saturation of the
event counters (``perf_event_counter.sv``), which is reachable but needs
2^32 events, far more than any run makes. One point is excluded in
``signoff/pavia_tex.toml``, the ``default`` item of the access sequence in
``reg_core``. That sequence resets to ``IDLE`` and moves only between its five
named states, so no input reaches the three unused codes of its 3-bit state.

Mutants
-------

``signoff run signoff/pavia_tex.toml -j 4 --only mutants`` draws 30 mutants
over all modules and 20 in control logic and runs the twelve runs against
each. It takes about 20 minutes with four cores. The bars are 26 of 30 and
14 of 20, and the runs catch 27 of 30 (one more proved equivalent) and 19 of
20.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - result
   * - ``line_flags.sv:75``, ``fill_way == w[0]`` stuck at 1 (bank 5,
       set 8, way 0)
     - a fill request into way 1 of set 8 also sets the valid bit of way 0
     - caught by ``sweep`` in its third-line rounds
   * - ``line_flags.sv:67``, ``rst`` stuck at 0 in the valid bit of bank 11,
       set 63, way 0
     - a fill request that leaves at an edge with ``rst`` at 1 still sets
       the valid bit
     - survives, no legal input shows it (see below)
   * - ``descriptor_memory.sv:150``, ``fresh`` stuck at 0
     - the read-hold register is never selected
     - survives, no input shows it (see below)
   * - ``wait_buffer.sv:79``, the released place dropped from the free-place
       search
     - a place released at an edge can be chosen one cycle later
     - survives, it only delays a park when every other place is busy
   * - ``perf_event_counter.sv:40``, ``clear`` inverted in the reset of the
       carry of ``COUNT_STALL[15]``
     - the carry into the upper half of that counter is held at 0
     - survives, no run stalls bank 15 for 65,536 cycles

The valid bits of the tag banks need their stimulus in every bank, set and
way, because a mutant of ``line_flags.sv`` sits in one of them. The reset
part of ``sweep`` fills both ways of every set before ``rst_n`` and then
misses on every line, which catches a valid bit that keeps its value through
the reset and a fill into way 0 that validates way 1. After a reset or an
``INVALIDATE`` the first allocation of a set always takes way 0, so a fill
into way 1 while way 0 is not valid needs way 0 pending. The third-line
rounds make that case in every set. We checked them on a copy of the RTL in
which any fill into one chosen set also validates one chosen way, in every
bank. ``sweep`` failed for each of the 128 choices (64 sets, two ways), and
it fails on the drawn mutant too (``quad 3201 line 1 reads bank 5 set 8 way
0 holding line 00038008d, expected line 00038088d``).

The reset mutant of ``line_flags.sv:67`` changes the valid bit only when a
fill request leaves at the last edge at which ``rst`` is 1. The same reset
clears the fill-request register at its first edge, so from the second
reset edge on no fill request leaves, and the reset then clears the bit.
``rst`` follows ``rst_n``, which stays low for at least 35.088 ns, some 37
``clk`` periods. Only a one-edge reset, which the interface note does not
allow, would show this mutant. We ran all twelve runs on a copy of the RTL
with this change in every bank, and all passed.

The ``fresh`` mutant turns the read-hold register off, so the descriptor
fields always come from the SRAM outputs. The SRAM keeps its read data in
every cycle without a read, and a write leaves its read port unchanged.
Reads happen only at an advancing edge, and descriptor commits only while
the pipeline is drained, so the SRAM output never changes while a stalled
stage waits for it. No input makes this mutant visible at the ports, in
simulation or in the netlist, with a macro that holds its read data.

Mutants of tex_desc
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tex_desc.toml -j 4 --only mutants`` draws 30 and 20
mutants inside ``tex_desc`` and judges them through the same twelve runs in
about 5 minutes. The runs catch 29 of 30 and 18 of 20, against bars of 26
and 14. The table gives the mutants that need the directed parts of
``registers``, ``hits`` and ``stress_a``/``stress_b``, and the three that
survive.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - result
   * - ``sram_layer.sv:11``, address bit 6 of layer-table SRAM 0 stuck at 1
     - entries 0 to 63 share their words with entries 64 to 127
     - caught by ``registers`` (entries 16 to 23 and 80 to 87)
   * - ``sram_desc.sv:11``, clock of descriptor SRAM 1 stuck at 0
     - descriptors 64 to 127 are never written or read
     - caught by ``registers`` (descriptor 84)
   * - ``descriptor_memory.sv:122``, read enable of descriptor SRAM 0 stuck
       at 1
     - a commit to descriptor 64 + k also writes descriptor k
     - caught by ``registers`` (descriptor 20 read after the commit of 84)
   * - ``descriptor_memory.sv:67``, target test of staging word 7 stuck at 1
     - a commit whose index ends in 7 also loads staging word 7
     - caught by ``registers`` (levels 10 and 11)
   * - ``line_scheduler.sv:97``, the null flag of the line registers not
       held
     - a null request that waits for its bank leaves as a lookup
     - caught by ``hits`` and ``stress_b``
   * - ``remainder_step.sv:44``, ``enable`` stuck at 1 in the fits test of
       multiple 6 of lane 7, step 5
     - in clamp mode in v, step 5 may subtract six times the height
     - survives, equivalent at the ports (see below)
   * - ``tex_desc.sv:604``, ``u_scheduler.busy`` left out of the idle flag
     - ``desc_idle`` rises one cycle early while a group waits in the line
       registers
     - survives, the other idle flags cover that cycle (see below)
   * - ``descriptor_memory.sv:150``, ``held`` stuck at 0
     - the read-hold register is selected only in the first stalled cycle
     - survives, as the ``fresh`` mutant above

The remainder mutant changes nothing in wrap and mirror mode, where
``enable`` is already 1. In clamp mode no step subtracts, and the mutant
can subtract six times the height at step 5 only when the upper bits hold at
least that much. The difference is ORed into those bits, so the value stays
above the height, ``saturated`` and ``beyond`` stay 1 and the clamp takes
the last row without the remainder. ``edges`` reaches the changed multiple
with live quads in 46 cycles and passes. We also ran a SAT proof in Yosys
on one lane, its five steps with and without the change and its wrap lane,
in clamp mode: the row outputs are equal for every height and every 15-bit
magnitude. The same proof on the step's own result finds a difference
(height 44, magnitude 16,640), so the proof does see the change.

The scheduler mutant lets ``desc_idle`` rise in the cycle after a group
loads into the line registers, one cycle before its lines are inside the
tag banks. For a quad's first group, the texel record enters the top's
record queue at the same edge and keeps that queue's empty flag at 0
through the cycle. A second group loads at the edge at which the last line
of the first group enters its tag bank, so the slice flags are 0. A scratch
monitor on a copy of the RTL with this change counted no cycle, over all
twelve runs, in which the early ``desc_idle`` met every other idle flag of
the register core at 1. Neither ``STATUS`` nor a drain can see it.
The ``STATUS`` check of ``revisit``, which reads the register throughout
the passage of single quads, would catch an early flag that reached the
register core.

All eight were checked on patched copies of the RTL in a scratch build: the
five caught ones fail the runs named above, and the three survivors pass all
twelve runs.

Not checked
-----------

- Counter saturation at 0xFFFFFFFF, which no run of this length reaches.
- The carry into the upper 16 bits of the counters. No counter passes
  65,535 in any run (the largest exact count is ``COUNT_LINES`` at 16,736).
- ``bank_data``, ``texel_data``, ``miss_data`` and ``reg_rdata`` in cycles
  where their valid or acknowledge is 0, because the interface note does not
  fix them there.
- ``scan_out`` and scan shifting, which the scan simulation covers.
- That a miss entry is reused only after its waiters have left. The bench
  checks the fill credit part of that rule, and a waiter that left late would
  read a replaced line and fail the way check.
- The exact values of ``COUNT_HITS`` under misses and of ``COUNT_STALL``.
- The descriptor read-hold register. The SRAM model keeps its read data in
  cycles without a read, and no read happens during a stall, so the register
  changes nothing at the ports in simulation.
- The number of free wait places. A place that is never freed again only
  makes the wait buffer smaller, which no port rule fixes.

Four-state check
----------------

``tests/four_state`` holds a short Icarus run, which starts every flop
unknown. It applies both resets at their minimum length and then requires
``quad_ready``, ``miss_valid``, ``fill_ready``, ``bank_valid``,
``texel_valid`` and ``reg_ack`` to be known for 200 cycles, reads ``ID`` and
requires them known for 200 cycles more. The clock gate is simulated by the
ASAP7 cell model, read in place from the platform. The run passes only on
its last line ``FOUR STATE PASS``, so a build error or a crash fails it.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - run time
   * - ``make four-state``
     - the run on the RTL of the tree
     - 7 s
   * - ``make four-state-selftest``
     - the run above, then the run on a copy of the RTL patched by
       ``tests/four_state/fill_request_reset.patch``, which removes the
       reset of the fill-request register of the miss entries; it passes
       only when that copy fails with ``bank_valid`` unknown
     - 12 s

Icarus takes an unknown ``if`` condition as false, so an unknown that only
reaches a control output through an ``if`` is not seen. The same removal
applied to the miss-request register, for example, stays hidden behind the
``if`` of the slice's miss arbiter and the run passes. The check therefore
finds missing resets on paths built from assignments. Missing resets behind
an ``if`` are left to the gate-level runs, which start from random states
and from all ones.
