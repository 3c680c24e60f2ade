First route of the partitions
=============================

This run took ``tex_slice`` from its placed database through scan
stitching, the clock tree, global and detailed routing, fill, extraction and
GDS, and then through one whole ``signoff run``. ``tex_desc`` went through
the same stages up to global routing, where it is still congested. Both runs
used the flow of commit c4f66cb with the global-route change that follows
it, four threads for the slice and six for ``tex_desc``.

Clock tree
----------

The first tree put every clock-gate pin on a separate macro tree and
inserted delay buffers on the register tree to balance it. Three faults
showed up before the tree was usable, each fixed in the next run:

- The clock pin's driver saw the whole wire to the root, 201 ps of slew and
  107 to 127 ps of delay at SS before the first buffer. A BUFx4 is now placed
  at the pin.

  ::

         2   24.7  201.1  127.2  127.2 ^ clk (in)
         4   14.0   35.0   67.2  194.4 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)

- ``scan_en`` was under case analysis, so repair left its 8,842 pins on one
  net. Freeing it with the scan ports' maximum delay then timed every scan
  enable at the core clock (-297 ps in the slice, -504 ps in ``tex_desc``).
  The flow now frees it with a minimum delay only.
- Hold repair stopped at its buffer limit (RSZ-0060) with -55 ps left on
  scan inputs. The kit's HB cells, allowed for hold repair only, and a margin
  of 8 ps in place of 15 took it through.

SRAM clock pins were first hung on the nearest register's net, which was a
gated net of a miss entry. They now go onto the nearest net that reaches the
port through buffers alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - placed
     - -2.8
     - -9.6
     - -0.4
     -
     -
     - 45,737
     - 52.8%
   * - global route
     - -20.9
     - -1,134.5
     - -23.0
     - 0
     -
     - 51,787
     - 58.2%
   * - routed, extracted
     - -14.8
     - -185.2
     - -19.0
     - 0
     - 0
     - 51,787
     - 58.2%

Detailed routing took 93 minutes on four threads, with violations falling
13,707, 1,635, 984, 20, 3, 3 and 0 over its iterations. The global route
used 47% of M2 and 40% of M3. The own scripts read 3,187 hold buffers
(3.2% of the cell area) and 4.1% SLVT cells, both within their limits.

The sign-off run on the routed slice (``signoff run
signoff/tex_slice.toml``) passed placement, grid, macros, equivalence,
crossings, LVS, parasitics, routing, DRC, power, bench, coverage, gate
simulation and the constraint checks, and failed these:

::

  FAIL  structure    5 of 6 items passed
          fail constant_output: 11 constant outputs not listed under [[allow]] ...
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 244 pins over; worst _70941_/A 1.247 ns (at most 0.1)
  FAIL  slack        28 of 36 items passed
          fail output_setup/func/SS: -0.017032 ns (at least 0), g_bank[2].u_bank.req_ready_reg/QN to req_ready[2]
          fail setup/func/SS: -0.011439 ns (at least 0), req_data[15] to g_bank[0].u_bank.in_data[15]_reg/D
          fail hold/func/FF: -0.021404 ns (at least 0), req_data[100] to g_bank[1].u_bank.in_data[42]_reg/D
  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 78.03 ps (at most 60), g_bank[0].u_bank.u_waiters.head[0][4]_reg/CLK
  FAIL  mutants      3 of 5 items passed
          fail keep/fakeram7_64x256: the design has 0 instances of this module

Diagnosis and what followed:

- The constant outputs are the unused top bit of every entry field and the
  spare miss bits 47 to 42. They are listed under ``[[allow]]`` with that
  reason.
- The slew misses are the nets of one synthesis tie cell that drives every
  spare tag bit and unused entry bit of the slice. The clock-tree stage now
  gives each load its own tie (``repair_tie_fanout``). This is not rerun yet.
- The setup and hold misses are all at the request ports. The input budget
  is 785 ps with a minimum of 0, both from the registers' mean clock
  arrival, and the 5% OCV on a tree of 260 to 370 ps moves the capturing
  register by about 15 ps each way. The window closes at registers clocked
  away from the mean. A shorter tree, or the bank input registers on one
  leaf group, is the next step.
- The ``mutants.keep`` entries of the other partition's SRAMs were removed
  from each partition's configuration.

Each remaining miss stands in signoff/pending with its figure. The final
utilization of 58.2% is over the 54% target, because the tree, the port
buffers and the hold buffers added 764 um2 of cells where the core was sized
for about one point of growth.

Second route of ``tex_slice``
-----------------------------

