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
