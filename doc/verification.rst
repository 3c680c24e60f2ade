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
     - read data against the model, ``reg_rdata`` unchanged at the
       ``reg_clk`` edge that raises ``reg_ack`` and held while ``reg_ack`` is 1,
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
       3,700 more four-line quads outside the windows; last, after its
       counters are read and cleared, the traffic of ``all_banks``
     - ``FIGURE peak_quads_per_cycle``, the lowest of the three windows;
       ``COUNT_LINES`` exact at 16,736, so bit 14 of ``reg_rdata`` is read
       as 1; then as ``all_banks``
   * - ``hits``
     - 40 warmed quads of 1 to 4 lines in distinct banks, one at a time;
       then credits of banks 3 and 12 held with 24 hit quads waiting, and
       released one at a time; a null quad (``quad_mask`` 0) after every
       second hit quad, with a tag that sends its request to the held bank;
       last, the credits of bank 15 held for 66,560 cycles with 24 hit
       quads waiting
     - ``FIGURE hit_latency_cycles``, ``FIGURE credit_latency_cycles``,
       ``COUNT_HITS`` exact, ``COUNT_STALL`` of the starved bank counts, a
       null request that waits for its bank still leaves marked null;
       ``COUNT_STALL[15]`` within 64 of the held cycles, so the carry into
       its upper half is read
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
       third line is looked up again before its own fill; last, an
       ``INVALIDATE`` and 64 rounds of one set in every bank, each a quad
       of the set's third, first and second line with the fills held for
       160 cycles and returned newest first, then every second line looked
       up again
     - no valid bit survives ``rst_n`` or ``INVALIDATE`` and a fill sets
       only its own set and way (every line misses once after the reset,
       then hits; ``COUNT_HITS`` and ``COUNT_MISSES`` exact at 2,048, and
       at 0 and 3,072 after ``INVALIDATE``); a fill into way 1 does not
       validate a pending way 0 (``COUNT_HITS`` exact at 0 and
       ``COUNT_MISSES`` at 2,048 over the third-line rounds); a pending way
       is not replaced (every second line reads its own line, and
       ``COUNT_HITS`` is exact at 1,024)
   * - ``all_banks`` (the last part of ``peak``)
     - 16 lines warmed, every bank's credits held until each bank stops
       with its ready low, then a quad with lines in banks 4 to 7 and 12 to
       15 and one with lines in banks 0 to 3 and 8 to 11, so that all four
       request windows hold lines, and every credit returned at one edge
     - 16 requests granted in one cycle are all counted (``COUNT_LINES``
       and ``COUNT_HITS`` exact at 240, ``COUNT_QUADS`` at 30,
       ``COUNT_MISSES`` 0)

The twelve runs are the sign-off tool's limit, so ``all_banks`` has no run
of its own. The generator appends it to ``peak``, whose purpose is the
request rate and an exact ``COUNT_LINES``, and also writes it alone as
``all_banks`` for a short run by hand (``+case=all_banks``, not in the run
list). It answers R21 of the design review (fourth review). The expected
``COUNT_QUADS`` and ``COUNT_LINES`` come from the model, and
``COUNT_HITS`` from the script, which sends each of the 16 warmed lines 15
times. The bench does not check that the 16 requests leave in one cycle.
A later change to the windows' timing could therefore let the case pass
without reaching 16 grants, and only a fault run such as the one below
shows that it reaches them.

We checked on 27 December 2026, on the tree of commit ``7666a3b`` with
``all_banks`` in ``peak``, that the run catches the fault of R21. In a copy
of that RTL, ``evt_lines`` was narrowed to 4 bits at the ``tex_desc`` port,
in the top's net, in the line event register and in the increment of its
counter. ``signoff run signoff/pavia_tex.toml -j 2 --only bench`` on the
copy failed ``peak`` alone, and the other eleven runs passed::

    ERROR at cycle 6596: read of 0104 returned 000000e0, expected 000000f0 under mask ffffffff

