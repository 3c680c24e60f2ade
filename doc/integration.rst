Pavia-TEX integration notes
===========================

Pavia-TEX is handed to the chip as one hard macro, ``pavia_tex``, with a die
of 275.292 x 395.550 um routed on M1 to M7. Inside it are the descriptor
partition ``u_desc`` (``tex_desc``) and the four tag slices ``u_slice0`` to
``u_slice3`` (``tex_slice``), which the chip never sees on their own. The
quad port faces west, the miss and fill ports north, the data banks and the
texel record east, and the register port, clocks, resets and most scan pins
south. What the ports and registers do is given in the interface note.

The block is not signed off. Its open items are listed at the end of this
note with their figures.

Pins and budgets
----------------

The budget of a port is the time that the chip may take outside the block,
in and out, counted from the mean clock arrival at the block's own
registers. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every
port with a 4 fF load. The minimum delay is 0 in both directions: an input
may change at the mean arrival, and no output holds past it. Positions are
along the edge from the die origin, as placed in the top's final database.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position (um)
     - budget (ps)
   * - west
     - M6
     - ``quad_valid``, ``quad_u``, ``quad_v``, ``quad_level``,
       ``quad_desc``, ``quad_layer``, ``quad_view``, ``quad_tag``,
       ``quad_mask`` in, ``quad_ready`` out
     - 230
     - y 180.8 to 215.4
     - 377
   * - north
     - M5
     - ``miss_valid``, ``miss_data`` out, ``miss_ready`` in
     - 50
     - x 135.5 to 140.6
     - 472
   * - north
     - M5
     - ``fill_valid``, ``fill_bank``, ``fill_entry`` in, ``fill_ready``
       out
     - 11
     - x 134.4 to 135.4
     - 472
   * - east
     - M4
     - ``bank_valid``, ``bank_data`` out, ``bank_credit`` in
     - 704
     - y 51.2 to 344.5, each bank opposite its slice
     - 613
   * - east
     - M4, M6
     - ``texel_valid``, ``texel_data`` out, ``texel_credit`` in
     - 263
     - y 379.2 to 393.6, above ``u_slice0``
     - 613
   * - north
     - M5
     - ``scan_in[21]``, ``scan_out[21]``
     - 2
     - x 90.7 to 90.8, above the spine
     - scan, see below
   * - south
     - M5
     - ``scan_in``, ``scan_out`` (the other 22 chains), ``scan_en``
     - 45
     - x 139.7 to 144.3
     - scan, see below
   * - south
     - M5
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - 83
     - x 131.1 to 139.5
     - asynchronous
   * - south
     - M5
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - 4
     - x 131.0 to 139.6
     - clocks and resets

The register port and both resets are asynchronous to both clocks. Inside
the block every path from or to these pins is bounded by one ``clk`` period
(943 ps, ``set_max_delay -ignore_clock_latency``) and has no hold check.
The chip only has to keep the four-phase handshake of the interface note.
``reg_rdata`` is loaded one ``reg_clk`` edge before ``reg_ack`` rises, so it
is stable at its pins at least 3.9 ns before ``reg_ack`` rises there: one
``reg_clk`` period of 5 ns, less the 943 ps bound on each output path and the
100 ps that the skew check allows between the top's registers of one clock.
A master can therefore take ``reg_rdata`` in the same cycle of its own clock
in which its synchronizer first shows ``reg_ack`` at 1.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.

The LEF obstructs M1 to M7 over the whole outline. Chip wires can cross the
block on M8 and M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - kind
     - period or length
     - notes
   * - ``clk``
     - clock
     - 943 ps (1.06 GHz), 10 ns in ``shift``
     - every synchronous port is timed against it
   * - ``reg_clk``
     - clock, asynchronous to ``clk``
     - 5 ns (200 MHz), 10 ns in ``shift``
     - register-port front end and scan chain 22 only
   * - ``rst_n``
     - reset, active low, asynchronous
     - low for at least 16 ``clk`` plus 4 ``reg_clk`` periods (35.088 ns)
     - core reset
   * - ``reg_rst_n``
     - reset, active low, asynchronous
     - low for at least 8 ``reg_clk`` plus 4 ``clk`` periods (43.772 ns)
     - register-port reset

