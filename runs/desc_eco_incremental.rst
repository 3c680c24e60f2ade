tex_desc: repair before the route, and an ECO stage that keeps its wires
=======================================================================

``tex_desc`` (flow and RTL of d73aeeb) needs its final views before the top
can be laid out again on the register front end of f2f95a6. Its flow was:
route stage (every net), ECO stage (repair on the extraction, then a global
and detailed route of every net again), touch stage, final stage. On this
machine the route stage of its global-route database stood at 9 violations
after 21 passes and 3 h 33 min, and on the earlier machine the ECO stage's
reroute of every net stood at 17 violations after 43 passes and 5 h 15 min
(desc_window_grant.rst). Together they are longer than a working session.
This record covers two probes run beside the route stage, and the changes
to the flow that came of them.

All probes ran outside the build folder on three threads, beside
``make route-tex_desc NUM_CORES=12``, with the level's own settings, and
with their out-of-memory score raised.

Repair at global route
----------------------

The ECO stage's repair (``repair_design -slew_margin 30``, setup repair at a
margin of 15 ps, hold repair at the hold margin plus 4 ps) was run on the
global-route database instead of a routed one, so that the level would need
one detailed route only.

With the global router in incremental mode, as the flow's own global-route
stage repairs, ``repair_design`` ran 23 minutes without finishing its first
iteration of 102,095 nets, and the probe was stopped.

Without incremental mode, the global-route estimate was written to SPEF
(``estimate_parasitics -global_routing -spef_file``) and read back over a
placement estimate, so that the nets the repair changes are estimated from
their pins, as in the ECO stage. After the repair, the cells were legalized
and every net was routed globally again. Setup at SS and hold at FF, from
the global-route estimate:

.. list-table::
   :header-rows: 1

   * - round
     - before
     - after repair (estimate)
     - after the new global route
     - cells after
     - repair and new global route
   * - 1, from the flow's 6_groute.odb
     - -155.1 ps, TNS -21,633 ps, hold -14.8 ps
     - +14.0 ps, hold +12.0 ps
     - -46.7 ps, TNS -1,946.9 ps, hold +2.3 ps
     - 110,958
     - 16 min
   * - 2, from round 1's database
     - -58.0 ps, TNS -1,563.3 ps, hold -1.4 ps
     - +10.4 ps, hold +12.0 ps
     - -59.2 ps, TNS -1,057.0 ps, hold +2.1 ps
     - 111,971
     - 7 min
   * - 3, from round 2's database, setup margin 50 ps
     - -37.2 ps, TNS -923.9 ps, hold +0.7 ps
     - +16.5 ps, hold +12.0 ps
     - -53.9 ps, TNS -2,893.9 ps, hold +5.4 ps
     - 112,616
     - 10 min

Each new global route took 61 to 70 ps of the repaired worst slack. Round 3
started 22 ps better than round 2 ended, on the same placement: the global
route of a fresh session and the second global route of one session differ
by that much. Setup repair at a margin of 50 ps reached only +16.5 ps in its
own estimate. The worst endpoints stay the word and valid registers of
window 0 (``u_scheduler.g_window[0].u_window``), in the congested middle of
the level (6_congestion.png of the global-route stage); none of the global
routes overflowed. The estimate read back from SPEF was 8 to 10 ps better
than the direct estimate on the same routes. These rounds do not converge,
so the repair stays in the ECO stage, on the extraction of a detailed route.

ECO stage that keeps the wires
------------------------------

A new ECO script, flow/pnr/eco_incremental.tcl, runs the ECO stage's repair
unchanged, then removes the wires of only the nets whose pins changed or
whose cells moved or changed width, and routes globally (the global router
skips a net that still has wires and keeps its guide) and in detail from
there. It fails if a net of two or more pins is left with neither wires nor
a guide.

Probe on a copy of ``tex_slice``'s route-stage database (6_route.odb of
d73aeeb), with the route stage's extraction read in:

::

  before the repair          setup -16.9 ps, TNS -33.0 ps, hold +1.5 ps, 52,048 cells
  after the repair           setup  -8.2 ps, TNS -11.2 ps, hold +11.6 ps, 53,964 cells
  nets changed               4,120, of which 2,204 lost their wires, of 51,442 nets
  global route               5 s; every routed net has a guide, no net with wires lacks one
  detailed route, first pass 0 violations at 10% after 1 min 48 s

The out-of-memory killer ended the probe in its first detailed-route pass,
at 13.8 GB, beside the route stage of ``tex_desc``, as its raised score
made it. Its detailed route was not finished, so this probe gives no
routed figure.

Route stage of the flow of d0e4b98
----------------------------------

``make route-tex_desc NUM_CORES=12`` with the route stage stopped after
thirteen passes (flow/pnr/droute_tex_desc.tcl) followed the same path as
the earlier run on this machine: 43,372, 14,868, 14,273, 2,992, 1,544,
961, 622, 466, 360, 310, 144, 75 and 37 violations, 2 h 33 min of detailed
route, 35.9 GB at its peak, no antenna violation. Its stage report
(extracted): setup -195.6 ps, TNS -35,021.5 ps, hold -14.6 ps (TNS
-660.4 ps), 105,679 cells, 56.3%.

The 37 violations (22 metal spacing, 13 shorts, one cut short, one
end-of-line keep-out) lie in two bands, y 134 to 141 um and 334 to 344 um,
save one at y 186 um, and in x on the 5.4 um pitch of the M5 supply straps,
where the M2 rails climb to M5: most of them are a signal net against VDD
or VSS on M3. The two bands are the request pin groups of slices 2 and 0
(the latter beside the record pins). The floorplan puts each group's pins
on every second M4 track in the middle of its slice's window, so about 240
request pins take some 25 um of a 90 um window, and the port buffers and
their nets crowd into the strip behind them. The global-route congestion map
of that database (6_congestion.png) has its darkest bands at the same
heights.

