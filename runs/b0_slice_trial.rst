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

Round 1 routed the 1,104 changed nets among 48,892 kept nets, of which
44,839 had shapes copied (837,328 shapes). It took 16 min at a peak of
13.4 GB. The router left 60 violations (46 shorts, mostly on M2 against
kept wires), and the check of kept wires added 593 markers::

  b0: round 1, 593 shorts or corner gaps to kept wires that the router did not mark
  b0: round 1, 0 kept wires altered, 0 nets left open, 0 outside their guides, 653 violations

This round ran before the check learned to tell convex corners. We applied
the convex-corner test afterwards to its report, with a script on the
round's own database, and it dropped 443 of the 547 corner markers. The
report kept 210 violations on 282 nets, and round 2 started from it.

What failed or went unchecked
-----------------------------

- The B0 result is not clean. Setup and hold at the request ports, the ten
  clock-net pins over 80 ps, and ``frozen`` placement (which needs the moved
  cells under ``except`` once B0 runs on the real A0) stay open.
- ``tex_desc`` and ``pavia_tex`` were not run. The A0 record saw the
  incremental global route stop there with GRT-0703, and the top's stage
  needs the partitions' B0 views first.
- The hold buffer share was not read with flow/signoff/hold_buffers.py,
  whose name pattern does not match the prefix ``b0_``.