Both clocks must run while either reset is low, because each reset passes a
two-flop synchronizer in its own domain and every flop resets synchronously
from the synchronized copy. ``rst_n`` is the core reset of the whole texture
unit, and the quad source, the data banks and the memory system must be
reset with it. ``reg_rst_n`` must also reset the register-port master, which holds
``reg_req`` at 0 until release.

``clk`` drives a trunk in the top that balances the five partition clock
pins against the top's own registers. The timing models give these clock
tree paths from the pin (rising edge, views run below):

.. list-table::
   :header-rows: 1

   * - pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 275.5 to 282.0
     - 200.4 to 204.9
     - 158.0 to 161.2
   * - ``reg_clk``
     - 143.3 to 159.2
     - 105.7 to 117.7
     - 84.4 to 94.3

Scan
----

The block has 23 chains. In ``shift`` mode ``scan_en`` is 1 and both clocks
run at 10 ns. The chains shift on the rising edge. Each flop's inverted
output drives the next scan input, and a chain inverts at every flop.

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chains
     - clock
     - flops a chain
   * - 3:0
     - ``u_desc``
     - ``clk``
     - 1,875
   * - 7:4, 11:8, 15:12, 19:16
     - ``u_slice0`` to ``u_slice3``
     - ``clk``
     - 2,174 to 2,175
   * - 21:20
     - top
     - ``clk``
     - 2,115 to 2,116
   * - 22
     - top
     - ``reg_clk``
     - 91

Chain lengths are those of the stitched databases in the floorplan note,
section Scan chains. The scan pins have 4,000 ps in ``shift``, which is 40%
of the period at each end. In ``func`` they have 90 ps, since the tester
holds them and the rest of the cycle is left to the top's wires and the
partitions.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M7, 26 straps each, 0.544 um wide
and running the full height of the die (y 0.531 to 395.019 um). The straps
repeat at a 10.8 um pitch, ``VSS`` first at x 2.268 um and ``VDD`` 0.8 um
to its east. Inside the block they land on the partitions' M6 supply pins
and on the top's own grid. The chip grid must reach every strap along its
length, since the block's drop was measured with each strap held ideal over
its whole length.

Static IR drop is held to 3% of each rail over the block. The top takes
1.5% and each partition the other 1.5%, because a partition's drop adds to
the top's. The SRAM views carry no power. The sign-off runs assume 1.5, 4
and 2.5 mW for each 64x64, 64x256 and 256x64 macro, and every figure below
is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - run
   * - ``pavia_tex``
     - 1.5%
     - 2.00% (14.0 mV) at ``u_slice3``
     - 1.80% (12.6 mV)
     - second sign-off run of the top
   * - ``tex_desc``
     - 1.5%
     - 0.30% (2.07 mV)
     - 0.29% (2.02 mV)
     - second sign-off run of ``tex_desc``
   * - ``tex_slice``
     - 1.5%
     - 0.75% (5.27 mV)
     - 0.76% (5.33 mV)
     - twelfth sign-off run of ``tex_slice``

The top's second sign-off run gives 215.6 mW for the block at TT on the
bench's sustained workload.

Views
-----

