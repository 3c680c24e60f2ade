Pavia-TEX sign-off scripts
==========================

The ``signoff`` command judges each level on its own. A few targets of the
specification lie outside what it measures: timing across the hardened
levels, the clock slew at every pin of the tree, skew within and across
levels, the hold-buffer and SLVT shares, the floorplan figures of the final
layout, the scan chains and the register port's read data ahead of its
acknowledge. We check these with short scripts of our own in
``flow/signoff``. They never repeat a check that ``signoff`` makes.

Every script prints one line ``CHECK NAME PASS|FAIL FIGURE`` (the floorplan
script prints one line a figure) and exits non-zero on a miss. A missing
file, a crash, a time-out, a report line that cannot be parsed or a missing
report section is a failure.

Running the checks
------------------

``make signoff-scripts`` runs every check and fails if one of them failed.
Each check has its own target, and the database checks have one a level
(for example ``signoff-slvt-tex_slice``). Run them with ``-j4``, so that the
four timing sessions share four cores.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - limit
   * - ``signoff-flat-timing``
     - ``flat_sta.tcl``, ``flat_timing.tcl``
     - setup and hold slack not negative
   * - ``signoff-clock-slew``
     - ``flat_sta.tcl``, ``clock_slew.tcl``
     - 60 ps
   * - ``signoff-clock-skew``
     - ``flat_sta.tcl``, ``clock_skew.tcl``
     - 80 ps within a partition, 100 ps across levels
   * - ``signoff-strobe-margin``
     - ``flat_sta.tcl``, ``strobe_margin.tcl``
     - ``reg_rdata`` 3.9 ns ahead of ``reg_ack``
   * - ``signoff-hold-buffers``
     - ``hold_buffers.py``
     - under 10% of cell area
   * - ``signoff-slvt``
     - ``slvt_cells.py``
     - at most 35% of cells
   * - ``signoff-floorplan-final``
     - ``utilization.py``
     - 54% (``tex_slice``), 52% (``tex_desc``), channels 10 um, outline
       1.4:1 north-south
   * - ``signoff-scan-shift``
     - ``scan_shift.py``
     - every chain returns its pattern

By default the scripts read the final layout: the netlist and parasitics of
each level's ``signoff`` run (``build/signoff/LEVEL/layout/final.v`` and
``parasitics/SS.spef``, ``FF.spef``) and the flow's ``6_final.odb``.
``SIGNOFF_STAGE=4_place`` reads the databases of that stage and writes their
netlists, and ``SIGNOFF_STAGE=1_synth`` reads the synthesized netlists.
Neither has parasitics, so the timing checks fail there and give their
figures only as a guide. A single input can be named on the command line
(``SIGNOFF_NETLIST_tex_desc=...``, ``SIGNOFF_SPEF_tex_slice_SS=...``,
``SIGNOFF_DB_pavia_tex=...``). Outputs go to
``build/signoff_scripts/STAGE``.

``make signoff-scripts-selftest`` runs every script on the bad inputs in
``tests/signoff`` and requires it to fail there, and to pass on the good
ones.

Flat timing
-----------

``flat_sta.tcl`` is one OpenSTA session a mode (``func``, ``shift``) and
corner. It reads the top's netlist and links it with the partitions'
netlists, so ``u_desc`` and ``u_slice0`` to ``u_slice3`` are timed with their
own cells. The top's SPEF is read at the top and each partition's SPEF with
``-path`` for every copy. The SS corner reads the slow Liberty and the FF
corner the fast one, and both read the SRAMs' typical views, which the
session derates by 10% early and late. The constraints are the top's SDC of
the mode, read with ``clock_tree_built`` set and every clock propagated.

The session writes the worst and total negative setup and hold slack, the
clock slew and the skew into one report a mode and corner.
``flat_timing.tcl`` fails on a negative slack, on a mode and corner without
a constrained path, and on any driver that the parasitics leave out or reach
only in part. Its figures rest on the typical-only SRAM views and are
estimates at the SRAM pins.

