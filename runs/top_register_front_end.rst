Top on the register front end of f2f95a6
========================================

Commit f2f95a6 loads ``reg_rdata`` one ``reg_clk`` edge before the edge that
raises ``reg_ack``. The top has to be laid out again on that RTL, on the
partitions' present views, before the 3.9 ns of the integration notes
(section Pins and budgets) can be read at its pins. These runs are the
attempts so far. None of them has reached a routed top.

First attempt, flow of 995474e
------------------------------

The partitions were built on one machine: ``tex_desc`` to its final
database from the routed one (ten threads), ``tex_slice`` through its ECO
and touch stages (five threads to global route, ten from detailed route on).
The top then ran ``make final-pavia_tex NUM_CORES=8`` on their views.

::

  floorplan   die 287.064 x 408.240 um
  6_groute    setup -128.4 ps (TNS -1,900.9 ps), hold -179.1 ps at FF
              (TNS -4,748.6 ps), 24,827 cells, 15.8%
  6_route     2,802, 564 and 305 violations after its first passes

The worst setup path runs from ``u_counters``' miss sum into the low half of
the miss counter (27 levels), then ``quad_desc`` inputs at -47.4 ps and
``bank_credit`` at -43.6 ps. The hold misses are those of the tree's global
routes, which detour around the blocks. The top repairs hold in its tree
stage and, until be768f7, again in its ECO stage. The machine was replaced during the
detailed route, and every run and build folder went with it.

The ``tex_slice`` of that attempt read -8.3 ps of setup (TNS -15.6 ps), +0.9
ps of hold, 53,934 cells and 53.6% in its final report, against +1.2 ps in
its twelfth sign-off. A second build at six threads read -14.8 ps, TNS
-580.9 ps and +4.5 ps at global route, the same as at five threads, where
the twelfth run had read -17.6 ps, -548.9 ps and +4.0 ps. Neither thread
count rebuilt the signed-off database.

Flow change: the top's final database from its routed one
---------------------------------------------------------

The top's ECO stage routes every net again. In the second sign-off build it
took 4 h 10 min after a route of 2 h 10 min, more than a working session,
so the top leaves ``ECO_LEVELS`` (commit be768f7) as ``tex_desc`` did. The
top's hold misses at FF and its long scan hops then stand in the pending
list. The ECO stage's scripts stay in the tree and run again with the top
put back in the list.

Second attempt, flow of be768f7
-------------------------------

On a new machine (15 cores at 2.0 GHz, 47 GB) both partitions were built
from committed files, ``tex_desc`` at eight threads to global route and
fourteen from detailed route on, ``tex_slice`` at seven to global route.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup (ps)
     - TNS (ps)
     - hold at FF (ps)
     - cells
     - utilization
   * - ``tex_slice``, global route
     - -17.0
     - -287.5
     - +4.2
     - 52,042
     - 52.6%
   * - ``tex_desc``, global route
     - -146.9
     - -13,922.4
     - -14.1 (TNS -99.7)
     - 105,650
     - 56.3%

Synthesis to global route took 37 min for ``tex_slice`` and 63 min for
``tex_desc``, side by side. The detailed route of ``tex_desc`` ran alone, at
35.5 GB, since ``tex_slice``'s needs 17 to 19 GB beside it. Its first passes left
43,105, 14,058 and 13,436 violations after 40, 62 and 56 minutes, against
44,041, 14,862 and 14,289 on the earlier machine, where all thirteen passes
took 2 h 24 min at ten threads. All thirteen passes took 4 h 52 min here,
at 36.9 GB at the peak, and no antenna violation:

::

  pass         0      1      2      3     4     5    6    7    8    9    10   11   12
  violations   43105  14058  13436  2572  1363  949  812  526  396  268  163  94   56
  minutes      40     62     56     44    19    11   10   8    10   10   9    8    5

  Metal Spacing 27, Lef58EolKeepOut 13, Short 7, Lef58SpacingEndOfLine 6,
  Lef58CutSpacingTable 2, Cut Short 1
  y 130-150 um: 21, y 330-350 um: 33, y 30-40 um: 2

The violations lie in the same two request pin bands as before. The build
was stopped once ``6_route.odb`` was written, at the end of the working
session, so ``tex_desc`` has no final database or views from this machine,
``tex_slice`` was not routed, and the top did not start.

Register port
-------------

``make signoff-strobe-margin`` now reads the margin from the flat reports of
the functional mode at SS and FF (doc/signoff.rst, section Register port
strobe). It has not run on a top layout, since none has the register front
end of f2f95a6.
