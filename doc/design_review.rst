Pavia-TEX design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time after the ports were fixed.
Each finding below came with a failing case worked through the plan. The
plan was changed for each, and the last column names the test or run that
covers it. Run names are the testbench's plusargs, described in the verification
note.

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
     - ``case=workload`` (``quads_per_cycle`` at least 0.75)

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
