tex_slice: request port registers
=================================

The seventh sign-off run of ``tex_slice`` (runs/slice_route.rst, section
Growth 1.38) failed on the request ports alone: setup at 11 ``req_data``
inputs by 11.9 ps and at ``req_ready[2]`` by 16.9 ps. The reports showed
where the time went.

::

  g_bank[2].u_bank.req_ready_reg/QN (SDFHx1)   63.6   381.3
  _39395_/Y (INVx1)                             16.4   397.7
  place13206/Y (BUFx6f)   fanout 2              20.7   418.4
  _70945_/Y (BUFx6f)                            27.9   446.3
  req_ready[2] (out)                                   446.9
  ...
  req_data[5] (in)                              26.2  1131.3
  wire18831/Y (BUFx6f)                          23.5  1154.8
  wire9081/Y (BUFx6f)                           21.0  1175.8
  g_bank[0].u_bank.in_data[5]_reg/D                   1178.2

- The budget of ``req_ready`` leaves 110 ps after the mean clock arrival.
  The bank's ready register also serves the bank's own accept, so an
  inverter after its QN and a buffer for the internal load stood in front
  of the port buffer.
- The 232 ``req_data`` pins stand in 23 um at the middle of the west edge.
  The input registers sat at the edge but spread along it toward their
  banks, up to 42 um from their pins (bank 0's ``in_data[5]`` at y = 74.5 um
  against its pin at 32.3 um), behind two repair buffers.
- An input register is captured by its early clock at SS, while the budget
  counts from the late arrival of the reference register; with 5% OCV on
  about 320 ps of tree, that takes about 35 ps of the 130 ps that the 785 ps
  budget leaves.

Changes
-------

- Each bank has a second ready register for its port (rtl/slice/tag_bank.sv),
  stored inverted, so that the flop's QN is the port's value. The first
  version carried ``keep`` on both registers, and synthesis then kept the
  inverted wire with a dangling inverter; without it, synthesis keeps both
  registers, since their inputs differ.
- Synthesis still puts a buffer between the register and the pin, because
  the pin's net carries the bank's own name. The slice's place stage
  (flow/pnr/place_tex_slice.tcl) removes those four buffers, so that the
  tree stage's port buffer is the only cell after the register.