``make views`` writes the views of every level to ``build/views/a0/LEVEL``
for A0 and ``build/views/b0/LEVEL`` for B0, ``make views-a0`` and ``make
views-b0`` one release, and ``make views-LEVEL`` one level in both. The B0
views come from the B0 databases (``make b0``), the partitions' B0
abstracts and the B0 constraints, which add 10 ps of hold uncertainty and
an 80 ps data-net transition limit to those of A0. Chip integration needs only
``pavia_tex``. The partitions' views are there for flat timing and for the
top's own models.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, the flow's final GDS. The top's holds both partitions. The
       kit's SRAMs have no layout and their cells are empty.
   * - ``LEVEL.lef``
     - abstract with pins, supply straps and obstructions
   * - ``LEVEL.ss.lib``, ``LEVEL.tt.lib``, ``LEVEL.ff.lib``
     - timing models at SS, TT and FF. The top's are timed with the
       partitions' models of the same release.
   * - ``LEVEL.v``
     - final netlist without fill and tap cells, which have no logic
   * - ``LEVEL.spef``
     - parasitics of the final routes. The kit's RCX rules hold one
       process model, and the one file serves SS, TT and FF.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints by mode, resolved and standing alone
   * - ``manifest.txt``
     - the commit of the checkout, the dates of the databases used and a
       SHA-256 of every view

The partitions' LEF and Liberty are the flow's own. The top's are written by
the views in the same way: from the final database and its extraction, with
the constraints less ``set_driving_cell``, one corner a session.

The flow's constraints source the sign-off installation's ``sdc.tcl``, which
measures the clock tree and anchors each port budget at the register nearest
the mean arrival at every corner. The views read those constraints on the
final database with its parasitics at SS, TT and FF and write out the
result with ``write_sdc``. Each budget then names its reference as
``-reference_pin`` on one register clock pin, and the clocks are
propagated. Every SDC must read back in a fresh OpenSTA session on the
netlist and SPEF without a warning, give the same worst and total setup and
hold slack at every corner and the same number of unconstrained endpoints as
the session that wrote it, and source no file. The check failed, as it
must, on copies of the ``tex_desc`` ``func`` SDC with a ``source`` line,
with one reference pin renamed, and with the 145 ps budget of
``req_data[197]`` cut to 100 ps (worst setup -170.8 ps against -181.1 ps).

The views take the flow's outputs as they are in ``build/`` and never start
a flow stage, even when a script or setting has changed since a database was
built. A missing output is built by the flow first, which on a clean
checkout means the whole flow. To package an up-to-date flow, run ``make
final abstract`` before ``make views``. ``make -n views`` lists only steps
that begin ``views``.

We ran ``make views`` on the databases that the last sign-off run of each
level judged (their SHA-256 match the runs' inputs): ``tex_desc`` routed
without its ECO stage (second sign-off run), ``tex_slice`` after its ECO
stage (third run) and the top after its ECO stage (second run). The views
of ``tex_slice`` were built again on its twelfth run's database (``make
views-a0-tex_slice``). Every SDC read back clean. The readback gave these worst slacks in ``func``:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``pavia_tex``
     - -140.1
     - -6.6
   * - ``tex_desc``
     - -181.1
     - -15.9
   * - ``tex_slice`` (twelfth run, views rebuilt)
     - +1.3
     - +2.0

Environment rules
-----------------

- The data bank processes each bank's requests in order and returns one
  credit a request after processing it. A fill's credit means its data is
  written. Credits never wait for another request's line.
- The filter keeps texel records by quad tag, accepts lines in any order and
  returns each record credit within a bounded time.
- The memory system answers each miss once by ``(bank, entry)`` and writes
  the line's data where the data bank can find it by that pair.
- The quad source does not reuse a quad tag before the filter has finished
  the quad that carries it.

Open items
----------

