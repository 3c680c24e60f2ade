tex_desc: the grant inside a window
===================================

The global-route probe of 1efe5bd (record "tex_desc: compaction before the
group skid") put the worst setup path of ``tex_desc`` inside window 0: from
``slot_valid[1]`` through the head of a bank, the grant and the load select
of the word registers, 18 cells, into ``g_pair[3].g_slot[0].word[40]``:

::

  u_scheduler.g_window[0].u_window.slot_valid[1]_reg/QN (SDFHx1_ASAP7_75t_L)   75.31   659.19
  ...                                  (10 cells of head and grant)
  place26499/Y (BUFx6f_ASAP7_75t_L)                                            31.86  1087.93
  ...                                  (5 buffers and gates of the select's fanout)
  _131865_/Y (AO21x1_ASAP7_75t_R)                                             143.21  1462.97
  u_scheduler.g_window[0].u_window.g_pair[3].g_slot[0].word[40]_reg/D                 1485.11
  slack (VIOLATED)                                                                    -181.22

Two things made it long. The head of a bank compared the one-hot banks of
every lower slot, and the grant then drove the select of all 49 bits of the
slot's word. The launch clock was also 148 ps later than the capture clock
(see "Clock tree on the global routes" below).

Change
------

``line_window`` keeps its ports and its cycle behaviour:

- The bank compare of every pair of slots (28 bits a window) is registered
  when the window loads. The banks of valid slots never change until the
  next load, so the head of a bank is an AND-OR of slot valid bits and
  registered compares.
- Each slot's word register has its own clock gate, enabled while the
  window has a group to load and the slot is empty or granted. The grant
  ends at 8 gate enables. The pair gates of the line registers are gone,
  so a window has 8 line gates instead of 4 (162 clock gates in the
  partition, was 146).
- A waiting bank whose ``req_ready`` is 1 grants exactly its head, so the
  grant count is the number of ``req_valid`` bits (4) instead of a sum of
  the 8 granted bits. The 24 grant-count endpoints read -159.8 ps in the
  probe, through a chain of XOR gates after the grant.

Checks
------

``formal/review_line_scheduler.sby`` is now in ``make formal``. Its new
grants task proves by induction that the registered compare of two valid
slots equals the compare of their banks and that the granted slots number
as many as the ``req_valid`` bits. A window whose offered compare reads only
the low bank bit fails its copies task at step 3, and a window in which
slot 0 blocks every later slot fails its grants task. Its first version
failed induction because a window's stall copy was free to differ from the
model's skid, and the copies task now also states that they are equal.
Its bounded window task (14 steps) was stopped after 10 minutes at step 7
while it also carried the count of granted slots, and on the RTL before
this change it took about 18 minutes, over the 15 minutes that ``make
formal`` allows a proof. With the count of granted slots moved into the
grants task, the window task compared the grant count with a register of
the same ``req_valid`` count, which can not differ, so it was removed. A
window whose head ignores the lower slots passed it, and fails the grants
task in its base case at step 5 once that task looks 6 steps deep (the
model's clock toggles once a step); at 4 steps it failed only the
induction, and 12 steps took over 6 minutes to reach step 8. The three
tasks pass in 135 s.

``signoff run`` of ``tex_desc`` (``lock,design,bench,coverage``, then
``mutants``) and of ``pavia_tex`` (``lock,design,bench,coverage``) passed,
with every figure as before: ``quads_per_cycle`` 0.808 in 3,801 cycles,
peak 1.000, hit latency 14, credit latency 2. The mutant draw caught 29 of
30 and 19 of 20 in control logic, and its survivor is the known one
(``take`` inverted as the enable of ``slot_second_copy``, now at
``line_window.sv:142``). ``make four-state`` passed; the new compare and
word registers have no reset, and no control output is unknown after
reset.

Synthesis
---------

.. list-table:: ``tex_desc`` synthesis and ideal-clock timing at SS (no wires)
   :header-rows: 1

   * - figure
     - 1efe5bd
     - this change
   * - cells
     - 80,509
     - 79,060
   * - flops
     - 10,561
     - 10,673
   * - cell area (um2)
     - 10,021
     - 9,865
   * - longest path into the window words (ps)
     - 688.6
     - 592.4 (from stage 10)
   * - longest path into a slot gate enable (ps)
     - (no such gate)
     - 355.3

The die at growth 1.23 is 83.268 x 390.960 um (32,554 um2), within the
partition's goal of 32,800 um2.