OpenSTA lists every driver pin without parasitics, including pins that have
no wire. The clock tree leaves the output of each ``clkload`` cell open, and
some SRAM read-data bits drive a net that nothing reads. Neither is routed,
so the extractor writes no net for them. The session counts a driver as
unloaded when its net has no load pin and no output port, and every other
driver without parasitics as unannotated. The report gives both counts, and
``flat/MODE.CORNER.unannotated.txt`` in the output folder lists every such
driver with its class. Unloaded drivers are printed beside the slack but do
not fail the check, because no timing path passes through a net without a
load. Note that a driver with a load and no wire, such as two pins that
abut, is counted as unannotated and fails.

An ICG whose SE is held at 1 passes no rising edge in OpenSTA, because the
condition of its falling arc disables the default arc. The session therefore
reads a copy of each sequential Liberty without that condition, written
into its own output folder, so that the shift mode times the gated
registers.

Clock slew
----------

The session reads the late slew, the worse of rise and fall, at every pin
that a clock reaches: the clock ports, buffers, inverters, clock gates,
muxes and the clock pins of registers and SRAMs. ``clock_slew.tcl`` fails
where one is over 60 ps at either corner in either mode.

Skew
----

Each register's clock arrival is taken midway between its early and late
arrival, so the derates drop out. Uncertainty and path pessimism removal
are not counted. The skew of a level is the latest minus the earliest
arrival over its own registers of one clock. The skew across levels is the
same spread over the registers of all levels. Every level exchanges data
with another, so this spread bounds the skew of every register pair that
crosses a level boundary, related or not. ``clock_skew.tcl`` holds each
partition copy to 80 ps, and the top's own registers and the spread across
levels to 100 ps. Clock gates and SRAMs are not counted as registers. A
register without a clock arrival fails the check.

Register port strobe
--------------------

``reg_rdata`` is loaded one ``reg_clk`` edge before the edge that raises
``reg_ack``, and the integration notes (section Pins and budgets) promise
the data stable at the pins 3.9 ns before ``reg_ack`` rises there. In the
functional mode the session writes the early rising arrival of ``reg_ack``
and the late arrival of each ``reg_rdata`` bit at its pin, counted from the
``reg_clk`` source edge with the tree's latency. ``strobe_margin.tcl`` adds
the ``reg_clk`` period to the strobe's arrival, subtracts the latest data
arrival and fails below 3.9 ns at SS or FF.

Hold buffers
------------

``hold_buffers.py`` sums the area of the buffers that ``repair_timing
-hold`` inserted. The resizer names them ``holdN``, under the path of the
load's module where the netlist keeps one. The share is taken over the
level's logic cells, without fill, decap and tap cells, and must stay under
10%.

SLVT cells
----------

``slvt_cells.py`` counts the cells of the SLVT flavour (suffix ``_SL``) among
the level's logic cells, without fill, decap and tap cells. At most 35% may
be SLVT.

Utilization, channels and outline
---------------------------------

``utilization.py`` reads the final database. At a partition it divides the
area of the standard cells, taps and SRAMs by the core area, with fill and
decap cells left out. ``tex_slice`` may reach 54% and ``tex_desc`` 52%, with
0.5 points allowed for rounding of the core to whole rows and sites.

At the top it finds every pair of blocks that face each other with no third
block between them, and measures the channel between them. Every channel
must be at most 10 um, with 0.2 um allowed because the blocks are placed on
a 0.192 um grid, and all five partitions must be placed. The die must be
1.4:1 within 0.1, with the long side north-south.

Scan shift
----------

