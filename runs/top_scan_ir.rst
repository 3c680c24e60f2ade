Top scan order, scan nets and supply drop
=========================================

The second sign-off run of ``pavia_tex`` left three items at the top's own
level that the flow can mend before routing: two scan hops that miss setup,
the partitions' scan nets over the slew limit, and the static drop at the
slices. We ran the tree stage by hand on the top's stitched database of
that run, with the new scan code, against copies of the partition views
that the sign-off run used (``tex_desc`` routed, ``tex_slice`` after its
ECO stage). Each tree-stage database was then routed globally on the new
grid and timed at SS and FF with placement and then global-route
parasitics. The grid was judged by a static drop analysis of our own and by
the global route's overflow. Nothing was routed in detail, and the flow's
own databases in ``build/pavia_tex`` are unchanged.

From the sign-off run:

::

   OPEN  slack        fail setup/func/SS: -0.14007 ns, u_counters.gen_stall[8].u_stall.low[11]_reg/QN
                      to u_record_queue.entries[905]_reg/SI; 232 of 10002 endpoints miss
   OPEN  electrical   fail slew/func/SS: 133 pins over; worst u_slice0/scan_in[3] 1.061 ns
   OPEN  ir           fail drop/VDD: 2.0047 % (at most 1.5), 14 mV at u_slice3 (182.979, 57.669)
                      fail drop/VSS: 1.8047 % (at most 1.5), 12.6 mV at u_slice3 (182.979, 57.285)

Scan hops
---------

The kit's scan flop times SI against the clock whatever SE holds, so the
functional mode checks every scan hop at 943 ps. The failing hops are chain
20's, from ``u_counters`` in the south strip to ``u_record_queue.entries[905]``
in the north strip (516 um) and from ``texel_data[105]`` in the north-east
corner back to ``u_counters`` (506 um). The tree stage walked each chain
again leaf by leaf with the nearest leaf next. Chain 20 holds the south
strip, the spine and the foot of the north strip. The walk jumped from the
south strip to the north strip, and its last hop jumped back to the chain's
end at the south pins. The repairs buffered both hops with strings of small
buffers, and routed they still missed.

We kept the ordering by leaf and changed the path through the leaves. It
starts as before, nearest leaf next, and is then shortened by 2-opt and by
moving runs of up to three leaves, with a hop measured around the blocks
through the spine or a port band. A hop costs its length plus four times
what it has over 50 um. The first flop and the last two keep their places,
so the ports, the chain members and the tail rule for synchronizer flops
stay as the stitch made them. The order runs in a file of its own for the
top, sourced at the end of the top's tree script (about 8 s for three
chains). No hop was left long enough to need buffers of its own, so the
stage's own repair follows as before. The last of the four runs was
repeated on the committed scripts and wrote the same database to the
byte.

The new order came out the same in every tree-stage run:

::

   scan order: 3 chains, leaf changes 3157 before and 570 after, chain wire 6625 um before and 14218 um after
   scan order: longest hop 147.9 um before and 92.4 um after, 7 hops over 50 um before and 3 after

"Before" is the stitch's own order here, and these lengths run around the
blocks. The three hops over 50 um join
flops of one leaf (92, 76 and 56 um), and the longest hop between two
leaves is 40 um. The stitched-chain check of the floorplan script passes on
the tree-stage database (``PASS pavia_tex: ... clk chains 2115/2116,
reg_clk chains 91``), and the shift simulation of the sign-off scripts
passes on its netlist together with the partitions' final netlists:

::

   CHECK scan_shift PASS pavia_tex 23 chains, 46610 flops, longest 2175

The tree stage writes nets that share a buffer's name, which Icarus
refuses, so the netlist was written from a copy of the database with those
nets renamed as the final stage renames them. The stage stops when a chain
comes out of the new order with a flop more or less. A copy of the scan
file that drops one flop stopped there, as it must:

::

   Error: harness.tcl, 22 scan order: chain from u_reg_core.u_request_sync.stage1_reg lost or gained flops

Partition scan nets
-------------------

The floorplan marks every net that joins only block pins and top pins
do-not-touch, and the tree stage's port buffers keep both halves of such a
net closed. For the 40 scan nets of the partitions that leaves a plain wire
from the port buffer in the south strip to the block pin on the spine side,
up to 400 um long. The slices' scan outputs also drive 5.8 ps more slew for
each fF of load (their Liberty tables), so their nets failed at both ends.

The top's scan file now opens these nets again and repeats them along the
south strip to the spine and up the spine, with the first repeater beside
the block pin. Four ways went through the tree stage:

.. list-table:: partition scan nets, SS
   :header-rows: 1

   * - repeaters
     - worst slew, placement (ps)
     - worst slew, global route (ps)
     - worst setup at a block scan pin, placement (ps)
   * - ``repair_design`` between a buffer at each end of the spine
     - 95.3
     - 99.9
     - 141.0
   * - BUFx2 every 60 um
     - 93.0
     - 93.0
     - 52.3
   * - BUFx2 every 50 um
     - 65.6
     - 73.9
     - 17.4
   * - BUFx4f at most 50 um apart (kept)
     - 68.1
     - 77.3
     - 126.2

The first reached the limit on the global routes, and BUFx2 cells took
most of the setup slack of ``u_slice0``'s scan inputs, whose budget in the
functional mode is 90 ps at the port. The cell and spacing were chosen on
a copy of the flow's tree-stage database with the repeaters alone added,
at placement:

.. list-table:: repeater choice, SS, placement
   :header-rows: 1

   * - repeater
     - spacing (um)
     - worst slew (ps)
     - worst setup at a block scan pin (ps)
   * - BUFx2
     - 50
     - 61.1
     - 19.5
   * - BUFx3
     - 50
     - 60.9
     - 96.5
   * - BUFx4
     - 45, 60, 80
     - 59.2, 78.3, 96.9
     - 5.2, 52.7, 93.6
   * - BUFx4f
     - 40, 50, 60
     - 55.5, 63.6, 81.8
     - 96.5, 127.1, 140.1
   * - BUFx6f
     - 70
     - 96.3
     - 183.7
   * - BUFx8
     - 80
     - 99.5
     - 141.7

BUFx4f at 50 um leaves about a third of the slew limit for the routes. The
choices with more setup slack left 18 ps of it or less.

Supply drop
-----------

Our own static run (``analyze_power_grid`` on the flow's tree-stage
database, its grid rebuilt from the grid scripts, each instance's power
from the sign-off run's power report by name, the blocks at their own runs'
42.5 and 41.5 mW, sheet and cut resistance from the platform's RC file,
fed over the M7 pin straps) gave 14.0 mV (2.00%) on VDD and 12.6 mV (1.80%)
on VSS at the slices' middle, the sign-off figures to the digit.

The sign-off run's current file shows where the 14 mV arise. The analysis
feeds each block's current into the middle of each of its M6 pin straps.
Each of a slice's 15 VDD straps takes 4.05 mA at x = 182.979 um, 1.51 mA
from the M7 via at 176.14 um and 2.55 mA from the one at 186.94 um:

::

   M6,176.1400,57.6690,M6,182.9790,57.6690,1.507e-03
   M6,182.9790,57.6690,M6,186.9400,57.6690,2.545e-03
   M6,176.1400,57.6690,M7,176.1400,57.6690,1.477e-03
   M6,186.9400,57.6690,M7,186.9400,57.6690,2.494e-03

At 0.38 ohm per square on a 0.288 um strap, the 6.84 and 3.96 um of M6
inside the block pin drop 13.6 and 13.3 mV, the via arrays under the M7
straps 0.4 to 0.7 mV, and the M7 straps nothing, since each is a pin fed
along its length. Wider or denser M7 straps alone would change little. In
silicon a block draws its current along the whole strap, so this figure
belongs to the analysis rather than to the block, but it is the figure
that sign-off judges.

The grid now adds a pair of M7 straps over the middle of each block whose
middle lies more than 1 um from a regular pair. For the slices that is one
pair, VSS at 182.307 to 182.851 um and VDD at 183.107 to 183.651 um, which
leaves about 0.4 um of M6 to each node. ``u_desc``'s middle lies 0.6 um from
a regular pair and gets none. The pair runs the die's full height as part
of the core grid, so it is a supply pin like the others, and the analysis
finds every shape of both nets connected.

The global routes show no cost in M7. Before each route the grid was
built again from the grid scripts, and the tree-stage database of the new
order was routed once on each grid. Every route ended without overflow:

.. list-table:: global route, 50 congestion iterations at most
   :header-rows: 1

   * - database
     - grid
     - M7 capacity
     - extra iterations
     - overflow
   * - flow's tree stage
     - signed off
     - 334,464
     - 36
     - 0
   * - new order, BUFx2 every 60 um
     - signed off
     - 334,464
     - 13
     - 0
   * - new order, BUFx2 every 60 um
     - with the middle pair
     - 333,060
     - 12
     - 0
   * - new order, BUFx4f (kept)
     - with the middle pair
     - 333,060
     - 16
     - 0

Results
-------