The slice was taken again from its stitched placement through the tree,
both routes, fill, extraction, GDS and its views, with four to five
threads, and through a whole ``signoff run``. Changes since the first route:

- The tie cells are split per load in the tree stage (``repair_tie_fanout``).
- The clock gates are swapped to the LVT flavour of the tree. Hold repair
  at the tree stage then met its 8 ps margin with 2,497 buffers. With the
  RVT gates, on the same placement and constraints, it stopped at +4.6 ps
  with 2,751 (RSZ-0064), and setup repair ended at -26.3 ps against
  -17.5 ps.
- Each SRAM clock pin has its own BUFx4, fed from the tree net whose
  arrival suits the registers' median. The tag arrays are clocked 26 to
  52 ps after the median of 353 ps at SS.
- The request inputs carry a minimum input delay of 30 ps, which
  ``tex_desc`` holds its request outputs for (doc/constraints.rst, section
  Partition budgets).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - tree and repair (repair log)
     - -17.5
     - -76.6
     - +8.0
     -
     -
     -
     -
   * - global route
     - -19.5
     - -630.1
     - -6.0
     - 0
     -
     - 51,618
     - 58.1%
   * - routed, extracted
     - -18.2
     - -186.7
     - -3.5
     - 0
     - 0
     - 51,618
     - 58.1%

Detailed routing took 78 minutes on five threads, with violations falling
from 13,549 after the first pass to 0.

The sign-off run (``signoff run signoff/tex_slice.toml --record``,
runs/tex_slice_signoff.txt) gives SIGNOFF OPEN with 25 checks passed. A
first run on the same database gave SIGNOFF FAIL on two entries of our own:
the record had no row for the new figures, and the pending row for clock
slew had nothing left under it. Both were corrected before the recorded
run. The clocks check now passes at every corner, the clock slew at TT
included, and the port-path hold window is gone. What stays open:

::

  fail setup/func/SS: -0.015746 ns (at least 0), req_valid[2] to g_bank[2].u_bank.in_valid_reg/D; 19 of 17962 endpoints miss
  fail output_setup/func/SS: -0.012146 ns (at least 0), g_bank[3].u_bank.req_ready_reg/QN to req_ready[3]; 3 of 227 endpoints miss
  fail hold/func/FF: -0.003523 ns (at least 0), g_bank[2].u_bank.u_entries.entry_tag[76]_reg/QN to g_bank[2].u_bank.u_entries.entry_tag[53]_reg/SI; 8 of 17962 endpoints miss
  fail slew/func/SS: 57 pins over; worst _44159_/A1 0.1647 ns (at most 0.1)

- The request input registers stand on the plain register tree, which at
  SS clocks them before the mean arrival that the budget counts from. The
  path is only the port buffer and the wire, so the fix is in the tree: a
  delay on their leaf nets, or the registers moved onto a later leaf. On
  the routed slice the five worst of them (setup -18.2 to -10.7 ps at SS)
  have +26.3 to +33.1 ps of hold at FF, clocked at 322 to 332 ps (SS) and
  168 to 174 ps (FF), so a leaf delay of about 25 ps at SS, some 12 ps at
  FF, meets both.
- The slew misses are data nets that detailed routing made longer than
  their global routes. Hold and slew were last repaired on global-route
  parasitics. A repair stage on the routed, extracted database is the next
  step, as an ECO of the routed slice.

We tried such a stage once on the routed slice, outside the flow: the
routes extracted and read for each corner, ``repair_design``, hold and
setup repair inside ``global_route -start_incremental``, the untouched
cells locked while the new ones were legalized, the wires of the 336 nets
whose pins changed or moved destroyed, then ``global_route
-end_incremental`` and ``detailed_route``. The repair fixed 10 slew nets
and took hold to +8.0 ps with 148 buffers, and left setup at -17.2 ps on
the request inputs. The detailed route then read 571,066 violations at 30%
of its first pass, far more than a route from scratch, and was stopped.
The stage is not part of the flow yet.

``tex_desc``
------------

Its tree and repair finished at -71.6 ps of setup on the clock-gate enable
of the remainder unit, with 8,028 hold buffers and hold met. Global routing
did not clear its overflow in 100 iterations. With the route allowed to
finish past leftover overflow, it ran three rounds of 50 iterations in 80
minutes without ending, and it was stopped. The estimated congestion map
(RUDY) of the database after the tree shows the hot spots at the east face of the
descriptor SRAMs, between the two of them, and in vertical bands through the
logic column. Detailed routing of ``tex_desc`` was not started. The next run places
soft blockages at the SRAM faces, as the top does in its channels, and is
judged on its global-route congestion map before anything else.

