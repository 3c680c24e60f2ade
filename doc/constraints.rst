Pavia-TEX timing constraints
============================

Every level (``pavia_tex``, ``tex_desc``, ``tex_slice``) is timed in two
modes, ``func`` and ``shift``, with one SDC for each level and mode under
``flow/sdc``. The mode file creates the clocks and sets ``scan_en``. It then
reads the settings shared by all levels and the level's own port
constraints, so both modes carry the same port budgets and exceptions. Times
are in ps and capacitances in fF, the units of the ASAP7 Liberty.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - port
     - period (ps)
     - levels
   * - ``func``
     - ``clk``
     - ``clk``
     - 943
     - all
   * - ``func``
     - ``reg_clk``
     - ``reg_clk``
     - 5000
     - top
   * - ``shift``
     - ``scan_clk``
     - ``clk``
     - 10000
     - all
   * - ``shift``
     - ``scan_reg_clk``
     - ``reg_clk``
     - 10000
     - top

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis.
The two clocks of a mode are asynchronous to each other. We do not declare
clock groups, because a group would remove the bound that every crossing
needs (see below).

Shared settings
---------------

- Uncertainty of 28 ps for setup and 5 ps for hold on every clock.
- Maximum transition of 100 ps on data and 60 ps on clock paths.
- A ``BUFx2_ASAP7_75t_R`` drives every input, and every port carries 4 fF.
- Derates of 5% early and late on cells and nets. The fakeram macros have a
  typical view only, so their cells get 10% (``tex_desc`` and ``tex_slice``).

Port delays count from the mean clock arrival at the level's own registers.
The level file sources the sign-off tool's ``sdc.tcl`` and takes the clock
and reference pin from ``at_mean_arrival``. Before the clock tree this is
the clock edge itself. The flow must set ``::clock_tree_built`` to 1 and read
the SDC again between clock tree synthesis and timing repair, so that the
budgets refer to a register near the mean arrival at every corner. Every
port delay has a minimum of 0, so each level holds its own ports without
credit from its neighbour.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget in and out (ps)
   * - ``quad_*``
     - west
     - 377
   * - ``miss_*``, ``fill_*``
     - north
     - 472
   * - ``bank_*``, ``texel_*``
     - east
     - 613
   * - ``scan_in``, ``scan_out``
     - south
     - 4000 in ``shift``, 90 in ``func`` (chains 0 to 21 on the core clock,
       chain 22 on the register clock)
   * - ``reg_*``, ``rst_n``, ``reg_rst_n``
     - south
     - asynchronous, 943 by ``set_max_delay``

The first three rows are the specification's budgets. In ``shift`` the scan
budget gives the tester 40% of the shift period at each end.

A pin that a partition ties has no arc in the partition's timing model, so
the top pin behind it would have no arrival. The top's RTL therefore ties
the ``bank_data`` entry bits that no miss-entry number reaches, and drops the
texel-record line bits that no line number reaches, so that the timer sees
the constants. The partitions also tie ``scan_out`` until their chains are
stitched. ``scan_out[19:0]`` of the top then have no arrival and are listed as
unconstrained, and they take the scan budget once the partitions' models
come from stitched databases.

Case analysis on ``scan_en`` does not stop the timer from checking ``scan_in``
in ``func``. The ``SDFHx1`` Liberty gives the SI pin a setup arc without a
``when`` condition beside its conditional ones, and OpenSTA keeps that arc
with SE at 0. We therefore give the scan ports a ``func`` budget that fits
the cycle, and no false path. The tester holds the scan pins in ``func``, so
the top's pins get 90 ps and leave the rest of the cycle to the top's wire
and the partitions.

Asynchronous pins and crossings
-------------------------------

The register port and both reset pins are asynchronous to both clocks. Each
of these pins carries a zero delay against the clock of the domain that it
enters, so that the timer starts or ends a path there. The exceptions below
replace that clock's cycle with a bound of one ``clk`` period and drop the
hold check. Paths between the core clock and the register clock inside the
top are excepted one crossing at a time, in both modes. The bound keeps the
bits of a qualified word within one sample of each other, well ahead of the
synchronizer edge that releases them. A path between the clocks that no row
names is timed as if the clocks were related, so it fails and shows. There
is no blanket false path.

