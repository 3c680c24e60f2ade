Top probe on the routed tex_desc of 9ab7980
===========================================

The top has not been built around the partitions of this session. To see
what its flow meets there before the partitions are final, we ran its
stages from placement to global route in a folder outside the build, with
``tex_desc``'s views written by flow/pnr/abstract.tcl from its routed
database of 9ab7980 (one corner a session) and the twelfth ``tex_slice``'s
own views. The stages were started by a short shell script with the flow's
environment for the top, since make would have built ``tex_desc``'s final
stages first. The flow's own folders are unchanged.

Floorplan
---------

::

  floorplan pavia_tex: die 287.064 x 408.240 um, 13382 cells 2020 um2, macros 95932 um2

The die is 117,190 um2 against the goal of 118,700 um2, and 8,297 um2 more
than on the old partitions (275.292 x 395.550 um), because ``tex_desc`` is
now 83.268 x 390.960 um.

Chain stage
-----------

The first placement stopped the chain stage:

::

  FAIL scan stitch pavia_tex: synchronizer u_core_reset.stage1_reg captures into no flop

The second flop of the core reset synchronizer (``core_rst_reg``, named
after the synchronizer's output) drives the reset input of every partition,
and the placer took it to (110.6, 105.8) um, about 90 um north of the first
flop at the reset pin (127.4, 14.0) um. Timing-driven placement and repair
then put three cells between the two flops (a buffer, the inverter and a
buffer), and the chain stage looks for the second flop at most two gates
behind the first. On the old partitions the two stood 27 um apart with only
the inverter between them.

The top's placement script (flow/pnr/place_pavia_tex.tcl) now gathers each
synchronizer after global placement and removes the buffers between its
stages. Its first version (commit e83b31f) put the later flops beside the
first one at the pin. A version before it, which followed inverters and
buffers only, two levels deep, moved one flop and left the buffers in
place, and the chain stage failed again. With the later flops at the pin
the chain stage passed, and the tree and global route below come from that
placement. At global route, though, the synchronized reset then started at
the south edge, and its paths to the partitions read the worst setup of the
top:

::

  setup worst (ss)       -104.6 ps
   -104.6     11  core_rst_reg/CLK          u_slice0/rst
   -104.3      6  u_record_queue.spine_valid_reg/CLK  u_record_queue.u_edge_gate.u_icg/ENA
    -83.8     17  core_rst_reg/CLK          u_counters.u_misses.u_gate.u_icg/ENA

The first flop's input is asynchronous and bounded only by one clock
period, so the kept version gathers the first flop and the gates behind it
at the flop it captures into, where the placer puts it near the loads of
the synchronized signal:

::

  place: 6 synchronizers gathered at their second stage
  place: 2 buffers between synchronizer stages removed

The core reset synchronizer then stood at (109.2, 105.8) um with its
inverter and ``core_rst_reg``, the chain stage passed, and the tree stage's
setup repair ended at -20.3 ps on ``u_slice3/bank_credit[0]``. That
placement was not routed.

Tree
----

The tree stage balanced the partitions' insertion delays, read from their
views, to within 15.4 ps of the top's own registers at SS:

::

  clock balance, balanced (ps, registers' mean arrival):
    registers  ss  767.1  ff  444.1  mean  605.6
    u_desc     ss  755.6  ff  438.2  mean  596.9
    u_slice0   ss  749.3  ff  435.8  mean  592.6

Global route
------------

The global route did not clear its overflow in 42 min 50 s (14 rounds of
congestion iterations):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              607401         84611           13.93%             1 /  1 / 28
  M3              766540        144574           18.86%             1 /  2 / 220
  M4              572500         95792           16.73%             1 /  0 / 12
  M5              563946         49044            8.70%             0 /  6 / 410
  M7              333733         10860            3.25%             0 /  2 / 32
  Total          3204225        415339           12.96%             3 / 11 / 702

The congestion report lists 289 grid cells with 303 tracks of overflow, in
two places:

- 184 over ``u_slice0``. 150 of them belong to one net, ``net13240``, which
  a wire buffer placed in the 10 um channel between ``u_slice0`` and
  ``u_slice1`` (134.8, 302.9 um) drives to the enable of the record queue's
  clock gate in the north strip (159.4, 393.9 um). Its route crosses the
  slice at x = 144.2 um through cells of no vertical capacity. Repair may
  put cells in the channels between the slices, and a net from there to
  the north strip must cross a slice.
- 119 at the north end of the spine beside ``u_slice0`` (x 80 to 100 um,
  y 350 to 400 um), on the record queue's spine registers, the trunk and
  delay nets of the tree, and the fill nets into ``u_slice0``. This is the
  place where the previous probe of the new grid left 178.

The spine's cells fill 19% to 37% of its area in each 50 um band, counted
on the tree-stage database, so the north end is short of tracks, not of
room. Its two upper bands hold the record queue's spine registers (328
cells) with 421 repair buffers and 108 tree delay buffers.

The first run of the stage stopped in its congestion picture, because the
script that ran it had not set the display platform that the Makefile sets
(``QT_QPA_PLATFORM``). Run again with it, the stage gave the same overflow
and the stage report above (hold -309.3 ps at FF before any repair, since
the top's global route does not repair hold).

What failed or went unchecked
-----------------------------

- The probe's views of ``tex_desc`` come from its routed database before
  the ECO stage, so its timing models are not the final ones, and the
  top's timing at its boundary is not final either.
- The kept synchronizer placement was judged at the tree stage only.
- The global route left 702 of overflow. Neither cause above was changed:
  the channels between the slices still take cells, and the spine's north
  end is as before.
- Nothing was routed in detail.