``COUNT_LINES`` read 224 of 240, as in the hand run on 3b88dce. On the
tree itself, ``--only lock,design,bench`` of ``tex_desc``, ``pavia_tex``
and ``tex_slice`` (``-j 2`` each) passed every run, with the figures
unchanged at 0.808 quads a cycle, peak 1.0, hit latency 14 and credit
latency 2. The top's bench binary of that run takes 6,786 ``clk`` cycles
for ``peak``, against 5,980 for the ``peak`` vectors committed at
``7666a3b``, and 248,322 for all twelve runs. Their wall times added up to 39.1 s with a load average near
14 on the machine's 15 cores, close to the 40 s that the sign-off tool
allows for all runs together, although ``peak`` took only 1.2 s of it.
``--only coverage`` of the top passed with 99.79% of lines (957 of 959)
and 99.50% of branches (401 of 403). The two points left are those
of the counter saturation (see Coverage).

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

``make workload-variants`` runs the workload with single changes
(tests/workload_variants.py): other layer bases, 8-byte texels, blocks of
one GOB, and the first frame measured cold with fills after 200 and after
20 cycles. The bench checks each variant's records and lines against the
model as in its own runs. The target prints each variant's quads a cycle and
fails when a run fails or prints no figure; it failed, as it must, on a copy
in which every expected record had one bit flipped. Its figures, on the RTL
of f2f95a6, are in the interface note, section Performance; the cold first
frame runs at 0.404 quads a cycle. The target is a measurement: it is not a
step of CI nor of the sign-off bench.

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
instances ``dut.u_desc`` and ``dut.u_slice0``. The figures come from the CI
run on commit ``cd432d4`` (see Continuous integration), one core each.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - lines
     - branches
     - run time
   * - ``pavia_tex``
     - ``signoff run signoff/pavia_tex.toml -j 1 --only coverage``
     - 99.78% (926 of 928)
     - 99.48% (383 of 385)
     - 177 s
   * - ``tex_desc``
     - ``signoff run signoff/tex_desc.toml -j 1 --only coverage``
     - 100% (364 of 364)
     - 100% (160 of 160)
     - 159 s
   * - ``tex_slice``
     - ``signoff run signoff/tex_slice.toml -j 1 --only coverage``
     - 100% (295 of 295)
     - 100% (121 of 121)
     - 122 s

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

``signoff run signoff/pavia_tex.toml -j 3 --only mutants`` draws 30 mutants
over all modules and 20 in control logic and runs the twelve runs against
each. On commit ``f601bb4`` it took 1,472 s with three cores, and in the CI
run on ``cd432d4`` 1,138 s with six. Both drew the same mutants. The bars
are 26 of 30 and 14 of 20, and the runs catch 28 of 30 (one more proved
equivalent) and 18 of 20. The draw follows the text of each expression, so
the table below changes when the RTL around a mutant does.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - result
   * - ``perf_event_counter.sv:40``, ``clear`` inverted in the reset of the
       carry of ``COUNT_STALL[15]``
     - the carry into the upper half of that counter is held at 0
     - caught by ``hits`` (``read of 017c returned 0, expected 66496 to
       66624``)
   * - ``line_flags.sv:75``, ``fill_way == w[0]`` stuck at 1
     - a fill request into way 1 also sets the valid bit of way 0
     - caught by ``sweep`` in its third-line rounds
   * - ``line_flags.sv:67``, ``rst`` stuck at 0 in the valid bits of bank 11
     - a fill request that leaves at a reset edge still sets its valid bit
     - survives, unreachable with the reset length of the interface note
       (``make formal-line_flags_reset``)
   * - ``descriptor_memory.sv:163``, ``fresh`` stuck at 0
     - the read-hold register is never selected
     - survives, equivalent at the ports (``make formal-descriptor_hold``)
   * - ``line_coalescer.sv:129`` of commit ``cd432d4`` (line 186 since
       ``1efe5bd``), ``rst`` stuck at 0 in the ``held`` flag of group skid 6
     - the flag that selects the skid word of texels 12 and 13 is not reset
     - survives, equivalent at the ports (``make formal-coalescer_reset``)
   * - ``wait_buffer.sv:79``, the released place dropped from the free-place
       search
     - a place released at an edge can be taken one cycle later
     - survives, it delays a park only when every other place is busy, and
       the interface note leaves that cycle free
       (``make formal-wait_buffer_free``)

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

