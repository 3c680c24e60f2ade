tex_slice: last fixes by threshold flavour
==========================================

The ninth sign-off run of ``tex_slice`` (runs/slice_ports.rst) failed on
four port paths and five slew pins, all of which met before the ECO stage's
full reroute and missed after it:

::

  req_valid[0] (in)                              24.0   1128.2
  input15469/Y (BUFx12f_ASAP7_75t_SL)            21.4   1149.7
  _71456_/Y (AND3x1_ASAP7_75t_SL)                24.7   1174.4
  g_bank[0].u_bank.in_valid_reg/D (SDFHx1_L)            1174.4
  slack (VIOLATED)                                      -5.9

  g_bank[2].u_bank.port_ready_n_reg/QN (SDFHx1_L) 79.1    399.2
  output15698/Y (BUFx3_ASAP7_75t_SL)             33.7    433.0
  slack (VIOLATED)                                      -5.7

- The data cells of both paths are already SLVT and at their best size.
  The ECO stage had refused the clock moves that would have closed them,
  since a BUFx2 in front of an ``in_valid`` register (23 ps at SS) left less
  hold than its margin, and the earlier clock net of the ready register (35
  ps) left less setup on its data than the 10 ps that the stage keeps.
- The tree's leaves are balanced to about 6 ps at SS (314 to 321 ps), so
  no other leaf net near these registers is late or early enough to move
  them to.
- A flow stage after the ECO stage that changed cells and routed the
  changed nets with every other wire in place was tried first. The detailed
  router then routed every net from its guides over the kept wires and
  reached 588,563 violations at 40% of its first pass, so it was stopped.

Change
------

A touch stage (flow/pnr/touch.tcl) now follows the ECO stage at every
level. It changes threshold flavours only. The flavours of a cell share its
footprint and pins, so no wire moves and the extraction it reads is the
one the result is judged on.

- A register that misses at its port takes the flavour of its own size
  with the best slack on that side, if its data hold and the hold of the
  paths it starts keep 5 ps. Scan flops are kept from the resizer, so no
  earlier stage does this.
- A capture register that still misses has the leaf buffer of its clock
  net changed to a slower flavour (a launch register to a faster one), if
  every register and clock gate behind that leaf keeps 5 ps of hold and 3
  ps of setup on the side that loses. An RVT BUFx8 clocks the leaf about 9
  ps later than the LVT one at SS.
- Other misses take SLVT cells along their path, and a driver whose loads
  are over the slew limit takes its SLVT flavour.

The first version extracted in the same session as the changes. The extraction
re-encodes every wire of the database, and the database written after it
lost four M2 shapes in its DEF, so the tenth sign-off run failed LVS and
DRC (``gds/wires``), with 16,176 minimum-area markers on M2 in its routing
check. The extraction now runs in a session of its own
(flow/pnr/touch_extract.tcl) that writes only the SPEF.

On the routed database of the ninth run the stage changed nine cells:

::

  touch: before, setup -6.8 ps, hold 2.2 ps, 5 pins over the slew limit
  g_bank[0].u_bank.in_valid_reg       SDFHx1_L  -> SDFHx1_SL
  clkbuf_leaf_171_clk_regs            BUFx8_L   -> BUFx8_R
  g_bank[2].u_bank.port_ready_n_reg   SDFHx1_L  -> SDFHx1_SL
  g_bank[1].u_bank.in_valid_reg       SDFHx1_L  -> SDFHx1_SL
  clkbuf_leaf_156_clk_regs            BUFx8_L   -> BUFx8_R
  g_bank[3].u_bank.in_valid_reg       SDFHx1_L  -> SDFHx1_SL
  g_bank[0].u_bank.port_ready_n_reg   SDFHx1_L  -> SDFHx1_SL
  place10369                          BUFx2_L   -> BUFx2_SL
  place11557                          BUFx2_L   -> BUFx2_SL
  touch: after, setup 3.2 ps, hold 2.2 ps, 0 pins over the slew limit

Result
------

The eleventh sign-off run (``signoff run signoff/tex_slice.toml -j 8
--record``, flow of commit 1ebd391) gave ``SIGNOFF PASS tex_slice``, 28
checks passed (runs/tex_slice_signoff.txt). The ECO stage was run again
from the ninth run's detailed route and gave the same figures (-6.8 ps,
TNS -18.0 ps, hold 2.2 ps).

