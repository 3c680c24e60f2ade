Flat timing parasitic annotation
================================

Every flat timing session so far reported 3,801 drivers without parasitics,
which the checks count as a failure. We traced them on the netlists and SPEF
of the levels' last sign-off runs: the top's second run (after its ECO
stage), ``tex_desc``'s first run and ``tex_slice``'s third run. The top's
first run, which the earlier flat run read, is no longer kept. The count
is the same on both.

Cause
-----

OpenSTA read the six SPEF (the top's and one for each partition copy)
without a warning, and no driver is partially annotated. The listing of
``report_parasitic_annotation -report_unannotated`` holds two kinds of pin
only::

   Found 3801 unannotated drivers.
    clkload0/Y
    u_desc/clkload0/Y
    u_desc/u_layers.g_ram\[0\].u_ram.u_ram/rd_out[43]
    u_slice0/g_bank\[0\].u_bank.u_tags.u_ram/rdata_out[23]
    ...
   Found 0 partially unannotated drivers.

.. list-table::
   :header-rows: 1

   * - level
     - ``clkload`` outputs
     - SRAM read-data bits
     - drivers
   * - top
     - 155
     - 0
     - 155
   * - ``u_desc``
     - 666
     - 68
     - 734
   * - ``u_slice0`` to ``u_slice3``, each
     - 656
     - 72
     - 728
   * - total
     - 3,445
     - 356
     - 3,801

The clock tree adds the ``clkload`` cells (inverters and buffers) as dummy
loads and leaves their outputs open, so the netlist gives them no net. The SRAM bits are
tag bits 23 to 31 and 55 to 63 of each ``tex_slice`` tag bank and 68
``tex_desc`` read-data bits, each on a net that nothing reads. The SPEF
keeps such a net in its name map (``g_bank\[0\]\.u_bank\.tag_word\[23\]``
is ``*39653``) but has no ``*D_NET`` for it.

We read each level's ``final.odb``, the database that the SPEF was
extracted from, in OpenROAD and listed every output pin without a net,
every net whose only pin is its driver, and every net with a load but no
wire.

.. list-table::
   :header-rows: 1

   * - level
     - open outputs
     - nets with only a driver
     - of these with a wire
     - loaded nets without a wire
   * - ``pavia_tex``
     - 155
     - 59
     - 0
     - 0
   * - ``tex_desc``
     - 666
     - 68
     - 0
     - 0
   * - ``tex_slice``
     - 656
     - 72
     - 0
     - 0

Every open output is a ``clkload`` output and every partition net with
only a driver is one of the SRAM bits above. The top's 59 such nets are
partition output pins that nothing reads at the top (``rec_data``,
``bank_data``, ``miss_data`` bits). In the flat session their drivers sit
inside the partitions, whose SPEF annotates the wire up to the pin, so they
are not in the listing. No net with a load lacks a wire, so no pins abut.
There was no problem with names, escaping, the divider, ``-path`` or the
reading order.

Fix
---

``flat_sta.tcl`` now reads the listing and looks at each driver's net
across the hierarchy. A driver whose net has no load pin and no output port
is counted as unloaded, and every other one as unannotated. The report gains
``unloaded_drivers`` and the total negative slack, and the session writes
``MODE.CORNER.unannotated.txt`` with every such driver and its class.
``flat_timing.tcl`` prints the unloaded count beside the slack and still
fails on any unannotated or partially annotated driver. A report without
the new lines is refused.

Three bad inputs fail:

- the dropped case of ``flat_case.py``, with net ``p3_qn`` left out of the
  partition's SPEF, gives ``func/ss: 1 drivers unannotated`` at both corners
  (``missing u_part/p3/QN``)
- the boundary case, with the top's half of ``part_q`` left out of the top's
  SPEF, gives ``1 drivers partially annotated`` (``partial u_part/u_out/Y
  u_out/A``)
- the top's SS SPEF of this run with ``*D_NET *1`` (net ``_00000_``, 6 pins)
  removed gives ``func/ss: 1 drivers unannotated`` (``missing
  miss_valid_reg/QN``)

The balanced case now carries one open ``clkload`` output and one net
without a load and passes with ``2 unloaded drivers``.

Results
-------

We ran ``make signoff-flat-timing`` on these inputs with the scripts of
commit 86c05aa, and ``make signoff-flat-timing signoff-clock-slew
signoff-clock-skew`` with the fix. The slack is the same to the hundredth in
both runs, and so is the list of drivers without parasitics. Before the fix
the report had no total negative slack.

::

   func/ss   setup -143.54 ps (1257 failing, total -46373.72 ps)  hold  11.97 ps (0 failing, total 0.00 ps)  3801 unloaded drivers
   func/ff   setup  140.70 ps (0 failing, total 0.00 ps)  hold -15.90 ps (39 failing, total -187.76 ps)  3801 unloaded drivers
   shift/ss  setup  672.60 ps (0 failing, total 0.00 ps)  hold  11.97 ps (0 failing, total 0.00 ps)  3801 unloaded drivers
   shift/ff  setup  793.10 ps (0 failing, total 0.00 ps)  hold -15.90 ps (39 failing, total -187.76 ps)  3801 unloaded drivers
   CHECK flat_timing FAIL setup -143.54 ps, hold -15.90 ps (func/ff: negative hold slack; func/ss: negative setup slack; shift/ff: negative hold slack)

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - unannotated before
     - unannotated after
     - unloaded after
   * - func SS
     - -143.54
     - -46,373.72
     - 11.97
     - 0
     - 3,801
     - 0
     - 3,801
   * - func FF
     - 140.70
     - 0
     - -15.90
     - -187.76
     - 3,801
     - 0
     - 3,801
   * - shift SS
     - 672.60
     - 0
     - 11.97
     - 0
     - 3,801
     - 0
     - 3,801
   * - shift FF
     - 793.10
     - 0
     - -15.90
     - -187.76
     - 3,801
     - 0
     - 3,801

Flat timing still fails, now on slack alone. The worst setup endpoint is
``u_slice0/g_bank[3].u_bank.in_data[23]_reg/D``. Setup was -260.38 ps in
the earlier flat run, and the top's ECO stage has since brought its scan
hops to -140.07 ps (``u_record_queue.entries[905]_reg/SI``). Hold fails on
39 endpoints (37 in the earlier run), worst at ``tex_desc``'s coalescer
skid registers. Clock slew fails at 173.63 ps
(``u_desc/clkbuf_leaf_24_u_coalescer.skid_clock/A``) and skew at 169.19 ps
in ``u_desc`` and across levels. The top's own skew is 66.29 ps at SS.

Not checked
-----------

- The database listing was a one-off query and is not part of the flow.
  The session classifies by load alone, so a future net without a load but
  with a wire that the SPEF misses would be counted as unloaded. Such a net
  carries no timing path.
- No driver is partially annotated, so each network reaches every load
  across the partition pins. The joined values have not been compared with
  an extraction of the whole die.
- The TT SPEF and the SRAMs' slow and fast views were not read.
- ``signoff`` was not run again.