The carry of ``COUNT_STALL[15]`` is read at the end of ``hits``, where bank
15 is held for four waits of 16,640 cycles. The waits keep the watchdog
quiet. The stall starts once the bank has spent its 12 credits and filled
its skid, and ends a few cycles after the credits return, so the count must
lie within 64 of 66,560. It read 66,535. A copy of the RTL whose carries are
held at 0 reads 999 there and fails the run.

The partitions' own runs draw mutants too (``--only mutants`` on
signoff/tex_slice.toml and signoff/tex_desc.toml). At commit ``2de363b`` the
slice's draw passed its bars in 375 s on four threads and left six survivors
with neither a test nor a proof. Two of them are now caught by the last
round of ``sweep``, one changes no request that is sent, and three change
only what the interface note leaves free. Bank numbers are those of the
slice. The top holds four copies of the changed slice, so bank 2 of the
slice is bank 2, 6, 10 and 14 of the block.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - result
   * - ``line_flags.sv:67``, the write that marks way 1 of set 15 pending at
       an allocation stuck at 0 (bank 2)
     - a third line of the set takes way 1 while the second line's miss is
       outstanding, and the older fill can then leave the way valid with
       the wrong line
     - caught by ``sweep`` (``quad 5180 line 0 reads bank 14 set 15 way 1
       holding line 0003800f1, expected line 0003804f1``)
   * - bit 3 of the address of the ``INVALIDATE`` write of way 1 of set 28
       inverted (bank 0)
     - that write clears set 20 instead, so way 1 of set 28 stays valid
       through ``INVALIDATE``
     - caught by ``sweep`` (``quad 4288 line 1 hits line 0003801cc filled
       before the last INVALIDATE``)
   * - ``clock_gate.sv:9``, the clock of the payload gate of wait-buffer
       place 23 inverted (bank 1)
     - the place takes its payload at the falling edge, half a cycle early,
       in a cycle in which it is free
     - survives, no request that is sent changes
       (``make formal-place_gate`` and ``make formal-wait_buffer_free``)
   * - ``miss_table.sv:130``, ``!fill_request || fill_send`` stuck at 1 in
       the fill choice (bank 0)
     - the fill request that waits for a credit is chosen again in every
       cycle, so an entry with a lower number that is filled later leaves
       first
     - survives, the interface note lets the fill requests of one bank
       leave in any order
   * - ``line_flags.sv:87``, ``rst`` stuck at 0 in ``rst || inv`` of the LRU
       bits (bank 0)
     - the LRU bits keep their value through ``rst_n``, so the first
       allocation of a set after a reset can take way 1
     - survives, the interface note leaves the way free
   * - ``wait_buffer.sv:97``, ``park || !place_free`` stuck at 1 (bank 1)
     - the free place is chosen again in every cycle, and with one place
       free ``place_free`` falls in every second cycle, so a park can wait
       one cycle
     - survives, the interface note fixes no cycle for a park
       (``make formal-wait_buffer_free`` fails on it)

The pending bits need their stimulus in every set and way, as the valid bits
do. A way that an allocation fails to mark pending can be taken by a third
line of its set, whose tag then replaces the second line's while two fills
are owed to the way. The last round of ``sweep`` makes this case in every
set. After ``INVALIDATE`` a quad looks up the set's third, first and second
lines in that order, so the first two take both ways and the second line
finds them pending. The round's fills are held for 160 cycles and then
returned newest first. In a changed copy the older line is therefore
written last, and the second line reads it when it is looked up again at
the end. With the fills in miss order the two writes would land in the right
order, which is why the round holds them. We
checked the round on a copy of the RTL in which an allocation leaves one
chosen set and way unmarked, in every bank. ``sweep`` failed for each of the
128 choices. With way 0 chosen it fails already in the third-line rounds
(``COUNT_MISSES`` 2,064 instead of 2,048), and with way 1 only in the last
round. The hold must cover the misses of all 16 banks. A copy with the
drawn mutant alone was caught in all four slices with a hold of 80 cycles
and in only three or one with 60 or 40, so 160 leaves a factor of two.

