B0 trial on tex_slice
=====================

We ran the B0 stage (B0 timing ECO) on a copy of the routed A0 ``tex_slice``
and judged the result with ``signoff run signoff/b0/tex_slice.toml``. The
copy was taken from build/tex_slice before that folder was rebuilt
(``6_final.odb``, ``6_final.spef``, ``6_final.v``, the LEF and Liberty views
and ``1_synth.v``, the database written 2026-12-25 23:26) and stands in
build/b0_trial/tex_slice. Every step used four threads::

  make b0-tex_slice A0_tex_slice=build/b0_trial/tex_slice B0_BUILD=build/b0_trial/b0
  signoff run signoff/b0/tex_slice.toml -j 4 --out build/b0_trial/signoff_slice \
    -D a0=build/b0_trial/tex_slice -D b0=build/b0_trial/b0

Before the ECO
--------------

With the B0 SDC and the A0 extraction read for both corners, the copy read
345 pins over 80 ps at SS (up to 94.7 ps), hold +0.9 ps at FF with
``scan_en`` left free as in the flow, 148 hold endpoints under 4 ps, and
setup -8.9 ps at SS. Ten of the pins over the limit are on clock nets: the
clock port's net into the two root buffers (94.7 and 93.5 ps) and the
outputs of the eight buffers at the tag arrays' clock pins (84.5 to 86.5
ps). OpenSTA holds them to the design's limit, not to the clock-path limit of
60 ps.

First run
---------

The first run used the stage as it stood before the changes listed under
Second run, with a slew margin of 5%.

Repair
~~~~~~

The repair session takes about two minutes and 2.6 GB. From its log::

  b0: 1334 clock nets kept
  b0: 345 pins over the slew limit before the repair
  b0: 16 port buffers over the slew target, 10 sized down
  [INFO RSZ-0038] Inserted 236 buffers in 145 nets.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 142 hold buffers.
  b0: 10 pins over the slew limit after the repair
  b0: 378 cells added, 26 resized
  b0: 81 new cells moved clear of clock wires, 6 could not be
  b0: 717 nets to route

The ten pins left are the clock-net pins above, which B0 may not touch.

Route
~~~~~

Each round routes its nets among the kept wires in a fresh session. The
first round of the final run:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - kept nets copied as shapes
     - violations left
     - router time
     - router peak
   * - 1
     - 717
     - 41,804
     - 60
     - about 12 min
     - 12.7 GB
   * - 2
     - 80
     - 20,489
     - 3
     - about 6 min
     - 7.8 GB
   * - 3
     - 6
     - 2,237
     - 0
     - under 1 min
     - 2.7 GB

No kept wire changed in any round. The router's memory follows the number
of kept nets copied as shapes, not the nets routed.

Several runs before this one stopped or were changed on the way:

- Single-threaded, the first pass alone took 19 minutes; the route session
  now sets the thread count itself.
- Three times the route was stopped by our own memory guard, once while
  another level's route and a sign-off run took the rest of the machine, and
  twice when the router's stubborn-tile passes took the session from 13 GB to
  22 GB and then 39 GB. Rounds now end after the fourth pass.
- Three hold buffers under clock wires kept a short on M2 through four
  rounds, because the clock nets are never routed again. The repair now moves
  new cells clear of clock wires on M1 and M2.