``scan_shift.py`` links the level's netlist (at the top, with both
partitions' netlists) in OpenROAD and traces every chain from its
``scan_in`` pin through buffers and inverters to its ``scan_out`` pin. It
fails when an SI pin is tied or undriven, which is the state before the
chains are stitched, when a chain forks or ends nowhere, when a scan flop is
in no chain, or when an SE pin is not on ``scan_en``.

It then simulates the netlist in Icarus in shift mode, with ``scan_en`` at
1, every clock port on one 100 MHz clock and every other input at 0. The
cells are the kit's Verilog models, read in place. The kit models the RVT
flavour only, so each cell of the netlist is simulated on its RVT model, and
the SRAMs are ports only, since no SRAM output reaches a chain in shift
mode. Each chain takes the bit stream of its own 32-bit LFSR and must return
it after exactly as many cycles as it has flops, inverted where the chain
inverts an odd number of times. SDFH has only QN, so every flop inverts.
The simulation runs for the longest chain plus 64 cycles.

The models switch with no delay, like the gates of the clock tree. A flop
twelve clock buffers deeper than its neighbour then took the neighbour's new
value in the same edge, so each flop output is given 10 ps in the
simulation.

The flow's record of the chain order is not read. The chains are found in
the netlist itself.

Bad inputs
----------

