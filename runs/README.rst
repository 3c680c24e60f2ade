Pavia-TEX runs
==============

Each row is a run that decided something. Slack is at SS (setup) and FF
(hold) with OCV 5% and 28/5 ps uncertainty. Placed rows are before the clock
tree, so hold is not yet repaired there. Utilization counts cells, taps and
macros over the core (for the top, its cells outside the blocks), without
fill. The tree row of ``tex_desc`` is from the repair log of its clock-tree
stage; it has no report of its own. The top's tree row is read in the same
way, since the stage report estimates the clock wires differently.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - first placement (first_placement.rst)
     - ``tex_slice``
     - placed
     - -446.4
     - -5,377.8
     - -6.0
     -
     -
     - 51,498
     - 63.9%
   * - first placement (first_placement.rst)
     - ``tex_desc``
     - placed
     - -348.8
     - -560.7
     - -14.3
     -
     -
     - 85,414
     - 60.7%
   * - reset gates removed, commit 6f9c5c1 (slice_timing.rst)
     - ``tex_slice``
     - placed
     - -63.3
     - -103.9
     - -8.2
     -
     -
     - 43,730
     - 62.7%
   * - slice timing fixes, commit 64705dc (slice_timing.rst)
     - ``tex_slice``
     - placed
     - -4.0
     - -6.0
     - -0.2
     -
     -
     - 45,024
     - 62.7%
   * - growth allowance 1.37, commit dfa5640
     - ``tex_desc``
     - placed
     - -12.2
     - -68.0
     - -14.1
     -
     -
     - 87,059
     - 49.3%
   * - growth allowance 1.28, commit dfa5640
     - ``tex_slice``
     - placed
     - -1.4
     - -4.0
     - -8.4
     -
     -
     - 45,922
     - 51.1%
   * - growth allowance 1.23 (tex_slice_place.txt)
     - ``tex_slice``
     - placed
     - -2.8
     - -9.6
     - -0.4
     -
     -
     - 45,737
     - 52.8%
   * - growth allowance 1.31 (tex_desc_place.txt)
     - ``tex_desc``
     - placed
     - -45.5
     - -154.3
     - -14.4
     -
     -
     - 88,111
     - 51.5%
   * - top timing-driven placement, commit c4f66cb (top_placement.rst)
     - ``pavia_tex``
     - placed
     - +26.4
     - 0
     - +19.7
     - 0
     -
     - 19,038
     - 16.0%
   * - tree along the bands, clock-tree models of the partitions (top_route.rst)
     - ``pavia_tex``
     - clock tree
     - -63.5
     - -122.0
     - -8.3
     -
     -
     - 24,332
     - 19.3%
   * - tree along the bands, clock-tree models of the partitions (top_route.rst)
     - ``pavia_tex``
     - global route
     - -517.4
     - -1,417.3
     - -17.5
     - 209
     -
     - 25,640
     - 19.9%
   * - tree along the bands through make, routed ``tex_slice`` views
       (top_route.rst)
     - ``pavia_tex``
     - clock tree
     - -48.4
     - -48.4
     - -11.8
     -
     -
     - 24,411
     - 19.3%
   * - tree along the bands through make, routed ``tex_slice`` views
       (top_route.rst)
     - ``pavia_tex``
     - global route
     - -539.5
     - -809.6
     - -10.6
     - 0
     -
     - 24,728
     - 19.5%
   * - port bands and stacked scan chains, SLVT branch repeaters
       (top_route.rst)
     - ``pavia_tex``
     - global route
     - -29.8
     - -30.5
     - -36.3
     - 0
     -
     - 26,037
     - 16.2%
   * - port bands and stacked scan chains, LVT branch repeaters
       (top_route.rst)
     - ``pavia_tex``
     - clock tree
     - -9.8
     - -9.8
     - -7.7
     -
     -
     - 26,017
     - 16.1%
   * - port bands and stacked scan chains, LVT branch repeaters
       (top_route.rst)
     - ``pavia_tex``
     - global route
     - -0.4
     - -0.4
     - -29.2
     - 0
     -
     - 26,552
     - 16.3%
   * - port bands and stacked scan chains, LVT branch repeaters
       (top_route.rst)
     - ``pavia_tex``
     - detailed route, stopped in its second pass
     -
     -
     -
     - 0
     - 14,929
     - 26,552
     - 16.3%
   * - tree and repair, commit c4f66cb (slice_route.rst)
     - ``tex_desc``
     - clock tree
     - -71.6
     - -1,607.0
     - +8.0
     -
     -
     -
     -
   * - first route, commit c4f66cb (slice_route.rst)
     - ``tex_slice``
     - global route
     - -20.9
     - -1,134.5
     - -23.0
     - 0
     -
     - 51,787
     - 58.2%
   * - first route, commit c4f66cb (slice_route.rst, tex_slice_route.txt)
     - ``tex_slice``
     - routed, extracted
     - -14.8
     - -185.2
     - -19.0
     - 0
     - 0
     - 51,787
     - 58.2%
   * - second route: LVT clock gates, SRAM clock buffers, 30 ps request
       minimum (slice_route.rst)
     - ``tex_slice``
     - clock tree
     - -17.5
     - -76.6
     - +8.0
     -
     -
     -
     -
   * - second route (slice_route.rst)
     - ``tex_slice``
     - global route
     - -19.5
     - -630.1
     - -6.0
     - 0
     -
     - 51,618
     - 58.1%
   * - second route (slice_route.rst, tex_slice_route.txt)
     - ``tex_slice``
     - routed, extracted
     - -18.2
     - -186.7
     - -3.5
     - 0
     - 0
     - 51,618
     - 58.1%
   * - SRAMs in the west corners, LVT clock gates (desc_route.rst)
     - ``tex_desc``
     - placed, global route without extra iterations
     -
     -
     -
     - 17,750
     -
     -
     - 49.8%
   * - SRAMs in the west corners (desc_route.rst)
     - ``tex_desc``
     - clock tree
     - -12.4
     - -18.3
     - +8.0
     -
     -
     -
     -
   * - SRAMs in the west corners, no setup repair at global route
       (desc_route.rst, tex_desc_groute.txt)
     - ``tex_desc``
     - global route
     - -127.4
     - -32,874.2
     - -14.4
     - 0
     -
     - 95,692
     - 53.8%
   * - SRAMs in the west corners (desc_route.rst, tex_desc_route.txt)
     - ``tex_desc``
     - routed, extracted
     - -189.5
     - -70,305.5
     - -15.9
     - 0
     - 0
     - 95,692
     - 53.8%
   * - ECO stage on the routed slice, commit cb71368 (slice_route.rst)
     - ``tex_slice``
     - routed, extracted
     - -6.8
     - -25.9
     - +4.4
     - 0
     - 0
     - 51,801
     - 58.2%
   * - partitions' final views, scan order by leaf, commit cb71368 (top_route.rst)
     - ``pavia_tex``
     - global route
     - -404.3
     - -6,110.2
     - -27.6
     - 0
     -
     - 24,278
     - 15.6%
   * - detailed route, 14 threads, commit eb5d720 (top_route.rst)
     - ``pavia_tex``
     - final, extracted
     - -260.4
     - -7,762.6
     - -3.4
     - 0
     - 0
     - 24,278
     - 15.6%
   * - sign-off run of the routed top, grid with islands (top_route.rst)
     - ``pavia_tex``
     - sign-off
     - -260.4
     -
     - -3.4
     - 0
     - 0 (LVS: 2 open supply nets)
     - 24,278
     - 15.6%
   * - third sign-off run of the ECO database (slice_route.rst)
     - ``tex_slice``
     - sign-off
     - -7.0
     -
     - +3.9
     - 0
     - 0
     - 51,801
     - 58.3%
   * - ECO stage with the grid rebuilt, 8 threads (top_route.rst,
       pavia_tex_route.txt)
     - ``pavia_tex``
     - ECO stage, routed, extracted
     - -151.4
     - -7,592.9
     - -2.5
     - 0
     - 0
     - 24,498
     - 15.7%
   * - second sign-off run, ECO database (top_route.rst)
     - ``pavia_tex``
     - sign-off
     - -140.1
     -
     - -6.6
     - 0
     - routing 0, LVS clean
     - 24,498
     - 15.7%
   * - ``tex_desc`` of 8de9b0a, windows placed freely, leaf balancing
       (desc_windows.rst)
     - ``tex_desc``
     - global route
     - -229.1
     - -140,311.4
     - -7.8
     - not read
     -
     - 103,712
     - 54.1%
   * - ``tex_desc`` of efaf9f9, window boxes, core at the die goal
       (desc_windows.rst)
     - ``tex_desc``
     - global route
     - -174.5
     - -33,221.6
     - -1.1
     - 0
     -
     - 105,711
     - 56.2%
   * - ``tex_desc`` of efaf9f9, coalescer at the middle height
       (desc_windows.rst, tex_desc_groute.txt)
     - ``tex_desc``
     - global route
     - -128.7
     - -30,169.1
     - -0.1
     - 0
     -
     - 104,594
     - 55.9%
   * - ``tex_slice`` on its outline for 54%, growth 1.36 (slice_route.rst,
       section Outline for 54%)
     - ``tex_slice``
     - routed, extracted
     - -14.5
     - -88.3
     - -0.7
     - 0
     - 0
     - 51,834
     - 53.5%
   * - fourth sign-off run (slice_route.rst)
     - ``tex_slice``
     - sign-off
     - -17.3
     -
     - -0.7
     - 0
     - routing 0, LVS clean
     - 51,834
     - 53.5%
   * - ECO stage with output register clocks and port buffers, fifth
       sign-off run (slice_route.rst, tex_slice_route.txt,
       tex_slice_signoff.txt)
     - ``tex_slice``
     - sign-off
     - -3.1
     -
     - -2.1
     - 0
     - DRC passes, LVS clean
     - 53,135
     - 54.11%
   * - ECO stage with the clock port buffer sized and the SS delay in the
       hold test, sixth sign-off run (slice_route.rst, tex_slice_route.txt,
       tex_slice_signoff.txt)
     - ``tex_slice``
     - sign-off
     - -2.6
     -
     - met
     - 0
     - DRC passes, LVS clean
     - 53,119
     - 54.10%
   * - top with chains ordered through their leaves, partition scan nets
       repeated, an M7 pair over block middles, old partition views
       (top_scan_ir.rst)
     - ``pavia_tex``
     - global route
     - -99.1
     - not read
     - -30.0 (SI, before repair)
     - 0
     -
     - not read
     - not read
   * - ``tex_slice`` at growth 1.38, flow of bb0a67e (slice_route.rst,
       section Growth 1.38)
     - ``tex_slice``
     - routed, extracted
     - -28.4
     - -103.5
     - -0.4
     - 0
     - 0
     - 51,841
     - 52.7%
   * - ECO stage and seventh sign-off run (slice_route.rst,
       tex_slice_route.png)
     - ``tex_slice``
     - sign-off
     - -16.9
     -
     - -3.1
     - 0
     - DRC passes, LVS clean
     - 53,300
     - 53.47%
   * - ``tex_desc`` of bb0a67e, one clock gate pin left open by the tree
       builder (desc_skid_groups.rst)
     - ``tex_desc``
     - global route
     - -196.0
     - -34,552.0
     - -3.0
     - not read
     -
     - 110,343
     - 57.9%
   * - ``tex_desc`` of 3b88dce, balancing target at 99.5% of the register
       pins (desc_skid_groups.rst)
     - ``tex_desc``
     - global route
     - -193.6
     - -46,737.1
     - -37.6
     - 6 (vertical, around the coalescer box)
     -
     - 109,489
     - 57.6%
   * - ``tex_desc`` of 3b88dce, SRAMs joined after the balancing
       (desc_skid_groups.rst, tex_desc_groute.png)
     - ``tex_desc``
     - global route
     - -219.3
     - -48,588.6
     - -13.9
     - 9
     -
     - 110,743
     - 57.9%
   * - B0 on the seventh A0 database, B0 sign-off run (b0_slice_trial.rst)
     - ``tex_slice``
     - B0 sign-off
     - -19.3
     -
     - +3.8
     - 0
     - routing 1 corner gap; DRC passes, LVS clean
     - 53,673
     - 53.7% (flow)
   * - ready copy, input registers beside their pins (slice_ports.rst)
     - ``tex_slice``
     - global route
     - -24.1
     - -702.4
     - +0.2
     -
     -
     - 52,156
     - 52.6%
   * - ready registers beside their pins too (slice_ports.rst)
     - ``tex_slice``
     - global route
     - -15.5
     - -557.3
     - -0.6
     -
     -
     - 52,201
     - 52.7%
   * - eighth sign-off run (slice_ports.rst)
     - ``tex_slice``
     - sign-off
     - -7.0
     - -31.4
     - +3.1
     - 0
     - 0; LVS clean
     - 53,698
     - 53.4% (flow)
   * - ninth sign-off run, commit 5f98dd0 (slice_ports.rst, tex_slice_route.txt,
       tex_slice_route.png)
     - ``tex_slice``
     - sign-off
     - -5.9
     - -16.2
     - +2.2
     - 0
     - 0; LVS clean
     - 54,060
     - 53.62%
   * - smaller margins for the ECO stage's clock moves, not kept
       (slice_ports.rst)
     - ``tex_slice``
     - ECO stage (flow report)
     - -8.0
     - -16.3
     - +1.0
     - 0
     -
     -
     -
   * - detailed route of 3b88dce, stopped in its first pass
       (desc_skid_groups.rst)
     - ``tex_desc``
     - detailed route
     -
     -
     -
     -
     - 41,116 after the first pass
     -
     -
   * - leaves balanced on the global routes, commit ac986d6
       (desc_skid_groups.rst)
     - ``tex_desc``
     - global route
     - -232.0
     - -83,297.9
     - -49.9
     -
     -
     - 112,003
     - 58.4%
   * - B0 on the ninth A0 database, B0 sign-off run (b0_slice_trial.rst)
     - ``tex_slice``
     - B0 sign-off
     - -5.9
     - -16.2
     - +3.6
     - 0
     - routing 2 markers; DRC passes, LVS clean
     - 54,147
     - 53.7% (flow)
   * - touch stage with its extraction in the same session, tenth sign-off
       run (slice_touch.rst)
     - ``tex_slice``
     - sign-off
     - +4.1
     - 0
     - +2.2
     - 0
     - 16,176 M2 minimum-area markers; LVS fails (4 M2 shapes missing
       from the GDS)
     - 54,060
     - 53.6% (flow)
   * - touch stage, eleventh sign-off run, commit 1ebd391 (slice_touch.rst,
       tex_slice_signoff.txt, tex_slice_route.png): SIGNOFF PASS
     - ``tex_slice``
     - sign-off
     - +4.1
     - 0
     - +2.2
     - 0
     - 0; LVS clean
     - 54,060
     - 53.6% (flow)
   * - root repeaters and BUFx8 at the SRAM clock pins, touch stage with
       register flavours first, twelfth sign-off run, commit 6b3f634
       (slice_touch.rst): SIGNOFF PASS
     - ``tex_slice``
     - sign-off
     - +1.2
     - 0
     - +2.0
     - 0
     - 0; LVS clean
     - 53,960
     - 53.62%
   * - compaction before the skid, commit 1eeef3f (desc_compaction.rst)
     - ``tex_desc``
     - clock tree
     - -57.8
     - -837.8
     - -17.7
     -
     -
     - 107,464
     - 56.0%
   * - compaction before the skid, global-route probe without repair
       (desc_compaction.rst)
     - ``tex_desc``
     - global route
     - -181.2
     - -54,343.6
     - -53.3
     - 16
     -
     -
     -
   * - B0 on the twelfth A0 database, no setup repair, flow report
       (b0_slice_trial.rst)
     - ``tex_slice``
     - B0 final
     - -19.7
     - -504.7
     - +4.1
     - 0
     - 6 router markers on 2 nets after eight rounds
     - 54,056
     - 53.7%
   * - B0 on the twelfth A0 database, setup repair with 2 ps, flow report
       (b0_slice_trial.rst)
     - ``tex_slice``
     - B0 final
     - -2.6
     - -17.1
     - +4.1
     - 0
     - 5 router markers on 2 nets after eight rounds
     - 54,057
     - 53.7%
   * - B0 on the twelfth A0 database, setup repair with 10 ps, B0 sign-off
       run (b0_slice_trial.rst)
     - ``tex_slice``
     - B0 sign-off
     - -2.6
     - -17.0
     - -2.3 (SS)
     - 0
     - routing 2 markers; DRC passes, LVS clean
     - 54,058
     - 53.7% (flow)
   * - window grant from registered bank compares, a gate per slot word,
       commit 9ab7980 (desc_window_grant.rst)
     - ``tex_desc``
     - global route
     - -146.9
     - -13,922.4
     - -14.1
     - 0
     -
     - 105,650
     - 56.3%
   * - detailed route of 9ab7980, ended by the out-of-memory killer in its
       eighth pass at 681 violations (desc_window_grant.rst)
     - ``tex_desc``
     - detailed route, stopped
     -
     -
     -
     -
     - 812 after the seventh pass
     -
     -
   * - detailed route of 9ab7980, twelve threads, third attempt, stage
       report on the extraction (desc_window_grant.rst)
     - ``tex_desc``
     - routed
     - -166.5
     - -33,400.5
     - -16.8
     - 0
     - 0 after 43 passes
     - 105,650
     - 56.3%
   * - ECO stage's repair up to its reroute, on a copy of that routed
       database, in the stage's estimate (desc_window_grant.rst)
     - ``tex_desc``
     - ECO repair, not rerouted
     - +4.0
     - 0.0
     - +12.0
     -
     -
     - 112,939
     - 58.4%
   * - B0 on the twelfth A0 database with the touch step, route script
       changed between rounds, B0 sign-off run (b0_slice_trial.rst, trial)
     - ``tex_slice``
     - B0 sign-off
     - +1.9
     - 0.0
     - +3.5 (SS)
     - 0
     - routing passes; only the pending rows with nothing left under them fail
     - 54,058
     - 53.7% (flow)
   * - B0 on the twelfth A0 database, touch step and route fixes of
       5b7b7f7, B0 sign-off run (b0_slice_trial.rst)
     - ``tex_slice``
     - B0 sign-off, SIGNOFF PASS
     - +0.6
     - 0.0
     - +3.3 (SS)
     - 0
     - routing, DRC and LVS pass
     - 54,058
     - 53.7% (flow)
   * - top on the routed ``tex_desc`` of 9ab7980, placement to global
       route outside the build (top_probe_window_grant.rst)
     - ``pavia_tex``
     - global route, stopped before its database
     -
     -
     -
     - 702
     -
     -
     -
   * - top probe, hard channel blockages and ``tex_desc``'s layer
       adjustments (top_north_ports.rst, run 1)
     - ``pavia_tex``
     - global route
     - -98.4
     - -262.3
     - -88.6
     - 0
     -
     - 24,310
     - 15.5%
   * - top probe, hard channel blockages alone (top_north_ports.rst, run 2)
     - ``pavia_tex``
     - global route, stopped in the legalizer after repair
     -
     -
     -
     - 602
     -
     -
     -
   * - top probe, miss output stage, fill copies and north port anchors,
       commit d428c7e (top_north_ports.rst, run 5)
     - ``pavia_tex``
     - global route
     - -44.1
     - -377.6
     - -84.6
     - 0
     -
     - 24,500
     - 15.7%
   * - top probe, arbiter's output stage shared, hard channel blockages
       (top_north_ports.rst, run 6)
     - ``pavia_tex``
     - global route, stopped in the legalizer after repair
     -
     -
     -
     - 0
     -
     -
     -
   * - top probe, arbiter's output stage shared, soft channels
       (top_north_ports.rst, run 7)
     - ``pavia_tex``
     - global route
     - -50.4
     - -1,956.9
     - -418.8
     - 0
     -
     - 24,904
     - 15.8%
   * - flat timing with the unloaded drivers counted apart, levels' last
       sign-off inputs (flat_annotation.rst)
     - all
     - flat, func at SS and FF
     - -143.5
     - -46,373.7
     - -15.9
     -
     -
     -
     -
   * - ``tex_slice`` built again from committed files on a new machine,
       flow and RTL of d73aeeb, whole ``signoff run`` without ``--record``
       (its bench ran with the top and bench of f2f95a6): SIGNOFF PASS, the
       twelfth run's figures
     - ``tex_slice``
     - sign-off
     - +1.2
     - 0
     - +2.0
     - 0
     - 0; LVS clean
     - 53,960
     - 53.6% (flow)
   * - ``tex_desc`` built again on a new machine, flow and RTL of d73aeeb
     - ``tex_desc``
     - global route
     - -151.1
     - -14,792.6
     - -10.9
     - 0
     -
     - 105,679
     - 56.3%
   * - detailed route of that database, twelve threads, stopped at 9
       violations after 21 passes (3 h 33 min), before the end of the
       working session; no routed database was written
     - ``tex_desc``
     - detailed route, stopped
     -
     -
     -
     -
     - 9 after 21 passes
     -
     -
   * - route stage of d0e4b98 on the same database, twelve threads,
       stopped after thirteen passes by the flow (2 h 33 min, 35.9 GB)
       (desc_eco_incremental.rst)
     - ``tex_desc``
     - routed, extracted
     - -195.6
     - -35,021.5
     - -14.6
     - 0
     - 37 (two bands at the request pin groups)
     - 105,679
     - 56.3%
   * - ECO stage of 8567a90 on that database: repair, then the whole
       level routed again (desc_eco_incremental.rst)
     - ``tex_desc``
     - ECO stage, stopped in its first detailed-route pass
     - +15.0 (repair estimate)
     -
     - +12.0 (repair estimate)
     - 629 (kept wires counted)
     - 3,797,208, nets left open
     -
     -
   * - ECO stage of 18e4724: the 16,673 changed nets in route rounds over
       the kept wires (desc_eco_incremental.rst)
     - ``tex_desc``
     - ECO stage, stopped in its first round's check
     - +15.0 (repair estimate)
     -
     - +12.0 (repair estimate)
     - 629
     - 7,454 after four passes
     -
     -
   * - ``tex_desc`` built again on a new machine, flow of 995474e, ten
       threads, final database made from the routed one, sign-off run
       (desc_eco_incremental.rst, tex_desc_rebuild_route.txt,
       tex_desc_rebuild_route.png)
     - ``tex_desc``
     - sign-off
     - -165.5
     - -38,648.9 (stage report)
     - -10.2
     - 0
     - 166 router violations, 8 DRC markers, 15 shorts
     - 105,644
     - 56.26%
   * - ``tex_slice`` built on the same machine, flow of 995474e, five
       threads to global route and ten from detailed route on
     - ``tex_slice``
     - final, flow report
     - -8.3
     - -15.6
     - +0.9
     - 0
     -
     - 53,934
     - 53.6%
   * - the same flow at six threads throughout, to global route; the
       twelfth run read -17.6 ps, -548.9 ps and +4.0 ps there, so neither
       thread count gives the signed-off database again
     - ``tex_slice``
     - global route
     - -14.8
     - -580.9
     - +4.5
     -
     -
     -
     -
   * - top on ``tex_desc`` of 995474e and that ``tex_slice``, RTL of
       f2f95a6, eight threads; die 287.064 x 408.240 um. Worst path
       ``u_counters`` miss sum to the miss counter's low half, 27 levels;
       then ``quad_desc`` inputs -47.4 ps and ``bank_credit`` -43.6 ps
     - ``pavia_tex``
     - global route
     - -128.4
     - -1,900.9
     - -179.1
     -
     -
     - 24,827
     - 15.8%
   * - detailed route of that database: 2,802, 564 and 305 violations
       after its first passes, when the machine was replaced and every
       run and build folder was lost
     - ``pavia_tex``
     - detailed route, stopped
     -
     -
     -
     -
     - 305 after three passes
     -
     -
   * - ``tex_slice`` built on a new machine (15 cores at 2.0 GHz), flow
       of be768f7, seven threads (top_register_front_end.rst)
     - ``tex_slice``
     - global route
     - -17.0
     - -287.5
     - +4.2
     - 0
     -
     - 52,042
     - 52.6%
   * - ``tex_desc`` on the same machine, eight threads
       (top_register_front_end.rst)
     - ``tex_desc``
     - global route
     - -146.9
     - -13,922.4
     - -14.1
     - 0
     -
     - 105,650
     - 56.3%
   * - detailed route of that database, fourteen threads, thirteen passes
       in 4 h 52 min, 36.9 GB; no stage report, since the build stopped
       with the working session
     - ``tex_desc``
     - detailed route
     -
     -
     -
     -
     - 56 (54 in the two request pin bands)
     -
     -