Repair on the routed ``tex_slice``
----------------------------------

The ECO stage (flow/pnr/eco.tcl, ``make eco-tex_slice``) now stands between
the detailed route and fill for ``tex_slice``. It reads the routed database,
extracts it and reads the parasitics for each corner, and repairs inside
``global_route -start_incremental``:

- slew: 14 buffers on 10 nets, 2 cells resized;
- the request input registers that miss setup from their port, are clocked
  before the budget's reference register and have hold slack to spare get a
  BUFx2 in front of their clock pins, one buffer a leaf net (16 buffers for
  30 registers, about +23 ps at SS and +16 ps at FF). The reference
  registers are left alone, since a delay on them moves every port budget;
- setup: 3 cells resized, 1 buffer; hold: 152 buffers.

Only the new and resized cells were legalized. The first reroute kept the
wires of every net but the changed ones and their neighbours, and cleared
the other nets' guides. It read 427,512 violations at 70% of its first
pass, against 5,547 in the slice's own detailed route at that point, and
was stopped. The router routes every net that has guides from scratch, over
any wire the net still has, so the stage now destroys every signal wire and
routes from the guides of the incremental global route: 49,018 nets, 0
violations after 5 passes, 54 minutes on six threads, 17.6 GB peak.

``signoff run --record`` on that first ECO result gave SIGNOFF FAIL. Its
slack was nearly met (-7.7 ps on the 3 ``req_ready`` outputs, -4.9 ps on 3
request inputs, hold met), 15 pins were up to 1.7 ps over the slew limit,
and most other checks failed because the netlist could not be read:

