Miss-queue size
===============

The first synthesis counted about 70,000 cells in ``tex_desc``, 45,000 in
each ``tex_slice`` and 12,600 in the top at ``MISS_ENTRIES`` = 16, far above
the plan's 22,000, 20,000 and 12,000. ASAP7 maps every flop to a
``DFFHQNx1`` and an inverter, and its cells are small, so the count is high
for the area. ``MISS_ENTRIES`` is the parameter meant to bring the total near
114,000 cells, which would mean 8, its lowest value.

We ran the sustained workload (``signoff run --only bench``, run
``case=workload``) at three sizes, with the RTL and vectors of commit ff35ed4
changed only in that parameter:

.. list-table::
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - ``WAIT_ENTRIES``
     - ``quads_per_cycle``
   * - 8
     - 16
     - 0.643
   * - 12
     - 24
     - 0.810
   * - 16
     - 32
     - 0.909

Eight misses the 0.75 target. We set 12, the smallest size that meets it
with margin. The total cell count stays far above 114,000 (see the README),
and the plan's sizes were corrected rather than cutting function.