.. list-table:: ``tex_slice`` sign-off
   :header-rows: 1

   * - figure
     - ninth run (5f98dd0)
     - eleventh run (1ebd391)
   * - setup at SS (ps)
     - -5.9 (``in_valid``)
     - +4.1 (``in_valid`` of bank 2)
   * - output setup at SS (ps)
     - -5.7 (``req_ready[2]``)
     - +9.0 (``req_ready[1]``)
   * - hold at FF (ps)
     - +2.2
     - +2.2
   * - worst data slew at SS (ps)
     - 105.7, 5 pins over
     - 94.0
   * - DRC, LVS, routing
     - pass
     - pass
   * - static IR drop VDD, VSS
     - 0.75%, 0.76%
     - 0.75%, 0.76%
   * - utilization, die
     - 53.6%, 15,844 um2
     - 53.6%, 15,844 um2

Outside what the sign-off command judges, the clock root nets read 92 ps
and the SRAM clock buffers about 85 ps at SS on this database, against the
60 ps of clock nets.

Root repeaters, twelfth run
---------------------------

The tree stage then put two BUFx12 repeaters on the 128 um between the
clock pin's buffer and the root buffers, and BUFx8 in place of BUFx4 at the
eight SRAM clock pins (commits 1eeef3f and 840e216), and the slice was
built again from its tree stage (six threads, about 2 h 40 min with other
runs beside it).

::

  cts: clk pin 128.0 um from its root buffers, 2 repeaters
  6_groute: setup -17.6 ps, TNS -548.9 ps, hold +4.0 ps, 52.6%
  touch: before, setup -8.9 ps, hold 2.0 ps, 1 pins over the slew limit

At 3 ps of setup and 5 ps of hold the touch stage left ``in_valid`` of
bank 0 at -6.1 ps. Its leaf's RVT buffer would have given it +2.5 ps and
left a neighbour's hold at 4.4 ps, and it had been judged before the ready
register on the same leaf took its SLVT flavour, which the leaf then also
counted against. The stage now gives every port register its flavour
before it moves any leaf, and keeps 2 ps of setup and 4 ps of hold. The
flow's extraction had read setup 0.9 ps worse than sign-off and hold equal
to it, so these margins still cover the offset.

::

  touch: clkbuf_leaf_171_clk_regs from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R for g_bank\[0\].u_bank.in_valid_reg, 2.5 ps, 12 registers and 0 gates moved
  touch: clkbuf_leaf_156_clk_regs from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R for g_bank\[1\].u_bank.in_valid_reg, 10.5 ps, 9 registers and 0 gates moved
  touch: after, setup 2.5 ps, hold 2.0 ps, 0 pins over the slew limit
  touch: 18 cells changed flavour

The twelfth sign-off run (``signoff run signoff/tex_slice.toml -j 12
--record``, flow of commit 6b3f634) gave ``SIGNOFF PASS tex_slice``, 28
checks passed (runs/tex_slice_signoff.txt). Sign-off read setup 1.3 ps
worse than the flow here, within the 2 ps margin.

.. list-table:: ``tex_slice`` sign-off and clock-pin slew
   :header-rows: 1

   * - figure
     - eleventh run (1ebd391)
     - twelfth run (6b3f634)
   * - setup at SS (ps)
     - +4.1
     - +1.2 (``in_valid`` of bank 0)
   * - output setup at SS (ps)
     - +9.0
     - +5.1 (``req_ready[0]``)
   * - hold at FF (ps)
     - +2.2
     - +2.0
   * - worst data slew at SS (ps)
     - 94.0
     - 99.96
   * - static IR drop VDD, VSS
     - 0.75%, 0.76%
     - 0.75%, 0.76%
   * - hold buffers, SLVT cells (own scripts)
     - 4.07%, 4.16%
     - 3.93%, 3.89%
   * - utilization, die
     - 53.62%, 15,844 um2
     - 53.62%, 15,844 um2
   * - clock pins over 60 ps at SS, worst
     - 23, 92.1 ps (``clkbuf_0_clk/A``)
     - 11, 67.6 ps (``clkbuf_leaf_7_clk/A``)

The last row was read by hand in OpenSTA (every pin of every clock net,
the level's own SPEF for SS and FF, the flow's SDC), not by the project's
clock-slew script, which reads the flat run of all levels and has not run
on these databases. The roots and SRAM clock buffers are now under 60 ps,
and 11 pins of the SRAM tree and the register tree's middle levels remain
over it. The worst data slew stands 0.04 ps under its limit.