Each script was seen to fail on the inputs below, and ``make
signoff-scripts-selftest`` repeats this.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - ``flat_timing.tcl``
     - skewed case of ``flat_case.py`` (fourteen buffers in a partition's
       clock)
     - hold -442.51 ps at FF
   * - ``flat_timing.tcl``
     - dropped case of ``flat_case.py`` (net ``p3_qn`` left out of the
       partition's SPEF)
     - 1 driver unannotated at SS and FF
   * - ``flat_timing.tcl``
     - boundary case of ``flat_case.py`` (the top's half of net ``part_q``
       left out of the top's SPEF)
     - 1 driver partially annotated at SS and FF
   * - ``flat_timing.tcl``
     - top SPEF of the last sign-off run with net ``_00000_`` removed, on
       the inputs of the run record Flat timing parasitic annotation
     - 1 driver unannotated
   * - ``flat_timing.tcl``
     - ``reports/negative_hold.rpt``, ``no_slack_section.rpt``,
       ``no_parasitics.rpt``
     - FAIL on each
   * - ``clock_slew.tcl``
     - skewed case (forty flops on the clock port);
       ``reports/slow_clock_pin.rpt``
     - 302.87 ps; 61.00 ps
   * - ``clock_skew.tcl``
     - skewed case; ``reports/wide_partition.rpt``
     - 425.89 ps in the partition, 496.66 ps across levels; 81.00 ps
   * - ``strobe_margin.tcl``
     - ``reports/late_strobe_data.rpt``; balanced case, whose strobe is its
       own data pin; ``reports/slow_clock_pin.rpt``
     - 3,849.80 ps; 905.36 ps; no STROBE section
   * - ``hold_buffers.py``
     - skewed case after ``repair_timing -hold`` (``hold_case.tcl``)
     - 15.70%
   * - ``slvt_cells.py``
     - ``crowded.odb`` of ``outline_case.py``
     - 100%
   * - ``utilization.py``
     - ``crowded.odb``; ``square_top.odb`` of ``outline_case.py``
     - 63.01%; channel 15 um, outline 1:1
   * - ``scan_shift.py``
     - ``scan/broken.v``, ``gated.v``, ``unstitched.v``
     - chain forks; 64 of 64 bits wrong; SI tied

The balanced case of ``flat_case.py`` (with one open ``clkload`` output and
one net without a load), ``reports/strobe_held.rpt``, ``scan/good.v`` and
``scan/deep_clock.v`` pass.
The SPEF with a net removed was run once by hand, because the self-test
does not read the layout.

What was run
------------

Every level has a final database. Flat timing, clock slew and skew ran on
the netlists and parasitics of the levels' last sign-off runs, first with
the top and ``tex_desc`` before their ECO stage (runs/flat_timing.rst),
then with the top after it (run record Flat timing parasitic annotation).
The earlier runs on synthesized netlists and placed databases are in the
table too.

.. list-table::
   :header-rows: 1

   * - input
     - check
     - result
   * - last sign-off netlists and SPEF of every level, top after and
       ``tex_desc`` before its ECO stage (run record Flat timing parasitic
       annotation)
     - flat timing, clock slew, clock skew
     - FAIL setup -143.5 ps, hold -15.9 ps, 0 unannotated and 3,801
       unloaded drivers; FAIL 173.6 ps; FAIL 169.2 ps in ``u_desc`` and
       across levels
   * - last sign-off netlists and SPEF of every level, top and
       ``tex_desc`` before their ECO stage (runs/flat_timing.rst)
     - flat timing, clock slew, clock skew
     - FAIL setup -260.4 ps, hold -15.9 ps; FAIL 173.6 ps; FAIL 169.2 ps
       in ``u_desc`` and across levels
   * - ``tex_slice`` 6_final on its outline for 54%, after the ECO stage of
       the sixth sign-off run (runs/slice_route.rst, section Outline for
       54%)
     - hold buffers, SLVT, utilization
     - PASS 3.95% (3,956 buffers), PASS 3.95%, FAIL 54.10%
   * - ``tex_slice`` 6_final of the fifth sign-off run
     - hold buffers, SLVT, utilization
     - PASS 3.96% (3,965 buffers), PASS 3.93%, FAIL 54.11% (the check's 0.5
       point tolerance removed)
   * - top 6_final before its ECO stage (runs/flat_timing.rst)
     - hold buffers, SLVT, channels and outline
     - PASS 1.98% (822 buffers), PASS 1.33%, PASS 10.04 um, PASS 1.437:1
   * - ``tex_slice`` 6_final after the ECO stage (runs/slice_route.rst)
     - hold buffers, SLVT, utilization
     - PASS 3.05% (3,007 buffers), PASS 4.14%, FAIL 58.30%
   * - ``tex_slice`` 6_final, second route (runs/slice_route.rst)
     - hold buffers, SLVT, utilization
     - PASS 2.90% (2,851 buffers), PASS 4.09%, FAIL 58.14%
   * - ``tex_desc`` 6_final (runs/desc_route.rst)
     - hold buffers, SLVT, utilization
     - PASS 4.83% (7,592 buffers), PASS 4.10%, FAIL 53.76%
   * - ``tex_slice`` 6_final, first route
     - hold buffers, SLVT, utilization
     - PASS 3.24% (3,187 buffers), PASS 4.13%, FAIL 58.24%
   * - stitched top after the port bands and stacked lanes, with both
       partitions (runs/top_route.rst)
     - scan shift
     - PASS, all 23 chains, 46,610 flops
   * - stitched ``tex_desc``, ``tex_slice`` and the top with both
       partitions (4_stitch)
     - scan shift
     - PASS, all 23 chains, 46,401 flops at the top, 1,620 s for the top
   * - synthesized netlists of all levels
     - flat timing, slew, skew (no parasitics, no clock tree)
     - FAIL, setup -33180 ps and hold -22694 ps at SS, slew 81611 ps,
       52107 registers timed
   * - ``tex_desc``, ``tex_slice`` 4_place
     - scan shift
     - FAIL, chains not stitched (7472 and 10141 scan flops)

Not checked
-----------

- Pulse-width slack is not judged here. ``signoff`` judges it at each
  level.
- Parasitics that meet at a partition's pins are joined by OpenSTA from the
  top's and the partition's SPEF. No driver is partially annotated, so each
  joined network reaches all its loads, but the values have not been
  compared with an extraction of the whole die.
- The flow's chain-order file is not compared with the chains found in the
  netlist.
- The shift simulation has run on the stitched placed databases, not yet
  on routed ones, whose clock trees and hold buffers it has not seen.