The same round catches a valid bit that survives ``INVALIDATE``. Before it,
the third-line rounds leave every set with its third line in way 0 and its
first line in way 1, so the first two lookups after ``INVALIDATE`` meet
both ways before either is allocated again. On a copy in which
``INVALIDATE`` leaves one chosen set and way valid, in every bank,
``sweep`` failed for each of the 128 choices, each with a hit on a line
filled before the ``INVALIDATE``. Which way holds which line follows from
the RTL taking way 0 first after a reset or an ``INVALIDATE``. A bank that
chose otherwise would still pass the round but could leave a stale way
unseen.

The inverted gate clock is closed in three steps. ``formal-place_gate``
proves, for one place's gate and flop with the enable and payload driven
from flops on the rising edge, that the flop behind the inverted clock
holds what the built one holds, except in the second half of a cycle whose
enable is 1, when it already holds that cycle's payload. The last part of
``formal-wait_buffer_free`` proves that the place that stage 2 writes (the
chosen free place, in every cycle with a lookup) holds no parked request and
is not the place released in that cycle. Read from the RTL, a payload
reaches the ports only through the bank's output register, which loads at
the rising edge, and a reset, which enables every gate, clears that
register's valid at the same edge. So no request that is sent changes.
``bank_data`` can still differ in a cycle without ``bank_valid``, which the
interface note leaves open and the sign-off tool counts, if a requested
release points at a free place. The proof rules that out only in the cycle
of a send.

The fill choice of ``miss_table.sv`` is kept until it is sent (plan, section
Tag bank). Without the hold the lowest filled entry is chosen in every
cycle, which only reorders the fill requests of one bank. The interface
note (section Data-bank requests) orders a fill request only after the
reads of the line that its way held before and before the requests that
need its line. Neither depends on the order of two fill requests, because
two entries never own one way at once. We list this as a finding: nothing
at the ports depends on the hold, and a test can not catch its loss.

The LRU bits of ``line_flags.sv`` are cleared by ``rst`` and ``inv``.
Without the reset a set keeps its old LRU bit through ``rst_n``. Every other
decision of a tag bank treats the two ways alike, so such a set behaves as
the built one with its ways swapped until the next ``INVALIDATE``, and only
the way number of its requests differs. The interface note leaves the way
to the bank (section Tag banks), and after a reset it defines no history,
so no test at the ports can catch the change. This is a finding as well.
Nothing at the ports depends on the reset of the LRU bits. It only makes
the first allocation after a reset take way 0, which the third-line rounds
and the last round of ``sweep`` use to meet both ways. The swap is read
from the RTL and not proved.

The ``wait_buffer.sv:97`` mutant delays a park as the ``wait_buffer.sv:79``
mutant did (see Proofs), and ``formal-wait_buffer_free`` fails on it.

We ran the draw again on 27 December 2026 on the tree of commit
``eede2c3`` with the new round of ``sweep``
(``signoff run signoff/tex_slice.toml -j 4 --only mutants``). It drew the
same mutants, caught 28 of 30 and 18 of 20 (bars 85% and 70%) and took
482 s beside other flow runs. The survivors are the four in the table.
``--only lock,design,bench`` of ``tex_slice``, ``tex_desc`` and
``pavia_tex`` (``-j 2`` each, same tree and day) passed every run, with
bench steps of 85 s, 78 s and 82 s. ``sweep`` now checks 5,376 quads in
29,297 cycles (3.5 s) against 3,840 quads in 12,882 cycles (1.5 s) before,
and the twelve runs of the top took 31.8 s together. ``make
formal-wait_buffer_free formal-place_gate`` passed in 2.3 s, and
``remainder_clamp``, ``descriptor_hold`` and ``line_flags_reset`` passed in
``make formal``. ``coalescer_reset`` ended UNKNOWN there, on a
``line_coalescer.sv`` and a proof that were being changed at the time, so
that result says nothing about the committed RTL.

Proofs
~~~~~~

Every survivor that we call equivalent or unreachable has a proof, and
``make formal`` runs all of them. Before ``review_line_scheduler`` joined
it took 2.5 minutes alone and 233 s in the CI run; with it, 7 min 8 s
beside a detailed route on eight threads (27 December 2026). Each proof
is an SBY run on the RTL as built. Where it compares a changed module, the
copy is written into ``build/formal/changed`` by ``formal/changed_rtl.py``,
whose edit must match the RTL exactly once, so a proof never runs on an
unchanged copy. Clock gates are simulated by a latch model of the kit cell.
In the proofs over time a reset lasts at least two ``clk`` edges, far less
than the interface note asks, and nothing is judged before the first reset
has ended.