- The request inputs lost up to 35 ps of setup to buffers that
  ``repair_design`` put in front of their port buffers (-25.5 ps at SS in the
  flow's report). The repair now sizes those port buffers down first, which
  gave -13.1 ps.

Results
~~~~~~~

.. list-table:: ``tex_slice``, A0 copy against B0, with the B0 constraints
   :header-rows: 1

   * - figure
     - A0 (flow, A0 extraction)
     - B0 (flow report)
     - B0 (sign-off)
   * - setup at SS (ps)
     - -8.9
     - -13.1
     - -8.2, 11 endpoints
   * - output setup at SS (ps)
     -
     -
     - -7.6, 3 endpoints
   * - hold (ps)
     - +0.9 at FF
     - +1.5 at FF
     - -2.6 at SS, -0.1 at FF (``req_data[14]``)
   * - pins over 80 ps at SS
     - 345
     - 10
     - 11 (10 clock-net pins, ``place10869/A`` at 82.1 ps)
   * - cells, taps included
     - 51,843
     - 52,221
     -
   * - cell area (um2)
     - 7,269.4
     - 7,301.3
     -
   * - hold buffer area
     - 3.05%
     - 3.18%
     -

The B0 flow figures come from reports/6_final.txt of the B0 folder. The A0
figures come from the B0 SDC read on the copy with its SPEF, and its hold
figure has ``scan_en`` free, while the report holds it at 0 as sign-off
does. The copy's own A0 report read +5.9 ps of hold with 5 ps of
uncertainty. The hold buffer shares are our own
count of cells named ``hold`` and ``b0_hold`` over the core cells without
taps and fill.

The count script gives::

  start cells    51843
  added          378
  removed        0
  resized        26
  moved          4
  cells changed  404 (0.78%, at most 3%)
  PASS tex_slice

``make b0-count-selftest-tex_slice`` shifted 2,482 cells of a copy by one
site and the count failed on it, as it must::

  cells changed  2883 (5.56%, at most 3%)
  FAIL tex_slice: 5.56% of the cells changed, more than 3%

Sign-off
~~~~~~~~

The whole run on the first B0 result of the final stage (route without the
check of kept wires, see below) gave::

  SIGNOFF FAIL tex_slice-b0 (not signed off): 23 passed; failed: frozen, routing, drc, lvs, slack, record; open: electrical

- ``equiv`` and ``rtl`` pass, so the B0 netlist matches the synthesized
  netlist and the frozen RTL. ``clocks``, ``sdc``, ``constrained``,
  ``exceptions``, ``corners``, ``grid``, ``placement``, ``macros``,
  ``structure``, ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``power``
  and ``ir`` pass.
- ``frozen`` fails on placement, which the four resized cells that the
  legalizer moved break::

    fail placement: 4 changes: _42247_ (was 27.162 62.37 MX, is 26.892 62.37 MX), _52531_ ...

- ``routing`` fails with 119 corner-spacing markers on M2 to M4 and one short
  on M2, and ``lvs`` and ``drc`` fail on the same short and corner gaps
  (M2.S.6 and M3.S.6, 29 in the 36 windows the deck sampled). Every marker
  lies between a routed net and a kept wire. The router does not hold its
  wires to the corner spacing of special wires, and it left one via over a
  kept M2 wire without a marker::

    fail shorts: 1 shorts: _24798_ to _24960_ on M2 at 113.553 22.869 um

- ``slack`` fails on the request inputs (setup -8.2 ps, hold -2.6 ps at SS)
  and the ``req_ready`` outputs (-7.6 ps), the paths that A0 left open too.
- ``electrical`` is open under the A0 rows of signoff/pending, since the B0
  configuration takes the A0 file's name. The pins over the limit are the
  ten clock-net pins and ``place10869/A``.
- ``record`` has no row for ``tex_slice-b0``; a trial on a copy is not
  recorded.

The route session now checks every routed wire against the kept wires near
it, for overlaps and for diagonal gaps under the layer's corner spacing in
the technology LEF, and hands both nets to the next round as regular nets.

Second run
----------

Changes
~~~~~~~

The second run started again from the same copy, with these changes to the
stage:

- A resized A0 cell that overlaps a neighbour at its origin takes its A0
  size back, and ``repair_design`` buffers its net instead. Every A0 cell,
  resized ones too, is locked while the new cells are legalized. Of the
  four moved cells of the first run, three had grown into a neighbour
  (``_52531_``, ``_63477_``, ``_69838_``), and ``_42247_`` fitted but gave
  way to a new buffer.
- The slew margin is 10%. ``place10869/A`` failed at 82.1 ps because its
  net, ``net10870`` (70 um, not changed by the repair), gained coupling to
  new wires: its wire capacitance went from 13.5 to 15.4 fF and the pin's
  slew from 72.7 ps (A0) to 82.1 ps, both read by OpenSTA with each
  database's own SPEF.
- Hold buffers keep the name ``holdN``.
- The route copies only the shapes of kept wires within 2 um of a guide,
  and a corner counts only where it is convex in the merged shapes of both
  nets. Violations that the router reports with escaped brackets in net
  names are found again in the next round, which the first run missed.

Repair
~~~~~~

The repair took 2 min 55 s and 3.1 GB. From its log::

  b0: 345 pins over the slew limit before the repair
  b0: 25 port buffers over the slew target, 12 sized down
  [INFO RSZ-0034] Found 294 slew violations.
  [INFO RSZ-0039] Resized 47 instances.
  [INFO RSZ-0038] Inserted 426 buffers in 260 nets.
  [INFO RSZ-0032] Inserted 144 hold buffers.
  [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
  b0: 8 resized cells took their A0 size back
  b0: 10 pins over the slew limit after the repair
  b0: 576 cells added, 51 resized
  b0: 114 new cells moved clear of clock wires, 11 could not be
  b0: 1104 nets to route

Route
~~~~~

We started each round by hand with the rule's own command, after checking
that 22 GB were free, since two other levels were being routed at the same
time. The route session changed between rounds, as the table notes.

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - kept shapes copied
     - router left
     - check added
     - time
     - peak
   * - 1
     - 1,104
     - 837,328 shapes, special wires
     - 60
     - 593
     - 16 min
     - 13.4 GB
   * - 2
     - 274
     - 653,520 shapes, special wires
     - 3
     - 61
     - 12 min
     - 12.0 GB
   * - 3
     - 101
     - 417,289 shapes, special wires
     - 0
     - 23
     - 8.5 min
     - 9.6 GB
   * - 4
     - 37
     - 185,061 shapes, special wires
     - 0
     - 20
     - 4 min
     - 5.8 GB
   * - 5
     - 26
     - 235,516 boxes, obstructions
     - 5
     - 17
     - 4.5 min
     - 7.4 GB
   * - 6
     - 24
     - 229,774 boxes, obstructions
     - 0
     - 9
     - 4 min
     - 7.2 GB
   * - 7
     - 12
     - 114,394 boxes, obstructions
     - 0
     - 0
     - 2.5 min
     - 4.6 GB

No kept wire changed and no net was left open in any round.

- Round 1 ran before the check learned to tell convex corners. We applied
  the convex-corner test afterwards to its report, with a script on the
  round's own database, and it dropped 443 of the 547 corner markers. The
  report kept 210 violations on 282 nets, and round 2 started from it.
- With special wires the check kept finding corner gaps that the router had
  not seen, about one for every two nets routed in round 4, so the rounds
  did not settle. A trial of round 5 on a copy, with the kept shapes as
  obstructions, left no corner gap and five end-of-line markers against
  obstructions. Rounds 5 to 7 used obstructions.
- Rounds 5 and 6 copied only the shapes on the layers next to each guide's
  layer. 12 and 16 of their nets went outside that reach, and the check
  found 3 and 7 shorts and 2 spacing gaps on M2 and M4 to M6 against kept
  shapes that had not been copied. Round 7 copied shapes of every layer
  within 1.5 um of the guides again.
- The router's markers against obstructions name no net. From round 5 the
  session names the kept nets within 0.1 um of such a marker, which makes
  most of round 5's 17 entries.

Results
~~~~~~~

The flow's report of the B0 result (reports/6_final.txt)::

  setup worst (ss)       -28.0 ps
  setup TNS (ss)         -532.2 ps
  hold worst (ff)        1.9 ps
  cells                  52419
  cell area              7319.3 um2
  utilization            58.7 %

The count passed::

  start cells    51843
  added          576
  removed        0
  resized        51
  moved          0
  cells changed  627 (1.21%, at most 3%)
  PASS tex_slice

Setup at SS lost 15 ps against the first run. The worst paths are the
request inputs, on which the repair put a buffer in front of the port
buffer (``req_data[8]``: ``b0_wire19129``, 35.7 ps). At 72 ps, 13 of the 25
port buffers over the target could not be sized down far enough, against 6
of 16 at 76 ps in the first run. The request port nets therefore keep a 5%
margin from the third run on.

Sign-off of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran only ``frozen``, ``routing`` and ``lvs`` on it (7 min at four
threads)::

  signoff run signoff/b0/tex_slice.toml -j 4 --only routing,lvs,frozen \
    --out build/b0_trial/signoff_slice_route -D a0=build/b0_trial/tex_slice -D b0=build/b0_trial/b0

``frozen`` passed all seven items, placement included. ``routing`` and
``lvs`` failed::

  fail rules/Corner_Spacing/M3: 63 in .../routing/violations.txt: _00698_ and b0_net18707 at 81.711 58.080 um, ...
  fail rules/Short/M2: 35 in .../routing/violations.txt: _02525_ and _23175_ at 130.833 80.685 um, ...
  fail shorts: 4 shorts: _00562_ to _13029_ to _13030_ to _34396_, _02525_ to _02527_ to _02534_ to _02537_, ...

- The shorts lie on 25 nets that had lost their wires in the repair without
  being counted as changed. The resizer destroys the wires of the nets of a
  cell it resizes, and the eight cells that took their A0 size back left
  nets with their A0 pins and no wire. The router routed them in round 1 as
  regular nets, but no kept shape near them had been copied and no check
  looked at them. ``_23175_``, for one, came out on the M2 track of
  ``_02525_``.
- The 67 corner-spacing markers are gaps that our check let pass, such as 18
  by 20 nm on M3 between ``_00698_`` and ``b0_net18707``, whose diagonal is
  26.9 nm against the rule's 20 nm. Sign-off holds the spacing in x and in y.

From the third run on, a net without a wire is a changed net, every round
also routes any regular net without a wire, and the check flags a diagonal
gap of at most the corner spacing in both x and y.

Third run
---------

The third run started again from the copy, into build/b0_trial/b0_3, with
the request port nets at 5%, nets without a wire counted as changed, the
corner gap held in x and y, obstructions for rounds under 450,000 boxes and,
from round 6, the router's own check after each round (eco/route_check.tcl).

Repair
~~~~~~

The repair took 2 min 31 s and 3.1 GB. From its log::

  b0: 16 port buffers over the slew target, 10 sized down
  [INFO RSZ-0034] Found 287 slew violations.
  [INFO RSZ-0038] Inserted 419 buffers in 253 nets.
  [INFO RSZ-0032] Inserted 144 hold buffers.
  b0: 8 resized cells took their A0 size back
  b0: 10 pins over the slew limit after the repair
  b0: 569 cells added, 49 resized
  b0: 110 new cells moved clear of clock wires, 10 could not be
  b0: 1111 nets to route

The 1,111 nets include the 25 that had lost their wires.

Route
~~~~~

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - kept boxes copied
     - router left
     - check added
     - time
     - peak
   * - 1
     - 1,111
     - 1,601,412, special wires
     - 71
     - 187
     - 15.5 min
     - 13.4 GB
   * - 2
     - 337
     - 1,282,010, special wires
     - 2
     - 78
     - 11.5 min
     - 12.2 GB
   * - 3
     - 118
     - 781,156, special wires
     - 4
     - 26
     - 8 min
     - 9.7 GB
   * - 4
     - 42
     - 373,200, obstructions
     - 17
     - 29
     - 6.5 min
     - 11.3 GB
   * - 5
     - 25
     - 259,286, obstructions
     - 6
     - 14 and 51
     - 4.5 and 4 min
     - 8.3 and 16.6 GB
   * - 6
     - 83
     - 629,186, special wires
     - 6
     - 31 and 57
     - 7 and 5.5 min
     - 8.5 and 3.6 GB

No kept wire changed and no net was left open. The second figures of
rounds 5 and 6 belong to the router's check. After round 5 we ran it once
by hand over the whole die in five strips, which took 16.6 GB, more than
the 14 GB that a round may take. It found 439 markers, of which 51 named a
net routed in some round. Those 51 joined round 5's report, and the other
388 were left out as markers between A0 wires. The check then moved into
the stage a 20 um square at a time, and round 6 ran it on 33 squares in
3.6 GB (57 markers on routed nets, 363 between kept nets).

The rounds did not settle. Round 6 had to route 83 nets, too many boxes for
obstructions, and left 94 violations (64 corner gaps on M1 to M3, 17
end-of-line and 8 spacing markers, 3 shorts). We stopped after round 6 to
leave time for sign-off, so the final stage took round 6's database as it
stood. While sign-off ran, a seventh round on a copy of that database
(build/b0_trial/b0_3r7) routed 60 nets with special wires (530,642 boxes)
in 6 min and 8.0 GB and left 75 violations (router 9, session check 18,
router's check 48), so the rounds were still coming down slowly.

Results
~~~~~~~

From the flow's report of the B0 result and the count::

  setup worst (ss)       -14.7 ps
  setup TNS (ss)         -447.3 ps
  hold worst (ff)        2.0 ps
  cells                  52412
  cell area              7318.6 um2

  added          569
  removed        0
  resized        49
  moved          0
  cells changed  618 (1.19%, at most 3%)
  PASS tex_slice

Sign-off
~~~~~~~~

The whole run took 23 min at four threads::

  signoff run signoff/b0/tex_slice.toml -j 4 --out build/b0_trial/signoff_slice \
    -D a0=build/b0_trial/tex_slice -D b0=build/b0_trial/b0_3

It ended::

  SIGNOFF FAIL tex_slice-b0 (not signed off): 24 passed; failed: routing, drc, lvs, slack, record; open: electrical; not applicable: antenna, rebuilt, levels, faults

.. list-table:: First and third run at sign-off
   :header-rows: 1

   * - check
     - first run
     - third run
   * - ``frozen``
     - fail, 4 cells moved
     - pass
   * - ``routing``
     - 119 corner gaps, 1 short
     - 33 corner gaps, 1 short, 4 markers against VSS
   * - ``drc`` (36 windows)
     - 29 corner gaps
     - 11 corner gaps
   * - ``lvs``
     - 1 short
     - 1 short (``_19866_`` to ``net11703``)
   * - setup at SS
     - -8.2 ps, 11 endpoints
     - -14.7 ps, 62 endpoints
   * - hold at SS
     - -2.6 ps (``req_data[14]``)
     - -2.3 ps (``req_data[15]``)
   * - data pins over 80 ps at SS
     - 1 (``place10869/A``)
     - 2 (``req_data[6]`` and ``wire8908/A``, 83.0 ps)

- The short and most corner gaps are among the 94 violations that round 6
  left. ``net11703``, routed in round 6, runs over ``_19866_`` on M2 at
  (90.37, 17.36).
- The worst setup path is no longer a request input. It runs inside bank 2,
  from ``credit_in_reg`` to ``release_place[4]_reg``, which the flow's
  report of the second run showed at -14.2 ps as well. We did not trace
  which repair buffers or hold buffers lie on it.
- The request port net ``req_data[6]`` read 76.9 ps in A0. The repair sized
  its port buffer ``wire8908`` from BUFx6f to BUFx4f to meet 76 ps on the
  estimate, and the net, routed again for the new pin, read 83.0 ps.
- ``equiv``, ``rtl``, ``frozen``, ``placement``, ``grid``, ``macros``,
  ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``power`` and ``ir``
  pass. ``record`` has no row for ``tex_slice-b0``, since a trial on a copy
  is not recorded.

flow/signoff/hold_buffers.py, which now finds the B0 hold buffers by their
name, read the third run's database as::

  CHECK hold_buffers PASS tex_slice 3.17% (3151 hold buffers, 230.1 of 7254.9 um2)

``make b0-count-selftest-tex_slice`` on the third run's database::

  moved 2482 of 49658 cells by one site
  cells changed  3094 (5.97%, at most 3%)
  FAIL tex_slice: 5.97% of the cells changed, more than 3%
  selftest: the count failed on the moved copy, as it must

On the seventh A0 database
--------------------------

The stage then ran as ``make b0-tex_slice`` (four threads) on the A0
database of the seventh sign-off run of ``tex_slice`` (growth 1.38), with the
stage of commit 688cf9a (its last change to eco/). From its log::

  b0: 73 new cells moved clear of clock wires, 0 could not be
  b0: 676 nets to route
  b0: round 1, 0 kept wires altered, 0 nets left open, 0 outside their guides, 153 violations
  b0: round 2, 0 kept wires altered, 0 nets left open, 1 outside their guides, 52 violations
  b0: round 3, 0 kept wires altered, 0 nets left open, 1 outside their guides, 27 violations
  b0: round 5, 0 kept wires altered, 0 nets left open, 0 outside their guides, 6 violations
  b0: round 8, 0 kept wires altered, 0 nets left open, 0 outside their guides, 3 violations
  b0: violations left after round 8, see reports/b0_route_drc_8.rpt

The last three rounds left the same three markers on 8 nets. The count
script gave 373 cells added, 29 resized, none moved: 402 of 53,300 (0.75%).
``signoff run signoff/b0/tex_slice.toml --record`` on the result gave::

  SIGNOFF FAIL tex_slice-b0 (not signed off): 26 passed; failed: routing, slack; open: electrical

.. list-table:: ``tex_slice``, A0 (seventh sign-off) and B0 on it
   :header-rows: 1

   * - figure
     - A0, A0 constraints
     - B0, B0 constraints
   * - setup at SS (ps)
     - -11.9, 11 request inputs
     - -19.3, 35 request inputs
   * - output setup at SS (ps)
     - -16.9, ``req_ready[2]``
     - -18.1, ``req_ready[2]``
   * - hold (ps)
     - -3.1 at FF, one scan-shift path
     - +3.8
   * - pins over the data limit at SS
     - 5 over 100 ps, up to 151.9 ps
     - 10 over 80 ps, all clock-net pins (the tag arrays' clock buffers,
       up to 86.2 ps)
   * - routing, DRC, LVS
     - pass
     - routing fails on one corner gap on M3
       (``u_waiters.g_place[20].u_storage_gate.enable`` and ``net12724``);
       DRC and LVS pass
   * - frozen, equiv, rtl
     - not configured
     - pass
   * - cells changed
     -
     - 0.75%
   * - hold buffers (own script)
     - 4.07%
     - 4.07%

- Hold at 10 ps of uncertainty is met, and so are the frozen tree,
  placement, pins and outline. The netlist is equivalent to the RTL.
- The slack group also fails on the level's pending row for hold, which
  applies to B0 as well because the B0 configuration carries the level's
  name, and under which B0 has no miss. B0 has no pending keys of its own.
- The 10 pins over 80 ps are outputs of clock buffers, which B0 may not
  change. No data pin is over 80 ps.
- Setup is worse than A0 on the request inputs, which carry the same input
  budget; the new cells and the reroute did not improve them, and they were
  already open in A0.

On the ninth A0 database
------------------------

B0 ran again on the ninth A0 database of ``tex_slice`` (commit 5f98dd0,
runs/slice_ports.rst), from a copy of its final files (``make b0-tex_slice
A0_tex_slice=build/a0_slice9``, four threads), under the configuration's new
name ``tex_slice_b0``:

::

  b0: 10 pins over the slew limit after the repair
  b0: 87 cells added, 6 resized
  b0: 12 new cells moved clear of clock wires, 1 could not be
  b0: 171 nets to route
  b0: round 8, 0 kept wires altered, 0 nets left open, 0 outside their guides, 2 violations
  cells changed  93 (0.17%, at most 3%)

The stage took about an hour from the repair to the views, and its eight
route rounds left two markers. The flow's
report on the B0 database read -6.8 ps of setup and +3.6 ps of hold with
the B0 constraints. ``signoff run signoff/b0/tex_slice_b0.toml --record -D
a0=build/a0_slice9`` gave SIGNOFF FAIL:

::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 10 pins over; worst clkbuf_0_clk/A 0.09205 ns (at most 0.08), clkbuf_regs_0_clk/A 0.08944 ns (at most 0.08)
  FAIL  slack        34 of 36 items passed
        fail setup/func/SS: -0.005911 ns (at least 0), req_valid[0] to g_bank[0].u_bank.in_valid_reg/D; 3 of 17970 endpoints miss
        fail output_setup/func/SS: -0.005665 ns (at least 0), g_bank[2].u_bank.port_ready_n_reg/QN to req_ready[2]; 1 of 227 endpoints miss
  FAIL  routing      5 of 7 items passed
        fail rules/Lef58CutSpacingTable/V5: 1 ... net10362 at 53.148 61.168 um
        fail rules/Metal_Spacing/M3: 1 ... VDD and b0_net20921 at 6.479 37.530 um

- Hold is met with 10 ps of uncertainty at SS and FF, and no data net is
  over 80 ps. Frozen, equivalence, LVS, DRC, IR, bench, coverage and
  gatesim pass.
- The slew misses are pins of A0's clock tree, which B0 keeps frozen: the
  two root nets after the clock port buffer (92.1 and 89.4 ps at SS) and
  the outputs of the eight SRAM clock buffers (84.6 to 86.3 ps). A0 judges them
  against its 100 ps and passes them, although the clock nets' limit is
  60 ps; the project's clock-slew script is the check that reads them.
- Setup misses as in A0 (-5.9 and -5.7 ps on the request ports), since B0
  repairs slew and hold only.
- The two route markers are where the round's router stopped; the next
  round named the same two nets and left them.

The misses were then entered in signoff/pending under B0's own keys
(``tex_slice_b0:...``), since the A0 rows no longer cover B0; the run
above read the list before they were there.

On the eleventh A0 database
---------------------------

The signed-off A0 database of ``tex_slice`` (eleventh run, commit 1ebd391,
runs/slice_touch.rst) went through the same stage from a copy of its final
files (``make b0-tex_slice A0_tex_slice=build/a0_slice11``, four threads):

::

  b0: 45 pins over the slew limit before the repair
  b0: 10 pins over the slew limit after the repair
  b0: 86 cells added, 5 resized
  b0: 168 nets to route
  b0: round 8, 0 kept wires altered, 0 nets left open, 0 outside their guides, 2 violations
  cells changed  91 (0.17%, at most 3%)

The flow's report on the B0 database read +3.3 ps of setup and +3.6 ps of
hold with the B0 constraints. ``signoff run signoff/b0/tex_slice_b0.toml -j
4 --record -D a0=build/a0_slice11`` passed slack (setup and hold at every
corner with 10 ps of hold uncertainty), frozen, equivalence, LVS, DRC, IR,
bench, coverage and gatesim. It left the two misses that the ninth A0
database left too, both already under B0's own keys in signoff/pending:

- ``electrical``: the same 10 pins of A0's clock tree at up to 92.1 ps at
  SS against 80 ps (the root nets and the SRAM clock buffers);
- ``routing``: the same two markers after eight rounds, the V5 cut spacing
  on ``net10362`` and the M3 gap between VDD and ``b0_net20921``.

Its verdict is SIGNOFF FAIL, on those two checks and on the two setup rows
of signoff/pending that nothing failed under any more, which were then
removed. The tree of the next A0 build repeats the root wire and puts BUFx8
at the SRAM clock pins (commit 1eeef3f), which is aimed at the first miss.
The route markers have now stood through two B0 runs, with the same nets,
and the rounds do not move the new cell beside the VDD strap, so they need
a change of the route stage, not another run.

On the twelfth A0 database
--------------------------

The twelfth A0 database (flow and RTL of 6b3f634, signed off) repeats the
tree's root wire and has BUFx8 at the SRAM clock pins. Its final files were
copied to a folder of their own and B0 ran on that copy (``make
b0-tex_slice A0_tex_slice=build/a0_slice12``, four threads).

First run, the stage as in the eleventh run::

  b0: 35 pins over the slew limit before the repair
  b0: 0 pins over the slew limit after the repair
  b0: 96 cells added, 2 resized
  b0: round 8, 0 kept wires altered, 0 nets left open, 0 outside their guides, 1 violations
  cells changed  98 (0.18%, at most 3%)

No pin is over the slew limit after the repair, clock pins included, so the
ten frozen clock pins of the earlier runs are gone with the new tree. The
flow's report on the B0 database read -19.7 ps of setup at SS (TNS -504.7
ps) and +4.1 ps of hold at FF. The worst paths run inside bank 0 from
``s2_data[2]`` into the wait buffer's ``next`` registers, and four new slew
buffers stand on them (``b0_wire20807``, ``b0_wire20806``,
``b0_load_slew20799``, ``b0_wire20798``, about 110 ps together). A0 left
those paths with little slack, and the stage had no setup repair.

Second run: setup repair (sizing and buffering, no removal of A0 buffers)
after the slew repair with a margin of 2 ps, and hold repair after it with
no setup margin given away. Each route round from the second on also put a
blockage on the cut layer of a marker that named one net only::

  [INFO RSZ-0094] Found 15 endpoints with setup violations.
  final |  0 |  0 |  1 |  0 |  0 | +0.0% |  2.454 |  0.0 |  0.0 |  0 | g_bank\[2\].u_bank.s2_data\[34\]_reg/D
  b0: 97 cells added, 2 resized
  b0: round 8, 0 kept wires altered, 0 nets left open, 0 outside their guides, 1 violations
  cells changed  99 (0.18%, at most 3%)

The repair session estimated -4.1 ps before and +2.5 ps after the setup
repair, and the routed database read -2.6 ps (TNS -17.1 ps) on the same
paths, so the new nets' estimate from their pins is about 5 ps short. The
markers are the two seen before in kind, on different nets:

- V5 cut spacing of ``net10362`` against itself. The router joins two
  adjacent M6 tracks of the net with two stacked V5 cuts 32 nm apart
  (the layer's spacing is 34 nm), the same cuts on all three A0 databases
  and in every round. With a blockage over them it put the cuts on the
  blockage (a cut short in the round's report), so the blockage was taken
  out of the stage again.
- M2 spacing and end-of-line markers of ``_31373_`` against itself, where
  its VIA12 and VIA23 stand 8 nm apart on one M2 wire.

Third run: the setup margin is 10 ps, and the cut blockage is gone::

  [INFO RSZ-0094] Found 77 endpoints with setup violations.
  final |  0 |  6 |  2 |  0 |  0 | +0.0% |  2.473 |  0.0 |  0.0 |  4 | g_bank\[0\].u_bank.in_valid_reg/D
  b0: 3 resized cells took their A0 size back
  b0: 98 cells added, 6 resized
  cells changed  104 (0.18%, at most 3%)

Setup repair again ended at +2.5 ps in its estimate, and the routed
database again read -2.6 ps on the bank 0 paths, so the larger margin
changed nothing there. ``signoff run signoff/b0/tex_slice_b0.toml -j 4
--record -D a0=build/a0_slice12``:

::

  FAIL  electrical   13 of 14 items passed, 588 s
          fail pending/slew/*: nothing fails under the pending row tex_slice_b0:electrical:slew/*: remove the row
  FAIL  slack        33 of 36 items passed, 592 s
          fail setup/func/SS: -0.002606 ns (at least 0), g_bank[0].u_bank.s2_data[2]_reg/QN to g_bank[0].u_bank.u_waiters.next[0][31]_reg/D; 11 of 17970 endpoints miss, by 0.01701 ns in all
          fail hold/func/SS: -0.002279 ns (at least 0), req_data[159] to g_bank[2].u_bank.in_data[43]_reg/D; 5 of 17970 endpoints miss, by 0.004985 ns in all
  OPEN  routing      5 of 7 items passed, 1310 s
          fail rules/Corner_Spacing/M3: 1 ... clknet_leaf_475_clk_regs and g_bank[2].u_bank.u_entries.g_entry[0].u_storage_gate.enable at 70.371 24.475 um
          fail rules/Lef58CutSpacingTable/V5: 1 ... net10362 at 53.148 61.168 um
  SIGNOFF FAIL tex_slice_b0 (not signed off): 26 passed; failed: slack, electrical; open: routing

The layout of this B0 database is in tex_slice_b0_route.png. Every other
check passed: frozen, equivalence, LVS, DRC, IR, bench,
coverage, gatesim and mutants among them. The electrical check fails only
because its pending row had nothing left under it. No pin is over 80 ps,
clock pins included, so the repeated root wire and the BUFx8 at the SRAM
clock pins of the twelfth A0 closed the frozen clock pins of the earlier B0
runs. The row was removed, and rows for setup and hold were added.

.. list-table:: B0 of ``tex_slice``
   :header-rows: 1

   * - figure
     - on the eleventh A0 (sign-off)
     - on the twelfth A0, third run (sign-off)
   * - setup at SS
     - met
     - -2.6 ps, 11 endpoints
   * - hold with 10 ps uncertainty
     - met
     - -2.3 ps at SS, 5 request inputs
   * - pins over 80 ps
     - 10 frozen clock pins, up to 92.1 ps
     - none
   * - route markers
     - 2
     - 2 (a different M3 one)
   * - cells changed (own count)
     - 0.17%
     - 0.19% (104 of 53,960)

The hold misses are request inputs of bank 2. The stage's hold repair,
which may give away no setup, ended at -0.8 ps in its estimate with a
warning that it could not repair every hold check. The worst of these paths
is the port, its input buffer (an SLVT BUFx2 in A0) and the register,
39.7 ps of data after the 30 ps input delay. Whether a hold buffer there
would cost setup that the path does not have was not traced. The setup
misses are the bank 0 paths above. Both need a change of the repair rather
than another run. One candidate for setup is a larger
driver in place of slew buffers on a net of a critical path.

Touch step and route fixes
--------------------------

The three misses of the third run on the twelfth A0 had causes that we
could read off the database.

- Setup (-2.6 ps) and hold (-2.3 ps) were repaired on estimates of the new
  nets. The request input that missed hold, ``req_data[159]`` into bank 2,
  had +23.4 ps of setup at SS in an OpenSTA session on the sign-off
  database, so its hold repair had room. A touch step now follows the
  route (eco/b0_touch.tcl): it extracts the routed B0 database and changes
  threshold flavours only, faster on setup misses and slower on hold
  misses, which keeps every wire.
- The M3 corner gap between ``clknet_leaf_475_clk_regs`` and bank 2's
  clock-gate enable was in the router check's findings of round 1, but the
  check compared the escaped names in the lists of routed nets with the
  unescaped names of its report, so it counted the marker among those
  between kept nets. Run again on the third run's routed database with the
  first round's squares, the check reported 5 markers on routed nets before
  the fix and 6 after, the sixth being this gap.
- The V5 cut spacing of ``net10362`` against itself repeated in every
  round. The net's M6 guide lies on an M6 supply strap, and the router
  squeezed the wire between the strap, a clock wire and a kept net, where
  it changed tracks with two cuts 32 nm apart. A first fix routed the kept
  nets within 0.5 um of the marker again (``net7559``, ``net10273``), and
  the marker stayed in rounds 5 and 6. The fix that stays moves the net's
  guides on the metal above such a cut two layers down (M6 to M4). In a
  copy of round 5's database that cleared the marker, and the M3 corner gap
  that the new route made with ``net14659`` went in the next round.

The first run with these changes was made while the route script was
edited between rounds: rounds 1 to 6 routed the neighbours, rounds 7 and 8
moved the guides. It is a trial only. Its touch step::

  b0 touch: before, setup -2.9 ps, hold -1.5 ps, 0 pins over the slew limit
  b0 touch: after, setup 2.3 ps, hold 4.0 ps, 0 pins over the slew limit
  16 cells changed flavour

Its sign-off run (``--out build/signoff_b0_trial``) passed every check but
for the pending rows of setup, hold and routing, under which nothing failed
any more::

  fail pending/setup/*: nothing fails under the pending row tex_slice_b0:slack:setup/*: remove the row
  fail pending/hold/*: nothing fails under the pending row tex_slice_b0:slack:hold/*: remove the row
  fail pending/rules/*: nothing fails under the pending row tex_slice_b0:routing:rules/*: remove the row
  SIGNOFF FAIL tex_slice_b0 (not signed off): 27 passed; failed: routing, slack; not applicable: antenna, rebuilt, levels, faults, record

The three rows were removed, and the B0 stage was run again from the same
repair (``B0_BUILD=build/b0_clean``, the repair's database copied) with the
committed scripts of 5b7b7f7::

  b0: round 2, the M6 guides of net10362 moved to M4 after its own V5 marker
  b0: round 4, 0 kept wires altered, 0 nets left open, 0 outside their guides, 0 violations
  b0 touch: before, setup -2.6 ps, hold -1.5 ps, 0 pins over the slew limit
  b0 touch: after, setup 2.3 ps, hold 4.0 ps, 0 pins over the slew limit
  cells changed  120 (0.22%, at most 3%)

From round 4 on the router left no violation. Its check kept finding the
same-net end-of-line and spacing markers of ``net11557`` (M3) and
``_31373_`` (M2) through round 8, which sign-off's routing check did not
report on this database.

``signoff run signoff/b0/tex_slice_b0.toml -j 4 --record -D
a0=build/a0_slice12 -D b0=build/b0_clean`` then gave the first B0 sign-off
pass (runs/tex_slice_b0_signoff.txt, layout in tex_slice_b0_route.png)::

  PASS  electrical   13 of 13 items passed, 341 s
  PASS  slack        36 of 36 items passed, 342 s
  PASS  routing      6 of 6 items passed, 602 s
  PASS  drc          3 of 3 items passed, 914 s
  PASS  mutants      3 of 3 items passed, 1256 s
  SIGNOFF PASS tex_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is met by 0.6 ps at SS in sign-off's reading, against 2.3 ps in the
flow's, so the margin is thin.

.. list-table:: B0 of ``tex_slice`` on the twelfth A0
   :header-rows: 1

   * - figure
     - third run (sign-off)
     - touch step and route fixes (sign-off)
   * - setup at SS
     - -2.6 ps, 11 endpoints
     - +0.6 ps
   * - hold with 10 ps uncertainty
     - -2.3 ps at SS, 5 request inputs
     - +3.3 ps
   * - pins over 80 ps
     - none
     - none
   * - route markers
     - 2
     - none
   * - cells changed (own count)
     - 0.19% (104 of 53,960)
     - 0.22% (120 of 53,960)

Not run on this database: the project's own B0 scripts (flat timing, clock
slew and skew, hold buffers, SLVT), which need the B0 of every level. The
clock pins were not read by hand at 60 ps. Rounds 5 to 8 of the clean run
routed the same two nets to the same result, so they cost time without a
gain; the stage has no test for a round that repeats the one before.

What failed or went unchecked
-----------------------------

- No B0 result has passed sign-off. The third run fails ``routing``,
  ``drc`` and ``lvs`` on what its last route round left (33 corner gaps, one
  short, four markers against VSS), and ``slack`` on setup (-14.7 ps at SS,
  62 endpoints) and hold (-2.3 ps at SS on the request inputs).
- The route does not settle. Rerouting a kept net to clear a marker makes
  new markers against other kept wires, and rounds with special wires do
  not see corner gaps at all. By the memory that round 4 took (373,200 boxes
  in 11.3 GB), the first round's 1.6 million boxes would not fit in 14 GB
  as obstructions in one session.
- Setup at SS is not met. Sign-off read -14.7 ps on the third run, on paths
  inside bank 2 that we did not trace, where the flow had read -8.9 ps on the
  copy before the ECO with the B0 constraints. The copy did not meet setup
  either.
- Two data pins read 83.0 ps at SS, on a request port net that was routed
  again. The ten clock-net pins over 80 ps stay, since B0 keeps the clock
  tree.
- The router's check over the whole die after round 5 of the third run took
  16.6 GB, over the 14 GB that a round may take. It ran once, by hand, before
  the check moved into the stage a square at a time.
- The markers that the router's check reports between kept A0 wires (388 on
  ``tex_slice``) were not traced. A0's sign-off did not report them.
- The views of the third run (LEF and Liberty) were not built, since
  sign-off of ``tex_slice`` does not read them.
- ``tex_desc`` and ``pavia_tex`` were not run. The A0 record saw the
  incremental global route stop there with GRT-0703, and the top's stage
  needs the partitions' B0 views first.