Timing is at SS for setup and at both corners for hold, with the flow's
functional constraints and ``scan_en`` held at 0 as in sign-off. The "flow"
column is the flow's own tree-stage database, whose order the signed-off
top carries. "New" is the kept tree-stage run. The global route does not
repair timing at the top, so hold there stands before the ECO stage's
repair. Hop lengths here are Manhattan distances between cell centres in
the written tree-stage databases.

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - new
   * - longest scan hop (um)
     - 515.9
     - 92.4
   * - longest hop between two leaves (um)
     - 515.9
     - 39.7
   * - scan hops over 100 um
     - 3
     - 0
   * - leaf changes
     - 568
     - 570
   * - scan chain wire (um)
     - 13,381
     - 14,218
   * - tree stage, setup before repair (ps)
     - -289.3 at ``entries[905]/SI``
     - -133.2 at the miss arbiter's gate enable
   * - tree stage, hold buffers
     - 822
     - 841
   * - worst SI setup, placement (ps)
     - +10.6
     - +477.1
   * - worst SI setup, global route (ps)
     - -484.7 on 2 pins
     - +493.3
   * - worst SI hold, global route (ps)
     - -260.9 on 25 pins
     - -30.0 on 23 pins
   * - setup WNS / TNS, global route (ps)
     - -484.7 / -7,043.7
     - -99.1 / -6,287.5
   * - hold WNS / TNS, global route (ps)
     - -260.9 / -59,815.8
     - -32.4 / -2,197.3
   * - partition scan nets, worst slew, global route (ps)
     - 1,170.2, 40 of 40 over
     - 77.3, none over
   * - block scan pins, worst setup / hold, global route (ps)
     - +88.6 / +57.5
     - +171.1 / +79.7
   * - static drop VDD / VSS (mV)
     - 14.0 / 12.6
     - 3.97 / 3.78
   * - static drop VDD / VSS (% of 0.7 V)
     - 2.00 / 1.80
     - 0.57 / 0.54
   * - drop at the slices VDD / VSS (mV)
     - 14.0 / 12.6
     - 3.00 / 2.79

The worst setup path left is ``u_slice0/req_data[197]`` (-99.1 ps), set by
``tex_desc``'s late request outputs as before. The worst drop is now the
spine's register trunk buffer at mid height (``register_trunk9900``), and
``u_desc`` reads 1.25 and 0.24 mV on both grids. The drop figures of the
new grid are from the kept run's global-route database.

We took no timing exception for the scan inputs. The cause is gone, and
SI keeps its setup check in the functional mode.

Not checked
-----------

- No detailed route, extraction or sign-off run was made on the new code,
  so the sign-off figures above are not yet replaced. The flow's own top
  database still has the old order and no repeaters.
- The new M7 pair was not checked for DRC. It is built like the regular
  straps, with the same via arrays.
- At placement, after the tree stage's legalization, 57 SI pins read up to
  -111.1 ps of hold. The worst path's capture clock passes a clock node
  with 138 ps of delay. The flow's own tree-stage database reads the same
  (46 pins, -112.0 ps), so it comes from the stage, not from the order. It
  was not traced further.
- The drop analysis is static, on the sign-off run's instance powers
  matched by name to the tree-stage database (19,187 instances, 215.5 of
  215.6 mW), without fill cells.
- ``tex_slice`` is being rebuilt with a new outline. The top was not run
  on its new views, and the middle pair will follow the slices' new middle
  when the top's floorplan runs again.

Commands
--------

The partition views, the top's stitched database and the final netlists of
both partitions were copied into ``build/h_top`` first. The environment is
the flow's, with ``OUT_DIR`` and the view paths moved there. The stage ran
from copies of the committed scripts::

   make -s --eval='printenv-%: ; @echo '"'"'$(call level_env,$*)'"'"'' printenv-pavia_tex > build/h_top/env2.txt
   eval "env $(cat build/h_top/run_d/env.txt) openroad -threads 3 -exit -no_init flow/pnr/cts.tcl"
   eval "env $(cat build/h_top/run_d/env.txt) openroad -threads 1 -exit -no_init -python \
     flow/check/floorplan_check.py --level pavia_tex --scanned --stitched --db build/h_top/run_d/5_cts.odb"
   make BUILD=build/h_top SIGNOFF_STAGE=5_cts SIGNOFF_DB_pavia_tex=<renamed copy of 5_cts.odb> \
     SIGNOFF_NETLIST_tex_desc=<tex_desc final netlist> SIGNOFF_NETLIST_tex_slice=<tex_slice final netlist> \
     signoff-scan-shift-pavia_tex

The global routes, the timing reads and the drop analysis ran from scratch
scripts in ``build/h_top/scratch``, which are not part of the flow.