.. list-table::
   :header-rows: 1

   * - target
     - what it proves
     - bad input that fails it
   * - ``formal-remainder_clamp``
     - one lane's five remainder steps and its wrap lane in clamp mode,
       built and with the sixth multiple of step 5 enabled, give equal
       rows for every size (1 to 65,535), magnitude, sign and half-texel
       flag
     - a wrap lane that takes the remainder when ``beyond`` is 1 (rows
       8,192 and 10,240 at size 32, magnitude 8,192)
   * - ``formal-descriptor_hold``
     - with the quad input and the descriptor memory joined as in
       ``tex_desc``, the fields equal the SRAM word last read in every
       cycle, as built and with ``fresh`` or ``held`` stuck at 0
     - a quad input that reads the SRAM while stalled (counterexample at
       step 9)
   * - ``formal-line_flags_reset``
     - the line flags as built and with a fill request setting its valid
       bit at a reset edge, in every set and way, differ only between the
       first and the second edge of a reset; in the cycle after any reset
       edge the tag bank sends no fill request and its input register,
       skid and stage 2 are empty
     - a miss table whose fill-request register is not reset (bank task,
       step 1); with resets of one edge allowed the flags task fails too
   * - ``formal-coalescer_reset``
     - the line coalescer as built and without the reset of any group
       skid's ``held`` flag offer the same word except in the cycle after
       a first reset edge, when neither offers a group, and their skids
       and handshakes always agree; in the cycle after any reset edge
       stage 10 and the skid are empty
     - an address stage without the reset of ``s10_valid`` (step 1), and a
       coalescer whose ``stall_next`` also follows ``s10_null`` (step 3)
   * - ``formal-wait_buffer_free``
     - the wait buffer, with the inputs that a tag bank can give it,
       offers a place in every cycle in which one is free, from the cycle
       after its release on; the place that stage 2 writes holds no parked
       request and is not released in the same cycle
     - the drawn ``wait_buffer.sv:79`` mutant (a park takes the last free
       place at the edge that releases place 23, and the buffer then
       offers none); the drawn ``wait_buffer.sv:97`` mutant; a buffer that
       keeps the taken place as its free place once none is left (the
       second rule)
   * - ``formal-place_gate``
     - a place's payload flop behind a gate on the inverted clock holds
       what the built one holds, except in the second half of a cycle with
       its gate enabled, when it holds that cycle's payload
     - a payload that changes at the falling edge (step 2)
   * - ``formal-line_numbering``
     - on the tiling and address stages with free stage-8 inputs, no
       active texel k is given a line above k, which the coalescer's
       compaction relies on (slot s reads texels from its line number up);
       its cover task reaches null quads, masked pixels, shared lines, 16
       lines and a split quad held by a stall
     - an address stage whose ``pixel_base[3]`` also counts pixel 3's own
       first texels (step 5, texel 13 given line 15)
   * - ``formal-review_line_scheduler``
     - the line scheduler behind a model of the coalescer's offer:
       ``evt_lines`` carries the lines granted two edges before (bounded,
       10 steps); by induction, the accept's register copies and each
       window's stall copy equal their originals, the registered bank
       compare of two valid slots equals the compare of their banks, every
       valid slot and held slot has one bank, and the number of granted
       slots equals the number of ``req_valid`` bits, which is the window's
       grant count
     - a window whose ``offered_same`` compares only the low bank bit
       (copies task, step 3); a window whose head ignores lower slots, so
       that two slots of one bank are granted together (grants task, base
       case)

The remainder change does nothing in wrap and mirror mode, where
``enable`` is already 1, so the proof covers clamp mode, with both codes.

The read-hold register of ``descriptor_memory.sv`` changes no output with
the SRAM model, which keeps its read data in every cycle without a read and
leaves its read port unchanged by a write. The quad input reads only at an
advancing edge, so the SRAM output stays put for as long as a stalled stage
waits on it. The proof holds for any stall and configuration sequence.