The top's first placement, at commit ea2c330, was for wire length only
(pavia_tex_place.txt, die 266.0 x 395.6 um), because timing- and routability-driven global placement diverged
(GPL-0305) with the blocks filling most of the die: -569.0 ps WNS, -62,238 ps
TNS, hold +6.5 ps, 20,342 cells, 103 unconstrained endpoints. The worst paths
are the 32-bit stall counters (20 to 21 gates) and the ``texel_data``
outputs.

Function runs:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run --only design,bench``, commit dfa5640
     - 12 runs pass; ``quads_per_cycle`` 0.808, ``peak_quads_per_cycle``
       1.0, ``hit_latency_cycles`` 14, ``credit_latency_cycles`` 2
   * - ``signoff run --only design,bench``, skid gate of the miss arbiter
       on every push (top_route.rst)
     - 16 items pass; ``quads_per_cycle`` 0.808, ``peak_quads_per_cycle``
       1.0, ``hit_latency_cycles`` 14, ``credit_latency_cycles`` 2
   * - ``signoff run --only bench,coverage,mutants``, skid gate of the miss
       arbiter on every push (top_route.rst)
     - pass: 16 bench items (``quads_per_cycle`` 0.808, ``hit_latency_cycles``
       14, ``credit_latency_cycles`` 2); 2 of 481 line and branch points
       uncovered; 27 of 30 mutants caught over all modules and 19 of 20 in
       control logic (1,836 s at two jobs)
   * - ``signoff run --only mutants``, commit dfa5640
     - pass: 28 of 30 caught over all modules, 18 of 20 in control logic
       (1,203 s at four jobs)
   * - ``signoff run signoff/tex_desc.toml --only bench,coverage,mutants``,
       bench with both SRAM halves, null quads and ``STATUS`` steps
       (desc_route.rst)
     - pass: 15 bench items; 100% of lines and branches; 29 of 30 mutants
       caught over all modules and 18 of 20 in control logic
   * - ``signoff run signoff/pavia_tex.toml --only lock,design,bench``,
       ``--only coverage`` and ``--only mutants`` (three jobs), miss output
       stage and per-slice fill registers, commit d428c7e
       (top_north_ports.rst)
     - pass: 16 bench items (``quads_per_cycle`` 0.805 in 3,817 cycles,
       ``peak_quads_per_cycle`` 1.0, ``hit_latency_cycles`` 14,
       ``credit_latency_cycles`` 2); 99.80% of lines and 99.52% of
       branches; 27 of 30 mutants caught over all modules and 19 of 20 in
       control logic, the survivors the known ones in ``wait_buffer``,
       ``line_flags`` and ``descriptor_memory``, none in the new stages. The
       tool's own proofs of the survivors did not run: Yosys was ended by
       the out-of-memory killer beside the ECO stage of ``tex_desc``
       (exit -9), as its raised score made it
   * - ``signoff run signoff/pavia_tex.toml --only lock,design,bench``,
       register front end before ``reg_ack`` moved (d73aeeb), with the
       bench's new check that ``reg_rdata`` does not change at the edge that
       raises ``reg_ack``
     - fail: the new check failed in all 12 runs
   * - the same on commit f2f95a6 (``reg_ack`` one ``reg_clk`` edge after
       ``reg_rdata``), then ``--only coverage`` and ``--only mutants``
       (three jobs)
     - pass: 16 bench items (``quads_per_cycle`` 0.805 in 3,817 cycles,
       ``peak_quads_per_cycle`` 1, ``hit_latency_cycles`` 14,
       ``credit_latency_cycles`` 2); 99.80% of lines (974 of 976) and
       99.51% of branches (407 of 409); 28 of 30 mutants caught over all
       modules and 19 of 20 in control logic, the survivors the known ones
       in ``wait_buffer``, ``descriptor_memory`` and ``line_flags``
   * - ``make workload-variants``, RTL of f2f95a6
     - every variant's run passes its checks; quads a cycle: as run 0.805,
       layers packed 0.927, layer 5 moved by 512 bytes 0.911, blocks of
       one GOB 0.825, 8-byte texels 0.386 (moved 0.486, packed 0.981), the
       first frame cold 0.404 (moved 0.528, fills after 20 cycles 0.731).
       On a copy with every expected record's bit 0 flipped, every variant
       read FAILED and the target failed.
   * - ``bash .ci/run`` on a clean clone of 0cae65b (placement of
       ``tex_desc`` back in CI), empty ``HOME``, beside two Verilator builds
       and runs of ours on two threads in its first 8 minutes
     - 17 passed, 0 failed in 26 min 20 s, over its 20 minutes: the
       placement of ``tex_desc`` took 1,312 s, the mutants 1,027 s
   * - ``bash .ci/run`` on a clean clone of e0a4e0f (``tex_desc`` placed
       by wire length), empty ``HOME``, no other run of ours beside it
     - 17 passed, 0 failed in 16 min 52 s: placement and stitching of
       ``tex_desc`` 254 s (51.2%, chains of 2,668 and 2,669 flops), the
       mutants 1,011 s
   * - ``make model``
     - both Murphi models pass, every cover reached (doc/protocol.rst)
