Pavia-TEX integration notes
===========================

Pavia-TEX is delivered as one hardened block, ``pavia_tex``, with two
hardened partitions inside it (``tex_desc`` once and ``tex_slice`` four
times). Chip integration sees only the top: its LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC and GDS, built by ``make views``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - notes
   * - ``clk``
     - 0.943 ns
     - every port but the register port is timed against it
   * - ``reg_clk``
     - 5.0 ns
     - asynchronous to ``clk``; only the register port's front end uses it
   * - ``rst_n``
     - asynchronous
     - core reset of the whole texture unit, at least 16 ``clk`` and 4
       ``reg_clk`` cycles long; the quad source, the data banks and the
       memory interface must be reset with it
   * - ``reg_rst_n``
     - asynchronous
     - register-port reset, at least 8 ``reg_clk`` and 4 ``clk`` cycles
       long; it must also reset the register-port master

In scan shift mode ``scan_en`` is 1 and both clocks run at 10 ns. The chain
map is in the interface note, section Scan.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output budget outside the block
   * - quad
     - west
     - 377 ps
   * - miss, fill
     - north
     - 472 ps
   * - data bank, texel record
     - east
     - 613 ps
   * - register port
     - south
     - asynchronous, synchronized inside
   * - clocks, resets, scan
     - south
     - scan ports are timed in shift mode only

Budgets count from the mean clock arrival at the block's port registers.
Every port is characterized with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF
load. The data-bank arbiter samples late in its cycle, which is why the east
budget is the largest.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on M7 straps over the
whole die. Static IR drop inside the block is held to 1.5% of the supply in
the top and 1.5% in each partition, so the block's own drop is at most 3%
with the SRAM powers of the plan.

Environment rules
-----------------

- The data bank processes each bank's requests in order and returns one
  credit a request after processing it. A fill's credit means its data is
  written. Credits never wait for another request's line.
- The filter keeps texel records by quad tag and accepts lines in any order.
- The memory system answers each miss once by ``(bank, entry)`` and writes
  the line's data where the data bank can find it by that pair.
- The quad source does not reuse a quad tag before the filter has finished
  the quad that carries it.