.. list-table:: exceptions, each a ``set_max_delay -ignore_clock_latency 943`` with ``set_false_path -hold``
   :header-rows: 1

   * - paths
     - reason
   * - from ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - The master is asynchronous. ``reg_req`` enters a synchronizer, and the
       master holds the other pins while ``reg_req`` is 1.
   * - to ``reg_ack``, ``reg_rdata``
     - Both leave registers, and the master takes ``reg_rdata`` only after it
       has seen ``reg_ack`` at 1. ``reg_rdata`` is loaded one ``reg_clk``
       edge before ``reg_ack`` rises, so with both paths under 943 ps the
       data reaches its pins ahead of the acknowledge.
   * - from ``rst_n``, ``reg_rst_n``
     - Each enters the reset synchronizer of its own domain.
   * - ``reg_clk`` to ``u_reg_core.u_request_sync.stage1``
     - First stage of the ``core_req`` synchronizer.
   * - ``reg_clk`` to ``u_reg_core.command_*``
     - The front end holds the access word while ``core_req`` is 1, and the
       core copies it only after its synchronized request has risen.
   * - ``clk`` to ``u_reg_frontend.u_ack_sync.stage1`` and
       ``u_reg_frontend.u_busy_sync.stage1``
     - First stages of the ``core_ack`` and ``core_busy`` synchronizers.
   * - ``clk`` to the ``reg_rdata`` registers
     - The core loads ``core_rdata`` with ``core_ack`` and holds it until
       ``core_ack`` falls, and the front end loads it only after the
       synchronized acknowledge has risen.

.. list-table::
   :header-rows: 1

   * - crossing
     - into
     - scheme
   * - ``reg_req``
     - ``reg_clk``
     - synchronizer
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - qualified by the synchronized ``reg_req``
   * - ``core_req``
     - ``clk``
     - synchronizer
   * - ``access_write``, ``access_addr``, ``access_wdata``
     - ``clk``
     - qualified by the synchronized ``core_req``
   * - ``core_ack``, ``core_busy``
     - ``reg_clk``
     - synchronizer
   * - ``core_rdata``
     - ``reg_clk``
     - qualified by the synchronized ``core_ack``
   * - ``rst_n``, ``reg_rst_n``
     - own domain
     - reset synchronizer, ``func`` only

The top's SDC and its sign-off configuration find the inner registers by
these names, so a renamed register must be renamed in both. The crossings check
searches ``func`` only. In ``shift`` every scan flop has its enable held at
1, and the tool does not search a mode that only shifts, so an entry for
``shift`` alone would match nothing.

Partition budgets
-----------------

The partitions are closed on their own, so each partition port needs a
budget that leaves the top, or the neighbouring partition, the time its part
of the path takes. We split the usable cycle of 915 ps (943 less the 28 ps
setup uncertainty) at each partition pin. The two levels' mean clock
arrivals are taken as equal, because the top's trunk balances each
partition's insertion delay against its own registers. The figures below are
estimates from the SS Liberty (timed in OpenSTA with an ideal clock of 30 ps
slew, LVT cells as the flow maps them) and from the platform's average
signal wire RC. They are raised by the 5% late derate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - basis
   * - scan flop clock to output
     - 61 ps
     - ``SDFHx1`` into 1.5 fF, 58 ps
   * - scan flop setup
     - 28 ps
     - ``SDFHx1``
   * - port buffer
     - 34 ps
     - ``BUFx2`` into 4 fF, 32 ps
   * - repeated wire
     - 0.9 ps/um
     - ``BUFx4`` every 60 um on 0.0323 kohm/um and 0.173 fF/um, 40 ps of
       cell and 10 ps of wire a stage
   * - longest top wire to a partition pin
     - 300 um
     - from the north or south strip to the far side of the die in the plan,
       section Floorplan

