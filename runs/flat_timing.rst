Flat timing, clock slew and skew
================================

We ran the project's flat checks (``make signoff-flat-timing
signoff-clock-slew signoff-clock-skew``) on the final netlists and SPEF
that the last whole sign-off run of each level wrote: the top before its
ECO stage (commit 49edb69 flow, routed at commit 6c82c72), ``tex_desc``
before its ECO stage, and ``tex_slice`` after it. Each partition copy reads
its own SPEF with ``read_spef -path``. All three checks fail.

::

   func/ss      setup   -260.38 ps (988 failing)  hold     10.81 ps (0 failing)
   func/ff      setup    141.79 ps (0 failing)  hold    -15.90 ps (37 failing)
   shift/ss     setup    693.83 ps (0 failing)  hold     10.81 ps (0 failing)
   shift/ff     setup    813.19 ps (0 failing)  hold    -15.90 ps (37 failing)
   CHECK flat_timing FAIL setup -260.38 ps, hold -15.90 ps
   CHECK clock_slew FAIL 173.63 ps at u_desc/clkbuf_leaf_24_u_coalescer.skid_clock/A
   func/ss      clk          top          4231 registers   53.85 ps
   func/ss      clk          u_desc       7504 registers  169.19 ps
   func/ss      clk          u_slice0     8701 registers   66.59 ps
   func/ss      clk          across      46539 registers  169.19 ps
   CHECK clock_skew FAIL partition 169.19 ps, across levels 169.19 ps

What the figures say:

- Setup. The worst paths are the two scan hops at the top (-260.4 ps) and
  the ``u_slice0`` request inputs behind ``tex_desc``'s late outputs, as in
  the top's own sign-off run. Flat timing adds no new miss across the
  boundaries.
- Hold. The 37 misses are the scan-shift paths in ``tex_desc``'s
  coalescer skid registers, -15.9 ps, as at ``tex_desc``'s own level. The
  top reads the same figure flat, so its blocks' timing models do not hide
  hold here.
- Clock slew and skew. Both come from ``tex_desc``'s tree, whose gated
  branches hang their leaf buffers on long M3 to M5 wires
  (runs/desc_route.rst, section ECO stage). The slices (66.6 ps) and the
  top (53.9 ps) are inside their 80 ps. The flat skew across levels equals
  ``tex_desc``'s own.
- Every session reports 3,801 drivers without parasitics, which the
  checks count as a failure. They were not traced to their nets in this
  run.

The hold buffer, SLVT and floorplan checks of the top, on its final
database before the ECO stage: hold buffers 1.98% (822, 60.0 of 3,022.9
um2), SLVT 1.33% (261 of 19,647 cells), 7 channels at most 10.04 um wide,
outline 275.3 x 395.6 um (1.437:1). All pass.