ECO stage of the flow of 8567a90
--------------------------------

``make eco-tex_desc NUM_CORES=12``, repair as in the ECO stage (log
figures): 4,566 slew violations, 1,243 cells resized and 4,968 buffers;
setup repair of 1,158 endpoints to +15.0 ps in its estimate (1,591 cells
resized, 161 up and 1,430 in threshold flavour); hold repair of 2,258
endpoints to +12.0 ps with 1,584 hold buffers. 16,672 nets changed, 9,166
of which lost their wires. The global route of the nets without wires took
14 min 36 s and ended with an overflow of 629 (M3 213, M5 378), in which the
router counts the kept wires.

The detailed route of the whole level from there went from 0 violations at
20% of its first pass to 1,446,023 at 30% and 3,797,208 at its end, and
then stopped on open nets ("pin not visited", ``checkConnectivity break``).
The detailed router routes every regular net that has guides from scratch,
over its own wires, as the B0 stage's route script already notes, so the
kept nets were routed again over their own wires. The session that ran it
ended before the stage wrote a database.

ECO stage with the B0 route rounds (flow of 18e4724)
----------------------------------------------------

The ECO script then stopped after the global route, saved the access
points, and handed the 16,673 nets without wires to the B0 stage's route
rounds (eco/route_changed.py and eco/route_check.tcl, four passes a round),
which make every kept net a special net for the route. Same repair and
global route as above, ``make eco-tex_desc NUM_CORES=12``:

::

  round 1            92,095 nets kept, 3,687,383 boxes of 91,869 of them
                     copied as special wires, 16,673 nets to route
  detailed route     38,043, 16,263, 15,256 and 7,454 violations after its
                     four passes, 39 min 15 s, 35.1 GB at its peak
  violations         3,193 end-of-line keep-out, 2,382 shorts, 782 metal
                     spacing, 560 end-of-line spacing, 418 cut spacing,
                     115 cut shorts; 2,602 on M2, 2,342 on M3, 1,026 on M4
  where              3,715 at y 320 to 360 um, 1,765 at y 120 to 160 um,
                     973 at y 200 to 240 um; 5,204 at x 60 to 80 um

The route of every net in the route stage went from 43,372 to 2,992
violations in its first four passes, so the special kept wires did not make
the changed nets easier to route, and the violations sit in the same bands
as the route stage's. The round's own check of routed against kept wires
(Python, one thread) then ran 44 minutes without finishing, and the stage
was stopped: with 3.7 million kept boxes in 10 um buckets, each routed
shape is compared with thousands of kept ones. These rounds are made for
the B0 stage's few hundred nets; the ECO stage of ``tex_desc`` changes
16,673. The run was made with the scripts of 18e4724 before they were
committed.

Three forms of the ECO stage have now failed to route ``tex_desc`` again
(the reroute of every net, 17 violations after 43 passes and 5 h 15 min;
the whole-level route after the incremental repair; the route rounds), and
all of them crowd into the bands of the request pin groups. The flow
therefore builds the final database of ``tex_desc`` from its routed one
(setting ``ECO_LEVELS``) until the pins are spread, and the ECO scripts
stay in the tree. Spreading the east request pins over each slice window
(a stride of the window's track count over the group's pin count instead
of every second track) gave 30 to 57 pins every 10 um in a probe outside
the flow. Its placement report read -136.5 ps of setup (TNS -14,679.5 ps)
and 56.6%; the machine it ran on was replaced before its global route was
read, so its congestion was not compared.

Final views from the routed database (flow of 995474e)
------------------------------------------------------

On a new machine ``tex_desc`` was built from committed files through its
route stage (``make route-tex_desc NUM_CORES=10``), then its final stage,
abstracts and GDS, and its ``signoff run --record``. Its global route read
-114.5 ps of setup, TNS -17,504.4 ps, -6.2 ps of hold and no overflow. The
detailed route took 2 h 24 min 38 s and 35.2 GB at its peak, and its
thirteen passes left 166 violations (tex_desc_rebuild_route.txt):

::

  44041 14862 14289 3433 1929 1400 1053 800 679 607 282 183 166

  Lef58EolKeepOut 56, Metal Spacing 46, Short 40,
  Lef58SpacingEndOfLine 16, Lef58CutSpacingTable 6, Cut Short 2
  y 130-150 um: 65, y 180-190 um: 1, y 330-350 um: 100

At twelve threads on the earlier machine the same stage ended at 37, in
the same two bands. The run is not repeatable across thread counts, and
the bands are where both runs end.

.. list-table::
   :header-rows: 1

   * - figure
     - route stage of d0e4b98, 12 threads (stage report)
     - final of 995474e, 10 threads (sign-off)
   * - setup at SS
     - -195.6 ps, TNS -35,021.5 ps
     - -165.5 ps, 850 endpoints; output setup -71.3 ps
   * - hold at FF
     - -14.6 ps
     - -10.2 ps, 80 scan-shift endpoints
   * - router violations
     - 37
     - 166; 8 DRC markers and 15 shorts in LVS
   * - data slew at SS
     - not read
     - 246.4 ps on 1,360 pins
   * - clock slew
     - not read
     - 63.1 ps at TT on 6 pins
   * - port skew
     - not read
     - 32.0 ps at SS (limit 47.2 ps)
   * - cells, utilization
     - 105,679, 56.3%
     - 105,644, 56.26% (own script)

The sign-off run also passed its bench, coverage, equivalence, gate-level
simulation, IR and mutants (29 of 30, 19 of 20, the known
``slot_second_copy`` survivor). These are the partition views on which the
top is to be laid out again.