The two lost resets are closed in two parts, because the changed copy
differs from the built one only in a cycle in which the tag bank or the
coalescer ignores it. The line-flags proof assumes that no fill request
leaves in the cycle after a reset edge, and the bank task proves it. A tag
bank that used the changed flags would see different lookup results in
that one cycle, but its input and stage 2 are empty then, and the two
registers that load from them at every edge (``bypass_way`` and
``update_way``) are read only with ``bypass_valid`` and ``update_valid``,
which the second reset edge clears. The coalescer proof assumes an empty
stage 10 after a reset edge, and its desc task proves it. In the cycle
where the offered words differ no group is offered, and the windows'
holding registers, which load the offered fields whenever they are empty,
use them only after they accept a group. Those two steps are read from the
RTL and not proved. The coalescer's change stays hidden even with resets
of one edge, and the line-flags change only with resets of two edges or
more.

The wait-buffer mutant is not equivalent. A lookup that finds no free place
waits, and the interface note (section Tag banks) fixes no cycle at which it
proceeds, so a test at the ports can not tell the two apart. The proof
holds the buffer to the rule that the change breaks instead. It assumes
that a release is sent only from a place that holds a parked request,
which the bench checks through every request leaving exactly once.

Every bad input above but the one-edge reset and the late payload was a
patched copy of the RTL in a scratch build, and each run failed as listed.
The one-edge reset was a copy of the proof with that assumption removed,
and the late payload a copy of ``place_gate.sv`` that loads it on the
falling edge. On the two newer wait-buffer copies the proof ends UNKNOWN,
because induction fails on the broken rule, and ``make formal`` counts that
as a failure. A BMC run of 14 steps on the same copies with 4 miss entries
and 8 places, where the buffer fills within the depth, fails both at step 10
with a trace (``place_free`` with one place free, and a busy free place).

The place gate is proved in multiclock mode, with ``clk`` as a free input.
A step that changes no clock changes no state, so the proof holds for any
waveform of ``clk``, and its induction needs the latch of each gate to
follow the enable while that gate's clock is low.

Mutants of tex_desc
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tex_desc.toml -j 4 --only mutants`` draws 30 and 20
mutants inside ``tex_desc`` and judges them through the same twelve runs.
On commit ``cd432d4`` it took 203 s, and the runs catch 30 of 30 and 20 of
20, against bars of 26 and 14. One more, a stall copy of a request window
stuck at 1, was proved equivalent by the tool. The table gives the mutants
that need the directed parts of ``registers``.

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
   * - ``descriptor_memory.sv:135``, read enable of descriptor SRAM 0 stuck
       at 1
     - a commit to descriptor 64 + k also writes descriptor k
     - caught by ``registers`` (descriptor 20 read after the commit of 84)
   * - ``descriptor_memory.sv:80``, valid and target test of staging word 7
       stuck at 1
     - any configuration word whose index ends in 7 also loads staging
       word 7
     - caught by ``registers`` (levels 10 and 11)

The draws on 1efe5bd and on 9ab7980 (``-j 3``, 362 s) caught 29 of 30 and
19 of 20. Their survivor is ``take`` inverted as the load condition of
``slot_second_copy`` in one window (``line_window.sv:142``, window 3 in the
draw of all modules and window 2 in that of control logic). The copy then
differs from the second-group flag that it copies, and
``formal-review_line_scheduler`` fails on a window with that change (copies
task, step 3, 27 December 2026, run on a scratch copy). The copy feeds only
``first_sent``, which holds a second group back until the first has left.
Whether a test at the ports can see the change was not worked out, and the
bench does not.

Three survivors of the draw before the request windows are not drawn now.
Two keep their proofs in ``make formal``, because a later draw can pick
them again: ``enable`` stuck at 1 in the sixth multiple of step 5 of
``remainder_step.sv`` (``formal-remainder_clamp``) and ``held`` stuck at 0
in ``descriptor_memory.sv`` (``formal-descriptor_hold``). The third,
``u_scheduler.busy`` left out of the idle flag in ``tex_desc.sv``, has no
proof. It lets ``desc_idle`` rise one cycle early while a group waits to
be sent, and the claim that the record queue or a slice is busy in that
cycle rests only on a scratch monitor over the twelve runs, made on the
line registers that the request windows have since replaced.

Not checked
-----------