::

   ERROR: Cannot add cell `\request_clock_delay18504' because a signal with the same name was already created

``insert_buffer`` numbers buffers and nets from one counter, so a delay
buffer took the name of another one's net. The stage now names those nets
``request_clock_late``, and the final stage renames any net that carries an
instance's name (1,303 of them at the top, 0 in ``tex_desc``). The stage
also repairs slew with a 10 ps margin and setup with a 10 ps margin, and
it ran again: 0 violations after 5 passes.

.. list-table:: ``tex_slice``, flow's extracted report
   :header-rows: 1

   * - figure
     - second route
     - first ECO
     - ECO with margins
   * - setup WNS / TNS at SS (ps)
     - -18.2 / -186.7
     - -6.8 / -25.9
     - -8.9 / -49.8
   * - hold WNS at FF (ps)
     - -3.5
     - +4.4
     - +5.9
   * - cells
     - 51,618
     - 51,801
     - 51,843
   * - cell area (um2)
     - 7,246.4
     - 7,261.0
     - 7,269.4
   * - utilization
     - 58.1%
     - 58.2%
     - 58.3%
   * - router violations
     - 0
     - 0
     - 0

``signoff run signoff/tex_slice.toml --record`` on this result gave SIGNOFF
FAIL with 25 checks passed, and the failures are pending rows under which
nothing fails any more (hold and slew), which were then removed. What is
left is open:

::

   PASS  clocks       10 of 10 items passed, 733 s
   FAIL  electrical   13 of 14 items passed, 216 s
           fail pending/slew/*: nothing fails under the pending row tex_slice:electrical:slew/*: remove the row
   FAIL  slack        34 of 37 items passed, 227 s
           fail pending/hold/*: nothing fails under the pending row tex_slice:slack:hold/*: remove the row
           fail output_setup/func/SS: -0.006954 ns (at least 0), g_bank[3].u_bank.req_ready_reg/QN to req_ready[3]; 3 of 227 endpoints miss, by 0.01224 ns in all
           fail setup/func/SS: -0.005707 ns (at least 0), req_data[8] to g_bank[0].u_bank.in_data[8]_reg/D; 6 of 17962 endpoints miss, by 0.01024 ns in all

.. list-table:: ``tex_slice`` sign-off runs
   :header-rows: 1

   * - figure
     - second route
     - after the ECO stage
   * - setup at SS (ps)
     - -15.7, 19 endpoints
     - -5.7, 6 endpoints
   * - output setup at SS (ps)
     - -12.1, 3 endpoints
     - -7.0, 3 endpoints
   * - hold (ps)
     - -3.5, 8 endpoints
     - +3.9, met
   * - data slew over 100 ps
     - 57 pins, 164.7 ps
     - none
   * - clocks (slew, skew, port skew)
     - pass
     - pass

The clock delay buffers of the request registers pass the port-skew check.
The six request inputs left are the ones the stage could not delay. The
three ``req_ready`` outputs miss by 7 ps on the 805 ps budget.

A third ``signoff run signoff/tex_slice.toml --record`` on the same
database, with the two pending rows that had nothing left under them
removed, gave SIGNOFF OPEN: 26 checks pass and only slack is open, with the
same two rows (-5.7 ps on six request inputs, -7.0 ps on three
``req_ready`` outputs). The slice's ECO database is from the stage as it
was then, with an incremental global route; the stage now routes globally
from scratch (runs/desc_route.rst, section ECO stage), and a build from a
clean checkout would give a slightly different slice.

Outline for 54%
---------------

The routed slice stood at 58.3% of its core against 54%, since the core was
sized for one point of growth and the tree, hold and port buffers took the
cell area from 6,496 to 7,269 um2. We sized the core from the final cell
area. At a growth of 1.33 the slice read 54.3% at global route, before its
repair stage, so the run was restarted at 1.36: die 182.088 x 85.860 um
(15,634 um2 against a goal of 16,100), core 15,345.9 um2. The run used six
threads up to routing and five for the ECO stage.

The fourth ``signoff run signoff/tex_slice.toml --record`` on that database
gave SIGNOFF FAIL, with slack and electrical failed:

::

  fail slew/func/SS: 4 pins over; worst place13456/A 0.1067 ns (at most 0.1)
  fail hold/func/FF: -0.000728 ns (at least 0), g_bank[0].u_bank.u_entries.entry_set[27]_reg/QN to ...entry_set[45]_reg/SI
  fail output_setup/func/SS: -0.017255 ns (at least 0), g_bank[3].u_bank.req_ready_reg/QN to req_ready[3]
  fail setup/func/SS: -0.004976 ns (at least 0), _70915_/QN to g_bank[0].u_bank.s2_data[46]_reg/D

The ``req_ready`` path holds clock-to-Q (72.3 ps), an inverter (26.5 ps) and
the port buffer (25.2 ps) in the 110 ps that the 805 ps budget leaves, so
no sizing meets it. The ECO stage now moves such a register from its leaf
net to the net in front of the leaf buffer when its input paths and the
port's hold keep slack for the change, and otherwise removes the port
buffer when the port's hold allows. Its slew, setup and hold margins were
raised to 20, 15 and 12 ps from what the reroute moved in this run. The
stage then logged::

  eco: g_bank\[3\].u_bank.req_ready_reg clocked 34.7 ps earlier for req_ready[3]
  eco: 2 port buffers removed from outputs that miss setup

The fifth run, on the database of that stage, gave SIGNOFF FAIL again, with
26 checks passing (DRC, LVS, IR, power, gatesim, equivalence, crossings,
coverage, mutants and the die goal among them):

::

  fail slew/func/SS: 1 pins over; worst clkbuf_0_clk/A 0.1009 ns (at most 0.1)
  fail hold/func/SS: -0.00212 ns (at least 0), req_data[202] to g_bank[3].u_bank.in_data[28]_reg/D
  fail setup/func/SS: -0.003148 ns (at least 0), req_data[13] to g_bank[0].u_bank.in_data[13]_reg/D
  fail output_setup/func/SS: -0.001571 ns (at least 0), g_bank[0].u_bank.req_ready_reg/QN to req_ready[0]

.. list-table:: ``tex_slice`` sign-off runs on the new outline
   :header-rows: 1

   * - figure
     - third run (old outline)
     - fourth run
     - fifth run
   * - setup at SS (ps)
     - -5.7, 6 endpoints
     - -5.0, 13 endpoints
     - -3.1, 4 endpoints
   * - output setup at SS (ps)
     - -7.0, 3 endpoints
     - -17.3, 4 endpoints
     - -1.6, 1 endpoint
   * - hold (ps)
     - +3.9
     - -0.7 at FF, 3 endpoints
     - -2.1 at SS, 2 endpoints
   * - data slew over 100 ps
     - none
     - 4 pins, 106.7 ps
     - 1 pin, 100.9 ps
   * - utilization (own script)
     - 58.30%
     - 53.5% (flow report)
     - 54.11%
   * - hold buffers, SLVT (own scripts)
     - 3.05%, 4.14%
     - not run
     - 3.96%, 3.93%

The hold miss at SS is a request input register behind one of the stage's
clock delay buffers, chosen by its FF delay (16 ps) while it delays 23 ps at
SS. The pin over 100 ps is the tree root's input, driven by the clock port
buffer (BUFx4) over the wire from the clock pin of the new outline; the
tree stage places that buffer. The request inputs have 130 ps inside the
period after their 785 ps budget, less the spread of their registers' clock
arrivals, so the window between setup and hold is tight on both sides. The
slice's utilization own check had a 0.5 point tolerance, which we removed,
since the floorplan only rounds the core up; it now reads 54.11% as over
54%. The ECO stage then took the SS delay in its hold test and gave the clock
port buffer the next size when its loads read over 80 ps::

  eco: clk_port_buffer15198 to BUFx8, its loads at 100.4 ps
  eco: g_bank\[3\].u_bank.req_ready_reg clocked 35.1 ps earlier for req_ready[3]
  eco: 2 port buffers removed from outputs that miss setup

The sixth run, on that database, gave SIGNOFF FAIL with 26 checks passing.
Hold, DRC, LVS, routing and IR pass. What is left is setup on three request
inputs (-2.6 ps, worst ``req_valid[1]``), ``req_ready[0]`` (-0.9 ps), two
data pins at 106.0 ps after the reroute (``place11335/A``,
``_69181_/A``), and utilization at 54.10% (own script). The slack group
failed also because the pending row for hold had nothing left under it; the
row is removed. Hold buffers are 3.95% (3,956) and SLVT cells 3.95% (own
scripts). This run used the flow of commit 536fb0b.

Growth 1.38
-----------

The outline for 54% ended at 54.10% after the ECO stage, so the growth of
``tex_slice`` went from 1.36 to 1.38 (die 183.276 x 86.400 um, 15,835 um2,
against the goal of 16,100). The partition was placed, routed and taken
through its ECO stage again with the flow of commit bb0a67e, six threads.
The tree stage of later commits (open gate pins, balancing order) changes
nothing for the slice, which has no open gate pin and no skew target; its
tree and routed databases were checked for open clock pins.

The first ECO run was killed by the kernel 35 minutes in, at 19.6 GB, while
a route of the B0 trial (13.7 GB) and the placement of ``tex_desc`` shared
the machine::

  Out of memory: Killed process 4793 (openroad.bin) total-vm:19648720kB, anon-rss:19152128kB

It ran again alone with the B0 trial. Its own lines::

  eco: 1 clock pins of clknet_leaf_201_clk_regs behind request_clock_delay18833
  eco: clk_port_buffer15270 to BUFx8, its loads at 100.3 ps
  eco: 3 port buffers removed from outputs that miss setup
  eco: 49241 nets to route again

.. list-table:: ``tex_slice``, growth 1.36 (sixth sign-off) and 1.38 (seventh)
   :header-rows: 1

   * - figure
     - 1.36, flow of 536fb0b
     - 1.38, global route
     - 1.38, routed
     - 1.38, ECO stage and sign-off
   * - setup at SS (ps)
     - -2.6, 3 request inputs
     - -38.9
     - -28.4
     - -11.9, 11 request inputs
   * - output setup at SS (ps)
     - -0.9, ``req_ready[0]``
     - in the above
     - in the above
     - -16.9, ``req_ready[2]``
   * - hold at FF (ps)
     - met
     - -1.8
     - -0.4
     - -3.1, 1 scan-shift endpoint
   * - pins over 100 ps
     - 2, up to 106.0 ps
     - not read
     - not read
     - 5, up to 151.9 ps
   * - utilization (own script)
     - 54.10%
     - 52.7% (flow)
     - 52.7% (flow)
     - 53.47%
   * - hold buffers, SLVT (own scripts)
     - 3.95%, 3.95%
     -
     -
     - 4.07%, 4.18%
   * - die (um2)
     - 15,634
     - 15,835
     - 15,835
     - 15,835

The seventh ``signoff run --record`` gave SIGNOFF FAIL with 26 checks
passing, DRC, LVS, routing, IR and goals among them. The slack group fails,
on setup at the request inputs, ``req_ready[2]`` and one scan-shift hold
path. Electrical is open under its pending row.

- ``req_ready[2]`` is driven by the inverter behind its register's QN, then
  a buffer that also serves the internal load, then the port buffer: 129 ps
  from the clock against the 110 ps that its budget leaves. The ASAP7 scan
  flop has only QN, so the inverter is always there. A register of its own
  for the port, with no internal load, would remove the middle buffer; that
  is an RTL change and was not made.
- The request inputs and the slew misses are the classes the sixth run left,
  moved by the new placement. The ECO stage repairs slew with a 20 ps margin
  and hold with 12 ps before it routes every signal net again, and the
  reroute moved both past their margins.

Utilization now passes, and the timing is worse than in the sixth run. The
outline stays at 1.38 for the top, since the utilization target holds for
the final database.