The paths fall into five groups:

- West port. The quad pins enter ``tex_desc`` through the top's port buffer
  and a few microns of wire. We give the top 50 ps, so ``tex_desc`` sees
  377 + 50 = 427 ps on ``quad_*`` in and out, and keeps 488 ps. In the
  banded top at global route the port buffer (``BUFx2``) takes 60 ps at SS
  into the 13 fF of a ``tex_desc`` quad pin, and the worst quad input meets
  setup by 1.5 ps.
- Spine. ``req_valid`` and ``req_data`` leave ``tex_desc`` late in the grant
  cycle and are captured by the slice's bank input register across the 10 um
  spine. The slice needs its port buffer, a load-enable gate and setup (about
  95 ps) and gets 130 ps, the spine gets 15 ps, and ``tex_desc`` keeps 770 ps.
  ``req_ready`` leaves a slice register (clock to output and port buffer,
  95 ps, given 110 ps) and crosses the spine in 15 ps, leaving ``tex_desc``
  790 ps for the grant loop.
  The requests must also hold for 30 ps after the mean clock arrival in
  ``tex_desc``, and the slice takes them with a minimum input delay of
  30 ps. The slice's bank input registers sit on its ungated tree, which
  scales less from SS to FF than the gated branches that set the mean. In the
  first routed slice they were clocked 38 ps before the mean at SS and 36 ps
  after it at FF, so with a minimum of 0 no hold buffer fitted both checks
  (runs/slice_route.rst). The 30 ps are about the clock to output and port
  buffer of a ``tex_desc`` register at FF, and flat timing checks the pair.
- East port. ``bank_*`` leave the slice's east-edge registers and reach the
  die edge through 7 um of wire and the top's port buffer. We give the top
  50 ps of the 302 ps that the 613 ps budget leaves, so the slice sees
  613 + 50 = 663 ps on ``bank_*`` in and out, and keeps 252 ps.
- Reset. The second flop of the core reset synchronizer, in the south
  strip, drives the ``rst`` pin of every partition and the top's own logic.
  The net crosses up to 300 um of the die, buffered like any other net, so
  the top needs 61 ps of clock to output and 270 ps of wire. We give it
  400 ps, as for the top registers. The partition keeps 515 ps to fan
  ``rst`` out to every flop through its own buffer tree and the reset gate
  in front of each D pin.
- Top registers. The other partition ports start or end at top registers
  that can lie up to 300 um away. Inputs take 61 ps of clock to output and
  270 ps of wire, rounded up to 400 ps. Outputs leave the partition 300 ps
  for a register, some logic and its port buffer, and give the top 615 ps.

Scan ports see 5000 ps at a partition in ``shift``, which is the tester's
4000 ps and 1000 ps for the top's wire from the south pins. In ``func`` they
see 400 ps, which is the tester's 90 ps and 304 ps for the top's port buffer
and 300 um of wire. The partition then keeps 515 ps between a scan port and
the first or last flop of its chain.

.. list-table:: ``tex_desc`` budgets (maximum in ps, minimum 0 except ``req_valid`` and ``req_data`` out, -30)
   :header-rows: 1

   * - ports
     - in
     - out
   * - ``quad_*``
     - 427
     - 427
   * - ``req_valid``, ``req_data``
     -
     - 145
   * - ``req_ready``
     - 125
     -
   * - ``rst``
     - 400
     -
   * - ``quad_hold``, ``cfg_*``, ``rec_credit``
     - 400
     -
   * - ``rec_valid``, ``rec_data``, ``desc_idle``, ``evt_*``
     -
     - 615
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 5000
     - 5000
   * - ``scan_in``, ``scan_out`` in ``func``
     - 400
     - 400

