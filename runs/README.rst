Pavia-TEX runs
==============

Each row is a run that decided something. Slack is at SS (setup) and FF
(hold) with OCV 5% and 28/5 ps uncertainty. Placed rows are before the clock
tree, so hold is not yet repaired there. Utilization counts cells, taps and
macros over the core (for the top, its cells outside the blocks), without
fill. The tree row of ``tex_desc`` is from the repair log of its clock-tree
stage; it has no report of its own.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - first placement (first_placement.rst)
     - ``tex_slice``
     - placed
     - -446.4
     - -5,377.8
     - -6.0
     -
     -
     - 51,498
     - 63.9%
   * - first placement (first_placement.rst)
     - ``tex_desc``
     - placed
     - -348.8
     - -560.7
     - -14.3
     -
     -
     - 85,414
     - 60.7%
   * - reset gates removed, commit 6f9c5c1 (slice_timing.rst)
     - ``tex_slice``
     - placed
     - -63.3
     - -103.9
     - -8.2
     -
     -
     - 43,730
     - 62.7%
   * - slice timing fixes, commit 64705dc (slice_timing.rst)
     - ``tex_slice``
     - placed
     - -4.0
     - -6.0
     - -0.2
     -
     -
     - 45,024
     - 62.7%
   * - growth allowance 1.37, commit dfa5640
     - ``tex_desc``
     - placed
     - -12.2
     - -68.0
     - -14.1
     -
     -
     - 87,059
     - 49.3%
   * - growth allowance 1.28, commit dfa5640
     - ``tex_slice``
     - placed
     - -1.4
     - -4.0
     - -8.4
     -
     -
     - 45,922
     - 51.1%
   * - growth allowance 1.23 (tex_slice_place.txt)
     - ``tex_slice``
     - placed
     - -2.8
     - -9.6
     - -0.4
     -
     -
     - 45,737
     - 52.8%
   * - growth allowance 1.31 (tex_desc_place.txt)
     - ``tex_desc``
     - placed
     - -45.5
     - -154.3
     - -14.4
     -
     -
     - 88,111
     - 51.5%
   * - top timing-driven placement, commit c4f66cb (top_placement.rst)
     - ``pavia_tex``
     - placed
     - +26.4
     - 0
     - +19.7
     - 0
     -
     - 19,038
     - 16.0%
   * - tree and repair, commit c4f66cb (slice_route.rst)
     - ``tex_desc``
     - clock tree
     - -71.6
     - -1,607.0
     - +8.0
     -
     -
     -
     -
   * - first route, commit c4f66cb (slice_route.rst)
     - ``tex_slice``
     - global route
     - -20.9
     - -1,134.5
     - -23.0
     - 0
     -
     - 51,787
     - 58.2%
   * - first route, commit c4f66cb (slice_route.rst, tex_slice_route.txt)
     - ``tex_slice``
     - routed, extracted
     - -14.8
     - -185.2
     - -19.0
     - 0
     - 0
     - 51,787
     - 58.2%

The top's first placement, at commit ea2c330, was for wire length only
(pavia_tex_place.txt, die 266.0 x 395.6 um), because timing- and routability-driven global placement diverged
(GPL-0305) with the blocks filling most of the die: -569.0 ps WNS, -62,238 ps
TNS, hold +6.5 ps, 20,342 cells, 103 unconstrained endpoints. The worst paths
are the 32-bit stall counters (20 to 21 gates) and the ``texel_data``
outputs.

Function runs:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run --only design,bench``, commit dfa5640
     - 12 runs pass; ``quads_per_cycle`` 0.808, ``peak_quads_per_cycle``
       1.0, ``hit_latency_cycles`` 14, ``credit_latency_cycles`` 2
   * - ``signoff run --only mutants``, commit dfa5640
     - pass: 28 of 30 caught over all modules, 18 of 20 in control logic
       (1,203 s at four jobs)
   * - ``make model``
     - both Murphi models pass, every cover reached (doc/protocol.rst)
