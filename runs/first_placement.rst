First placement of the partitions
=================================

The first placements of ``tex_desc`` and ``tex_slice`` (RTL of commit
98f475d plus the partition RTL then in progress, 943 ps, SS for setup, FF
for hold, OCV 5%, 28 ps uncertainty, scan flops swapped in) missed the
placement target of -47 ps by far. The report files are
``build/LEVEL/reports/4_place.*``.

::

   level                  tex_slice
   setup worst (ss)       -446.4 ps
   Startpoint: rst (input port clocked by clk)
   Endpoint: req_ready[3] (output port clocked by clk)
   ...
   level                  tex_desc
   setup worst (ss)       -348.8 ps
   rec_valid (output)      300.00  610.87 -310.87 (VIOLATED)
   quad_ready (output)     488.00  604.73 -116.73 (VIOLATED)

Cause
-----

Every worst path started at ``rst``. The plan had the partitions gate their
ready and valid outputs with the registered reset, so that they fell at edge
R3 while the registers reset at R4. That put the reset net, which crosses
the die from the south strip, in series with the port budgets of
``req_ready``, ``rec_valid``, ``quad_ready``, ``req_valid`` and
``bank_valid``. No budget split could fit it.

Fix
---

The partitions now take ``rst`` straight from the second flop of the core
reset synchronizer, so every register resets at R3 and the outputs, which
are registers, are 0 from R3 with no gate. The release moved one edge
earlier (the first quad can be accepted at R4'), which the interface note,
the testbench and the constraints follow. The reset input budget became
400 ps at each partition.

.. list-table::
   :header-rows: 1

   * - level
     - before (ps)
     - after (ps)
     - run
   * - ``tex_desc``
     - -348.8
     - -34.2 (worst path that did not start at ``rst``)
     - same database, endpoints other than the gated outputs
   * - ``tex_slice``
     - -446.4
     - -63.3
     - placement of the ungated RTL at commit 6f9c5c1