Every timing figure below rests on typical-only SRAM views, and the top's
on the partitions' timing models as well. All are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - item
     - figure
     - run
   * - ``pavia_tex``
     - setup at SS
     - -140.1 ps on two scan hops between distant clock leaves, -108.1 ps
       on ``u_slice0`` request inputs that ``tex_desc`` drives late
     - second sign-off run of the top
   * - ``pavia_tex``
     - output setup at SS
     - -23.0 ps on ``miss_data[1]`` and one more ``miss_data`` output
     - second sign-off run of the top
   * - ``pavia_tex``
     - hold at FF
     - -6.6 ps on 4 record queue registers
     - second sign-off run of the top
   * - ``pavia_tex``
     - budget of ``bank_credit`` between the top and the slices
     - -27.7 ps into ``u_slice3`` at global route, hold +16.4 ps at FF: the
       slice takes the credit at 663 ps, 50 ps after the pin's budget,
       while the top's pin and port buffer take 41 ps and its clock to the
       slices carries derate that the port's reference register does not
       get back
     - probe of the top on the routed ``tex_desc`` of 9ab7980
       (runs/top_north_ports.rst)
   * - ``pavia_tex``
     - data slew
     - 1.06 ns on 133 partition ``scan_in`` pins
     - second sign-off run of the top
   * - ``pavia_tex``
     - clock slew
     - 63.4 ps at TT on one clock pin (limit 60 ps)
     - second sign-off run of the top
   * - ``pavia_tex``
     - static IR drop
     - 2.00% on ``VDD``, 1.80% on ``VSS`` (share 1.5%)
     - second sign-off run of the top
   * - ``tex_desc``
     - output setup at SS
     - -182.0 ps on 558 request outputs, -0.2 ps at TT on ``rec_valid``
     - second sign-off run of ``tex_desc``
   * - ``tex_desc``
     - setup at SS
     - -128.5 ps on 675 paths from the registered stall
     - second sign-off run of ``tex_desc``
   * - ``tex_desc``
     - hold at FF
     - -15.9 ps on 33 scan-shift paths
     - second sign-off run of ``tex_desc``
   * - ``tex_desc``
     - port skew
     - 128.9 ps on 34 ``cfg_data_q`` registers (limit 47.2 ps)
     - second sign-off run of ``tex_desc``
   * - ``tex_desc``
     - slew
     - 173.6 ps on 1,244 data pins, 83.0 ps at TT on one clock pin
     - second sign-off run of ``tex_desc``
   * - ``tex_desc``
     - utilization
     - 53.76% (limit 52%)
     - own floorplan script on the final database
   * - ``tex_slice``
     - clock slew
     - 11 clock pins at up to 67.6 ps at SS (limit 60 ps); sign-off passes
       the level
     - read by hand in OpenSTA on the twelfth run's database
   * - all
     - flat timing
     - setup -260.4 ps, hold -15.9 ps
     - flat run on the top and ``tex_desc`` before their ECO stages
   * - all
     - flat clock slew and skew
     - slew 173.6 ps in ``u_desc`` (limit 60 ps), skew 169.2 ps in
       ``u_desc`` and across levels (limits 80 and 100 ps)
     - flat run on the top and ``tex_desc`` before their ECO stages

The sign-off runs are recorded in the run records Routing tex_desc (section
Sign-off run), First route of the partitions (section Repair on the routed
``tex_slice``) and Top route (section Second sign-off run), and the flat run
in Flat timing, clock slew and skew. Beyond the table:

- ``tex_desc`` has no database from its ECO stage yet, and its views are of
  the routed database before it.
- The flat checks have not been run on the top and ``tex_desc`` after the
  top's ECO stage.
- B0 views have been built for ``tex_slice`` only, on its signed-off B0
  database (twelfth A0, B0 stage of commit 5b7b7f7), by ``make
  views-b0-tex_slice`` with the A0 and B0 folders of that run.
  Both SDCs read back clean, with 10 ps of hold uncertainty and the 80 ps
  limit in the ``func`` SDC. That B0 passes its sign-off (run record B0
  trial on tex_slice, section Touch step and route fixes). ``tex_desc`` and
  the top have no B0 database yet.
- The views have been built and checked on the databases above only. They
  have not been read by a chip-level tool, and the top's LEF and models
  have not been used to place or time the block in a chip.
