tex_desc: compaction before the group skid
==========================================

At global route of 3b88dce the worst setup paths of ``tex_desc`` ran from
the coalescer's skid select copies (``u_coalescer.g_skid[N].held``) into
the request windows of the scheduler, about 190 um away (record "tex_desc:
grant counts, skid groups and an open clock gate", sections "With both
fixes" and "Leaves balanced on the global routes"). The offered word was
``held ? skid_word : stage_word`` for each 27-bit group, and the compaction
of the texels into the eight slots was computed from the offered word.
Synthesis folded each bit's 2:1 select into the compaction's AND-OR terms,
so every copy reached all the slot terms of its bits through three buffer
levels, and the data path alone was about 1,024 ps against a 943 ps period.
Four flow-side attempts did not close it.

Change
------

``line_coalescer`` now compacts before the skid. From the stage-10 inputs
it forms both groups of the quad (lines 0 to 7 and 8 to 15, with valid,
bank, set, tag, mask and the null quad's slot 0) and the texel record. The
skid registers hold the two compacted groups and the record instead of the
raw word, and the offered group is a mux after the compaction: the stage's
first group when nothing is held, else the held first or second group. The
group's null flag and quad tag come from the record.

- The skid is cut into 25 parts of at most 27 offered bits (15 for the
  groups, 10 for the record). Each part keeps its own clock gate and its
  own ``held`` copy of the skid valid, and each part of the groups has its
  own copy of the second-group flag. Originals and copies carry
  ``(* keep *)``.
- ``skid_split`` keeps whether the held quad has more than eight lines, so
  ``stall_next`` no longer reads the count through a select.
- Slot s of the first group reads only texels s to 15, and of the second
  group texels 8 + s to 15, because the line numbering gives texel k a line
  of at most k. Without this the second compaction doubled the AND-OR
  terms (see the synthesis table).

The ports of every module are unchanged, and so is the stage count.
``formal/coalescer_reset.sv`` now names the new skid registers: for each
held part it compares the second-group copy and both words, or the record
word, and it compares ``skid_split`` while the skid is held.

Bench and proof
---------------

The benches were run with ``signoff run signoff/tex_desc.toml -j 2 --only
lock,design,bench,coverage`` on b900838 and on this change (2026-12-27),
whose RTL and bench are otherwise those of b900838, and the same for
``signoff/pavia_tex.toml`` on the change.

.. list-table:: bench figures
   :header-rows: 1

   * - figure
     - b900838
     - compaction before the skid
   * - ``quads_per_cycle`` (``case=workload``)
     - 0.808
     - 0.808
   * - ``peak_quads_per_cycle``
     - 1.000
     - 1.000
   * - ``hit_latency_cycles``
     - 14
     - 14
   * - ``credit_latency_cycles``
     - 2
     - 2
   * - ``cycles`` (workload figure)
     - 3,801
     - 3,801
   * - ``tex_desc`` coverage, lines and branches
     - 376 of 376, 168 of 168
     - 392 of 392, 178 of 178

Every run of ``tex_desc`` checked the same quads in the same cycles before
and after, and the ``pavia_tex`` run gave the same counts: ``workload``
9,297, ``peak`` 5,980, ``hits`` 70,838, ``edges`` 17,618, ``registers``
15,533, ``stress_a`` 10,921, ``stress_b`` 10,119, ``revisit`` 15,763,
``reset_both`` 22,224, ``reset_core`` 21,673 and ``reset_register`` 18,253.

The ``sweep`` inputs in tests/cases changed in bea0ed1, between the two
``tex_desc`` runs (3,840 quads in 12,882 cycles before, 5,376 quads in
29,297 cycles after). The RTL of b900838 was therefore built again in
Verilator (its own build, not the sign-off run) on the new inputs, and it
also checked 5,376 quads in 29,297 cycles. The ``pavia_tex`` run covered 957
of 959 lines and 401 of 403 branches, and was not run on b900838 that day.

``make formal-coalescer_reset`` passes (both tasks). Its first run on the
new RTL failed the induction of its coalescer task at the ``stall_next``
comparison, because the proof did not yet compare ``skid_split``. With that
comparison added it passes, and both bad inputs of the proof still fail it
on the new RTL: a coalescer whose ``stall_next`` also follows ``s10_null``
(coalescer task, step 3) and an address stage without the reset of
``s10_valid`` (desc task, step 1).

``signoff run signoff/tex_desc.toml -j 3 --only mutants`` caught 30 of 30
drawn mutants and 19 of 20 in control logic. Four of the drawn mutants sit in
the coalescer (a slot bank term, a held select stuck at 1, a second-group
mux bit, and ``consumed``), and all were caught by ``stress_b`` or ``peak``.
The survivor is in ``line_window.sv:132`` (``take`` inverted as the enable of
``slot_second_copy`` in window 2), which this change does not touch. The
draw ran before a last edit that renamed one local parameter and rewrapped
two statements of the coalescer. The benches, the proof and the synthesis
were run again after that edit.

Synthesis
---------

``make synth-tex_desc NUM_CORES=2`` in a separate build folder:

.. list-table:: synthesis of ``tex_desc``
   :header-rows: 1

   * - figure
     - 3b88dce
     - both groups over all 16 texels
     - compaction before the skid
   * - cells
     - 79,391
     - 82,485
     - 80,509
   * - flops
     - 10,604
     - 10,683
     - 10,561
   * - cell area (um2)
     - 9,935
     - 10,263
     - 10,021
   * - clock gates
     - 156
     - 146
     - 146
   * - coalescer flops
     - 935
     - not counted
     - 963

The coalescer keeps 372 flops of the first group, 308 of the second, 241 of
the record, the 40 copies and two flags, where 3b88dce kept 899 skid word
flops, 35 copies and one flag. The flops that the total loses sit in the
windows (28 holding and 28 line-register mask bits that synthesis now finds
constant), the record register (8 offset bits, now driven by the equal bit
of the other texel of their pair) and stage 10 (7 slot bits). The constant
record outputs are the same 12 bits as before.

The 3b88dce column is the last synthesis of the partition before this
change. We timed both netlists in OpenSTA with the SS libraries and the
partition's SDC, with ideal clocks and no wires. The select copies now drive
only the last mux level:

::

  3b88dce
  u_coalescer.g_skid[25].held_reg/QN (DFFHQNx1_ASAP7_75t_L)    52.9   52.9
  _080445_/Y (BUFx2_ASAP7_75t_SL)      fanout 8                31.9   84.8
  ...                                  (15 more cells)
  u_scheduler.g_window[0].u_window.g_pair[0].g_slot[0].word[46]_reg/D   596.1

  compaction before the skid
  u_coalescer.g_skid[9].held_reg/QN (DFFHQNx1_ASAP7_75t_L)     75.5   75.5
  _081681_/Y (NOR2x1_ASAP7_75t_R)      fanout 6                42.3  117.7
  ...                                  (8 more cells)
  u_scheduler.g_window[3].u_window.g_pair[2].g_slot[0].word[48]_reg/D   450.1

.. list-table:: longest paths into the window words, ideal clocks, no wires
   :header-rows: 1

   * - from
     - 3b88dce (ps)
     - compaction before the skid (ps)
   * - skid select copies
     - 596.1
     - 450.1
   * - stage-10 registers
     - 570.0
     - 660.1
   * - any register
     - 687.2
     - 688.6

The path from stage 10 into the windows is 90.1 ps longer. The stage-10
bits now drive both compactions and the record. The new path leaves a
register with a fanout of 6 and passes four cells with fanouts of 2 to 9
before the AND-OR, where the old one passed the select (two cells), the
group compare, an AND3 and a buffer. The change was meant to leave that
path as it was, so this is a miss. Whether the path holds with the wires to
the windows is open.

The same logic before the last edit (a renamed parameter and two rewrapped
statements) synthesized to 81,080 cells and 10,072 um2, with 446.8 ps from
the select copies and 642.4 ps from stage 10. Synthesis of this partition
therefore moves by about 0.7% in cells and up to 18 ps on these paths with
the text alone.

Not run
-------

- Placement and global route of this RTL, so the paths that motivated the
  change have not been timed with wires.
- Gate-level simulation, ``make four-state`` and the lockstep comparison
  with the old RTL described in the plan.
- An SBY comparison of the old and new coalescer at their ports, in a
  folder of its own, did not finish: 3-step induction was stopped after 25
  minutes and PDR after 6. It is not in the repository.
- The mutant row of ``line_coalescer.sv:129`` in the verification note names
  a line and a group of the old RTL.

Placement, tree and a global-route probe
----------------------------------------

The flow then ran on commit 1eeef3f (``make groute-tex_desc``, six
threads), whose ``tex_desc`` RTL is that of this change:

::

  floorplan tex_desc: die 83.754 x 393.120 um, 80509 cells 10021 um2, macros 4517 um2
  clock balance: 711 buffers inserted
  [INFO RSZ-0032] Inserted 6955 hold buffers.

The die is 32,925 um2, 0.4% over the partition's goal of 32,800 um2,
because synthesis grew by 86 um2 at the same growth allowance.

At the tree stage (placement estimates, ``make
build/tex_desc/reports/5_cts.txt``) the partition read -57.8 ps of setup,
TNS -837.8 ps, and -17.7 ps of hold. The worst paths were ``quad_desc``
into the descriptor SRAMs' addresses (-57.8 ps) and ``s9_row_carry`` into
``s10_line_tag`` (-17.9 ps); no window word was among the 26 failing
endpoints.

The stage's global route ended with 16 cells of overflow, and its repair
then ran for over two hours: each repeater and hold buffer of
``repair_design`` and ``repair_timing -hold`` reroutes its nets
incrementally, and each such call ran the global router's whole overflow
check (``FastRouteCore::check2DEdgesUsage``, read with gdb). That run was
stopped in its hold repair, at -53.3 ps of hold on ``cfg_data_q[0]``'s scan
input, to end the working session. A probe session of our own then read the
tree database, routed it globally with the stage's settings and timed it on
the global routes, without any repair:

::

  worst slack max -181.22
  worst slack min -53.26
  tns max -54343.57
  probe: 1315 failing endpoints

.. list-table:: ``tex_desc`` at global route, SS with global-route parasitics
   :header-rows: 1

   * - figure
     - 3b88dce, after the stage's repair
     - 1efe5bd, probe before any repair
   * - worst setup (ps)
     - -219.3 (skid select copy into window 0)
     - -181.2 (window 0's own slot valid into its slot word)
   * - setup TNS (ps)
     - -48,588.6
     - -54,343.6
   * - worst hold (ps)
     - -13.9
     - -53.3 (not repaired)
   * - overflow
     - 9
     - 16

The worst path no longer starts in the coalescer. It runs inside window 0,
from ``slot_valid[1]`` through 18 cells of the window's load select (75 ps
of clock-to-Q, 826 ps of logic and buffers, one AO21 of 143 ps at the word
registers' select) into ``g_pair[3].g_slot[0].word[40]``, and its launch
register is clocked 148 ps after the capture register, which sits behind
the pair's clock gate. The other classes, by endpoint: 407 window words
(-181.2 ps), 24 grant counts from ``req_ready`` (-159.8 ps), the layer
SRAMs' addresses from the descriptor SRAMs (-153.7 ps), ``evt_lines``
(-151.7 ps), 427 ``req_data`` outputs (-123.6 ps) and 28 skid registers
(-115.7 ps). The probe's startpoints of the other endpoints were not read.
This is the fifth attempt at the class and the first with the coalescer
out of its worst path. The probe is not the stage's result, and the
partition was not routed in detail.
