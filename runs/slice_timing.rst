tex_slice placement timing
==========================

With the reset gates gone, the placed slice (commit 6f9c5c1, 43,730 cells)
missed the -47 ps target on one endpoint group only.

::

   setup worst (ss)       -63.3 ps
   setup TNS (ss)         -103.9 ps

Cause
-----

The worst endpoint was ``slice_idle``, which folded the incoming
``req_valid`` into the idle flag in the cycle of arrival. Behind it came the
wait buffer's free-place choice, which waited on the late park decision of
stage 2, the slice miss arbiter, which chose among the banks' unsent entries
in the same cycle as it sent, and the stage-2 completion, which waited on
the tag compare before it enabled every stage-2 register.

Fix
---

- ``slice_idle`` is the AND of the banks' idle flags. A request taken at an
  edge shows one edge later, while ``desc_idle`` is still 0, so the drain in
  the top still sees it.
- The next free wait place is chosen one cycle ahead and held until a park
  uses it.
- Each bank's miss candidate is registered and held until the arbiter takes
  it. A miss reaches the miss register one cycle later. The pipeline model
  was updated and passes with a new invariant (the miss choice is an unsent
  entry).
- Stage 2's completion is formed from early flags for each of the four
  compare outcomes, and the late match only selects one. Yosys proved the
  restructured logic equal to the old (5,685 of 5,685 points).

.. list-table::
   :header-rows: 1

   * - step
     - placed WNS / TNS (ps)
     - cells
   * - before
     - -63.3 / -103.9
     - 43,730
   * - ``slice_idle``
     - -16.5 / -42.4
     - 44,175
   * - with the free place and the miss choice
     - -8.8 / -14.9
     - 44,384
   * - with the stage-2 completion (commit 64705dc)
     - -4.0 / -6.0
     - 45,024

Hold at FF was -0.2 ps before the clock tree. The bench passed after every
step, at 0.808 quads a cycle on the workload. The wire-less estimate of the
slice is still only +18.1 ps, so the clock tree and routing will need the
margin that the deferred wait-list append would give; that change was not
made.