- After the scan stage, flow/pnr/regions_tex_slice.py lays every register
  that loads a ``req_data`` pin, and every ready register that drives a
  ``req_ready`` pin through buffers, in the rows beside its pin and fixes them
  until legalization (236 registers, at most 2.88 um from the pin's height).

Bench figures stayed at 0.808 quads a cycle, hit latency 14 and credit
latency 2, and coverage and mutants passed on the new RTL. The slice's own draw left
the same six survivors as in the seventh run; they have no test or proof
yet (doc/verification.rst, section Mutants).

Global route
------------

.. list-table:: ``tex_slice`` at global route, SS with global-route parasitics
   :header-rows: 1

   * - figure
     - seventh run
     - ready copy, input registers placed
     - and ready registers placed
   * - worst setup (ps)
     - -38.9
     - -24.1 (``req_ready[1]``)
     - -15.5 (``req_valid[2]`` into ``in_valid``)
   * - setup TNS (ps)
     - not read
     - -702.4
     - -557.3
   * - worst hold (ps)
     - -1.8
     - +0.2
     - -0.6
   * - utilization
     - 52.7%
     - 52.6%
     - 52.7%

With only the input registers placed, ``req_ready[1]`` still missed by
24.1 ps: its ready register stood about 40 um from the pin behind a repair
buffer (QN 65.6 ps, buffer 31.0 ps, port buffer 27.2 ps). With the ready
registers placed too, no ``req_data`` or ``req_ready`` path is among the
worst 20. The worst is now ``req_valid`` into ``in_valid``, whose data path
is only the port buffer and an AND3 (49 ps), captured 48 ps before the
reference.

Eighth sign-off run
-------------------

Detailed routing took 39 minutes on eight threads, and the ECO stage then
repaired on the extracted routes and routed the slice again:

::

  eco: g_bank\[3\].u_bank.port_ready_n_reg clocked 35.3 ps earlier for req_ready[3]
  eco: 1 port buffers removed from outputs that miss setup
  [INFO RSZ-0094] Found 196 endpoints with setup violations.
  [INFO RSZ-0046] Found 1372 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1344 hold buffers.
  eco: 49608 nets to route again

``signoff run signoff/tex_slice.toml --record`` on the result gave SIGNOFF
FAIL, 26 checks passing, DRC, LVS, routing, IR, equivalence, bench,
coverage and mutants among them:

::

  FAIL  electrical   10 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: req_ready[2]
        fail slew/func/SS: 2 pins over; worst g_bank[0].u_bank.u_entries.g_entry[7].u_storage_gate.u_icg/ENA 0.1117 ns
  FAIL  slack        35 of 38 items passed
        fail pending/output_setup/*: nothing fails under the pending row tex_slice:slack:output_setup/*: remove the row
        fail pending/hold/*: nothing fails under the pending row tex_slice:slack:hold/*: remove the row
        fail setup/func/SS: -0.006963 ns, g_bank[2].u_bank.s2_data[6]_reg/QN to g_bank[2].u_bank.u_waiters.next[1][3]_reg/D; 7 of 17970 endpoints miss

- Every ``req_data`` input and ``req_ready`` output now meets its budget,
  and hold is met (+3.1 ps at FF), so two pending rows had nothing under
  them.
- The ECO stage removed the port buffer of ``req_ready[2]``, which missed
  on the extracted routes, and the ready register then met the port with
  no buffer between. The stage now keeps a port buffer whose input comes
  straight from logic.
- Four of the seven misses are the wait buffer's ``next`` registers in bank
  2, behind three hold buffers that the ECO stage put on the output of
  ``s2_data[6]`` (94 ps), which also starts their setup paths. Hold repair
  in the ECO stage now keeps the 15 ps of setup margin that its setup
  repair keeps.
- The other three are ``req_valid`` into ``in_valid`` (-4.6, -2.8 and
  -0.9 ps): the port buffer and an AND3 (49 ps), with the capture clock at
  SS 48 ps before the reference. The ECO stage gave one of the four
  ``in_valid`` registers a later clock; the others have too little setup
  slack on their own outputs for it.
- The two enables over the slew limit came out of the ECO stage's reroute,
  as in the seventh run; the stage's slew margin goes from 20 to 30 ps.

Ninth sign-off run
------------------

The ECO stage ran again from the same routed database with the three
changes above (commit 5f98dd0):

::

  eco: 0 port buffers removed from outputs that miss setup
  [INFO RSZ-0038] Inserted 505 buffers in 282 nets.
         0 | ... |  -2.989 |  -4.450 | g_bank[0].u_bank.accept_ready_reg/SI
     final | ... |  12.001 |   0.000 | g_bank[1].u_bank.u_waiters.g_place[1].stored_payload[23]_reg/SI
  [INFO RSZ-0032] Inserted 1349 hold buffers.

``signoff run signoff/tex_slice.toml --record`` gave SIGNOFF FAIL with 26
checks passing and electrical open under its row:

::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 5 pins over; worst _55108_/B2 0.1057 ns (at most 0.1), _56283_/A 0.1003 ns
  FAIL  slack        34 of 37 items passed
        fail pending/hold/*: nothing fails under the pending row tex_slice:slack:hold/*: remove the row
        fail setup/func/SS: -0.005886 ns, req_valid[0] to g_bank[0].u_bank.in_valid_reg/D; 3 of 17970 endpoints miss
        fail output_setup/func/SS: -0.005691 ns, g_bank[2].u_bank.port_ready_n_reg/QN to req_ready[2]; 1 of 227 endpoints miss

The internal paths and the port buffers pass, and what misses is four of
the request port registers by at most 5.9 ps. On the final database (own
OpenSTA session, SS and FF, extracted routes):

.. list-table:: request port registers of the ninth run
   :header-rows: 1

   * - bank
     - ``in_valid`` D setup / hold (ps)
     - ready register D setup (ps)
     - ``req_ready`` setup / hold (ps)
   * - 0
     - -6.8 / 26.9
     - 64.0
     - 2.3 / 44.1
   * - 1
     - -4.4 / 24.6
     - 35.7
     - 9.9 / 40.9
   * - 2
     - 3.2 / 23.6
     - 43.9
     - -4.8 / 48.8
   * - 3
     - -2.1 / 23.4
     - 26.9
     - 33.7 / 27.4

The ECO stage gives a late clock (a BUFx2 in front of the clock pin, 23 ps
at SS) to an input register that misses only when its data hold keeps the
buffer's delay plus the flow's 8 ps, and moves an output register to the net
in front of its leaf buffer only when its data setup keeps the gain plus 10
ps. Both missed by a few ps: the ``in_valid`` registers hold 23.4 to 26.9
ps, and ``req_ready[2]``'s register 43.9 ps against a gain of 35.3 ps.

Smaller margins for the clock moves (not kept)
----------------------------------------------

A tenth run tried the ECO stage with 2 ps of hold margin for the late clock
of an input register (8 ps before) and 5 ps of setup margin for the early
clock of an output register (10 ps before), on the same routed database.
The stage chose one more ``in_valid`` register and no ready register:

::

  eco: 2 clock pins of clknet_leaf_276_clk_regs behind request_clock_delay19534
  eco: g_bank\[3\].u_bank.port_ready_n_reg clocked 35.3 ps earlier for req_ready[3]

Both moves act on the misses of the routed database before the stage, and
``req_ready[2]`` and two of the ``in_valid`` registers met there and missed
only after the stage's reroute. The flow's report of the result read
-8.0 ps on ``req_ready[2]`` and -5.7, -2.1 and -0.4 ps on the ``in_valid``
registers, no better than the ninth run, so the margins went back and the
run was not sent to sign-off. Closing these four paths needs a fix after
the reroute, on the routed database, which the flow does not have yet.