- Counter saturation at 0xFFFFFFFF, which no run of this length reaches.
- The carry into the upper 16 bits of every counter but ``COUNT_STALL[15]``.
  The 20 counters are instances of ``perf_event_counter.sv``, so ``hits``
  checks the carry logic that they share (three of them with a wider
  increment), but a fault that sits in one other instance alone, as the
  mutants are drawn, would pass. The largest count read exactly elsewhere
  is ``COUNT_LINES`` at 16,736.
- ``bank_data``, ``texel_data``, ``miss_data`` and ``reg_rdata`` in cycles
  where their valid or acknowledge is 0, because the interface note does not
  fix them there.
- ``scan_out`` and scan shifting, which the scan simulation covers.
- That a miss entry is reused only after its waiters have left. The bench
  checks the fill credit part of that rule, and a waiter that left late would
  read a replaced line and fail the way check.
- The exact values of ``COUNT_HITS`` under misses, and of ``COUNT_STALL``
  except the window of ``COUNT_STALL[15]`` in ``hits``.
- That the wait buffer releases only places that hold a parked request. Its
  proof assumes this, and the bench sees a wrong release as a lost or
  repeated request.
- The steps of the two reset proofs that are read from the RTL (see
  Proofs), and the steps of the inverted gate clock and of the LRU bits kept
  through ``rst_n`` that are read from the RTL (see Mutants).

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

Continuous integration
----------------------

``.ci/run`` runs on every landing. Its steps run side by side in lanes, in
order within each lane, and the script ends with ``N passed, N failed``.
Every step has its own time-out and its log in ``build/ci/logs``, and a step
that fails, times out or is skipped because the step it needs failed counts
as failed.

.. list-table::
   :header-rows: 1

   * - lane
     - steps
     - threads
   * - flow
     - synthesis of ``tex_desc`` (2), floorplan, scan swap, placement by
       wire length and scan stitching (6), then ``signoff run --early`` on
       the stitched database beside the floorplan and chain checks
       (``floorplan-check-tex_desc``, ``floorplan-check-stitched-tex_desc``)
     - 2, 6, then 2 and 2
   * - mutants
     - ``signoff run --only mutants`` of the top
     - 8
   * - function
     - ``--only lock,design,bench`` of every level, then ``make
       four-state-selftest``
     - 1
   * - coverage
     - ``--only coverage`` of every level
     - 1
   * - netlists
     - synthesis of ``tex_slice`` and of the top, each followed by its
       ``--early`` run on the netlist
     - 2
   * - proofs
     - ``make formal``
     - 1 or 2

CI places ``tex_desc`` by wire length (the flow's ``PLACE_DRIVEN=0`` mode)
and without the setup repair that follows global placement
(``PLACE_REPAIR_TIMING=0``). What CI judges on the placed and stitched
databases, the outline and utilization, taps, macros, pins, scan flops and
chains and the constraints, does not depend on which placement put the
cells there; timing after placement is judged in ``make signoff``, which
places every level with the flow's timing- and routability-driven
placement and runs the same two checks on each (``make flow-checks``). On
a clean clone of commit ``0cae65b``, with the flow's placement, the stage
took 1,312 s and CI 26 min 20 s. The stitcher's self-test runs in ``make
signoff``, as part of ``signoff-scripts``.

On a clean clone of commit ``e0a4e0f``, with an empty ``HOME`` and no other
run of ours on the machine, ``.ci/run`` gave ``17 passed, 0 failed`` in 16
min 52 s, within its 20 minutes. The wire-length placement of ``tex_desc``
placed it at 51.2% and its checks passed, with 2,668 to 2,669 flops a
chain. The mutants are the longest lane.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - mutants of the top
     - 1,011
   * - ``make formal``
     - 417
   * - placement and stitching of ``tex_desc``
     - 254
   * - early runs of ``tex_desc`` (stitched database), ``tex_slice``, the
       top
     - 195, 116, 121
   * - coverage of the top, ``tex_desc``, ``tex_slice``
     - 165, 187, 170
   * - function runs of the top, ``tex_desc``, ``tex_slice``
     - 112, 136, 140
   * - synthesis of ``tex_desc``, ``tex_slice``, the top
     - 90, 94, 14
   * - four-state self-test
     - 18
   * - floorplan and chain checks of ``tex_desc``
     - 10