.. list-table:: ``tex_slice`` budgets (maximum in ps, minimum 0 except ``req_valid`` and ``req_data`` in, 30)
   :header-rows: 1

   * - ports
     - in
     - out
   * - ``req_valid``, ``req_data``
     - 785
     -
   * - ``req_ready``
     -
     - 805
   * - ``bank_valid``, ``bank_data``, ``bank_credit``
     - 663
     - 663
   * - ``rst``
     - 400
     -
   * - ``slice_id``, ``inv``, ``fill_*``, ``miss_ready``
     - 400
     -
   * - ``miss_valid``, ``miss_data``, ``slice_idle``, ``evt_*``
     -
     - 615
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 5000
     - 5000
   * - ``scan_in``, ``scan_out`` in ``func``
     - 400
     - 400

``slice_id`` is tied in the top. It is timed like a top register so that it
needs no exception.

Paths through a partition
~~~~~~~~~~~~~~~~~~~~~~~~~

A partition output may follow a partition input in the same cycle only
where the table below gives it time. Every other output must come from a
register, because its budget and the input's budget already fill the cycle.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - time inside (ps)
   * - ``tex_desc``
     - ``req_ready``
     - ``req_valid``, ``req_data``
     - 645

``rst`` must reach register inputs only. A reset gate after an output
register would add the reset net to the output's budget, and 400 ps for
``rst`` with 615 ps for ``rec_valid`` or ``miss_valid``, 663 ps for
``bank_valid`` or 805 ps for ``req_ready`` exceeds the cycle.

What was run
------------

We synthesized ``tex_desc`` from the RTL as it stood with the flow's
synthesis script and placed it with the flow (86,256 cells with 3,629 taps
and 7,486 flops, scan flops swapped in but not stitched). The slice and the
top were judged on their synthesized netlists, the top with the partitions
as black boxes. Each SDC was read in OpenSTA with ``::clock_tree_built``
unset and by the sign-off tool's early run with it set, without an error.

In the placed ``tex_desc``, with placement parasitics at SS, ``rst``
reaches the worst flop 396 ps after the pin (25 ps of it in the port
driver). With 20 ps of setup this leaves 99 ps of the partition's 515 ps.
The same database fails setup on the reset gates that its RTL still had
after output registers: ``rec_valid`` by 342 ps, ``quad_ready`` by 96 ps and
``req_valid`` by up to 36 ps. The slice netlist has such gates on
``req_ready``, ``bank_valid`` and ``miss_valid``. These paths cannot close
until the gates are removed.

Two ``SDFHx1`` flops timed in OpenSTA with ``scan_en`` held at 0 and
5000 ps on ``scan_in`` gave -4081 ps of slack at SI, which is why the scan
ports carry a ``func`` budget.

.. list-table:: early run
   :header-rows: 1

   * - level
     - input
     - sdc
     - constrained
     - exceptions
   * - ``pavia_tex``
     - netlist
     - pass
     - pass
     - pass
   * - ``tex_desc``
     - placed, 18,668 timed endpoints
     - pass
     - pass
     - pass
   * - ``tex_slice``
     - netlist, 21,960 timed endpoints
     - pass
     - pass
     - pass

The taps of the placed ``tex_desc`` passed too. The sdc check failed, as it
should, with the slice's ``rst`` budget cut to 300 ps, and with the top's
``func`` scan budget cut to 50 ps on the 20 scan pins that lead to a
partition. The early run does not judge a scan budget while ``scan_in``
drives nothing, which holds for both partitions and for the top's own three
chains, so a cut ``func`` scan budget on the slice passed. The lock, design
and bench checks pass on all three levels.

We placed the top with the exceptions above (the run record of the top's
placement). OpenSTA's setup check then lists only ``scan_out[19:0]``. The
early run on that database stops at the partitions' typical views, which the
placed abstracts do not include. With the slow view standing in for the
typical one, constrained and exceptions pass in both modes, and sdc fails
only on the derate that the stand-in makes it expect. Without the exception
on the ``reg_rdata`` registers, that crossing fails setup by 126 ps, as it
must.

Not run yet: any whole sign-off run, the crossings check (it needs the final
netlist), reference pins on a real clock tree, the top's reset net after the
clock tree (at placement it reaches the partition ``rst`` pins with 56 ps to
spare), and flat timing across the levels, which is the check on the sums
above.
