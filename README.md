# Pavia-TEX

Pavia-TEX is the layered-texture sampler front end of one GPU texture unit.
It takes a quad of four pixels a cycle, resolves the descriptor and array
layer, forms the 16 texel addresses of the four bilinear footprints under
wrap, clamp and mirror with block-linear tiling, coalesces them into at most
16 lines of 128 bytes and looks the lines up in 16 tag banks. Hits and fills
leave east to the data banks beside one texel record a quad, misses leave
north. It is built in ASAP7 for 1.06 GHz at SS (0.63 V, 100 C) as three
hardened levels: `pavia_tex` (top), `tex_desc` (descriptor and address
partition, four SRAMs) and `tex_slice` (four tag banks, four register files,
placed four times).

![pavia_tex routed, second sign-off run](runs/pavia_tex_route.png)

**Status: `tex_slice` A0 and B0 are signed off; `tex_desc` and the top
are not.** The twelfth `signoff run` of `tex_slice` (flow and RTL
of commit 6b3f634) gives SIGNOFF PASS: setup +1.2 ps at SS, hold +2.0 ps
at FF, worst data slew 99.96 ps, DRC, LVS, routing and IR within their
limits, 53.62% and 15,844 um2 (runs/slice_touch.rst). B0 of `tex_slice` on
that database now has a touch step on its routed database and route rounds
that clear the two markers of its last run (runs/b0_slice_trial.rst,
section Touch step and route fixes), and its B0 sign-off gives SIGNOFF
PASS (stage of commit 5b7b7f7): setup +0.6 ps at SS, hold +3.3 ps with
10 ps of uncertainty, no pin over 80 ps, no route marker, 0.22% of cells
changed (runs/tex_slice_b0_signoff.txt). `tex_desc` is built by the flow
of commit 995474e, which makes its final database from the routed one,
since its ECO stage did not route the level again in any of the three
forms that were run (runs/desc_eco_incremental.rst). Its sign-off run on
that database reads -165.5 ps of setup at SS, -10.2 ps of hold at FF, 246
ps of data slew, and 166 router violations, 8 DRC markers and 15 shorts,
all in two bands where the east request pins of slices 2 and 0 are packed
on every second M4 track. The top's last finished layout is that of commit
4973c05, on the old partitions and on the register front end before
`reg_ack` was moved one `reg_clk` edge after `reg_rdata` (commit
f2f95a6): no layout, netlist or sign-off run of the top has that change
yet, and the top's figures below are those of that second run. The flow
now makes the top's final database from its routed one (commit be768f7),
and `make signoff-strobe-margin` reads the margin of `reg_rdata` ahead of
`reg_ack` at both pins once such a layout exists. Probes of its placement,
tree and global route on `tex_desc`'s routed abstract of 9ab7980 now end
without overflow (702 before) with `tex_desc`'s layer adjustments, and the
north ports pass at global route with a miss output stage and fill
registers of their own at the pins (runs/top_north_ports.rst). Hard
blockages in the channels were tried and taken out again, since the later
stages' legalizer stopped on them. The last probe reads -50.4 ps of setup
and -418.8 ps of hold at FF, the latter on the record queue's gated clock
net, and `bank_credit` into the slices misses by 27.7 ps, a budget between
the slice and the top that is open.

A clean `make signoff` takes longer than a working session here, and a
new machine starts with an empty build folder. The top took 2 h 10 min of
detailed route and 4 h 10 min of ECO stage in its second sign-off build,
after the partitions. `tex_desc` took 3 h from synthesis to its final
views with the flow of 995474e, of which its detailed route took 2 h 25 min
on ten threads and 35.2 GB. On the present machine (15 cores at 2.0 GHz)
its detailed route took 4 h 52 min on fourteen threads and 36.9 GB
(runs/top_register_front_end.rst). The two partitions' detailed
routes cannot run side by side in 48 GB. Release 1.0 has not been marked.

## Targets and measured results

Function figures are from the bench on the RTL of commit f2f95a6
(`signoff run signoff/pavia_tex.toml --only lock,design,bench`), the same
as on the RTL with the top's north port stages before it; before those,
from 9ab7980 back to 3b88dce, the workload read 0.808 quads a cycle in
3,801 cycles. Layout figures
name their run; the records are in runs/ and the table of runs in
runs/README.rst. Sign-off figures come from `signoff run --record`
(runs/signoff.csv): `tex_slice` on its touch-stage database made by the
flow and RTL of commit 6b3f634 (twelfth run), B0 of `tex_slice` on the B0
stage of commit 5b7b7f7 run on that database, `tex_desc` on its final
database of the flow and RTL of commit 995474e, made from the routed one
without an ECO stage, the top on its ECO database
of commit 4973c05 with the partitions of that time. Global-route figures
(no detailed route) are marked so.

| target | limit | measured | status |
|---|---|---|---|
| sustained two-view workload: 512 x 512 4-byte texels in 4-GOB blocks, layers 32 MiB apart, two measured frames of 1,536 quads (32 x 24 positions, two views) in 8 x 8-quad tiles after a warm-up frame, fills after 200 cycles, credits after 8 (interface note, section Performance) | at least 0.75 quads a cycle | 0.805 (3,817 cycles; 0.808 before the north port stages) | met (bench, `case=workload`) |
| the same with 8-byte texels; its first frame cold | not covered by the 0.75 | 0.386; 0.404 (`make workload-variants`, RTL of f2f95a6) | listed in the interface note; design review R10 open |
| quads in distinct banks | 1.0 quad a cycle | 1.0 | met (`case=peak`) |
| hit latency, quad in to first request | at most 14 cycles | 14 | met (`case=hits`) |
| credit latency | at most 4 cycles | 2 | met (`case=hits`) |
| setup at SS, `tex_slice` | 0 ps | +1.2 ps, output setup +5.1 ps (twelfth sign-off, 6b3f634); +4.1 ps in the eleventh, -5.9 ps in the ninth | met (runs/slice_touch.rst) |
| hold, `tex_slice` | 0 ps | +2.0 ps at FF (twelfth sign-off) | met |
| B0 setup at SS, `tex_slice` | 0 ps | +0.6 ps (B0 sign-off on the twelfth A0, stage of 5b7b7f7); -2.6 ps in the third run before the touch step | met |
| B0 hold, 10 ps of uncertainty, `tex_slice` | 0 ps | +3.3 ps at SS (B0 sign-off on the twelfth A0, stage of 5b7b7f7); -2.3 ps in the third run | met |
| B0 max transition, `tex_slice` | 80 ps data, 60 ps clock | no pin over 80 ps, clock pins included (B0 sign-off on the twelfth A0, stage of 5b7b7f7) | met for 80 ps; the 60 ps of clock pins is judged by hand, see clock slew |
| B0 cells changed, `tex_slice` | at most 3% | 0.22% (120 of 53,960, own count on the twelfth A0, stage of 5b7b7f7) | met |
| B0 routing, `tex_slice` | no marker | none (B0 sign-off on the twelfth A0, stage of 5b7b7f7); 2 markers in the third run | met |
| setup at SS, `tex_desc` | 0 ps | -165.5 ps on 850 endpoints (stage 10 into window 0's slot words), output setup -71.3 ps on 114 of 1,222 outputs (sign-off, 995474e, no ECO stage); +15.0 ps in the ECO stage's repair estimate, whose route did not converge | open (runs/desc_eco_incremental.rst) |
| hold, `tex_desc` | 0 ps | -10.2 ps at FF on 80 scan-shift paths (sign-off, 995474e, no ECO stage); +12.0 ps in the ECO stage's repair estimate | open |
| setup at SS, `pavia_tex` | 0 ps | -140.1 ps on two scan hops, -108.1 ps on `u_slice0` request inputs from `tex_desc`, -23.0 ps on two `miss_data` outputs (second sign-off); scan hops +493.3 ps at global route with the new chain order (probe); -27.7 ps on `bank_credit` into the slices, north ports passing, at global route on the routed `tex_desc` of 9ab7980 (probe of d428c7e, SDC read after the parasitics) | open (runs/top_route.rst, runs/top_scan_ir.rst, runs/top_north_ports.rst) |
| hold at FF, `pavia_tex` | 0 ps | -6.6 ps on 4 record queue registers (second sign-off) | open |
| max transition, data | 100 ps | `tex_slice` 99.96 ps (twelfth sign-off, met); `tex_desc` 246.4 ps on 1,360 pins (sign-off, 995474e, no ECO stage); top 1.06 ns on 133 partition `scan_in` pins (second sign-off), 77.3 ps with the scan nets repeated (probe) | open |
| clock slew | 60 ps | `tex_slice` 67.6 ps on 11 pins at SS on the twelfth database (23 pins, 92.1 ps on the eleventh), read by hand in OpenSTA; sign-off's own clock check (TT, register pins) passes; `tex_desc` 63.1 ps at TT on 6 register clock pins (sign-off, 995474e); top 63.4 ps at TT on one pin | open |
| port skew | sign-off's bound | `tex_slice` passes; `tex_desc` 32.0 ps at SS against its 47.2 ps (sign-off, 995474e) | met |
| DRC, LVS, routing, antennas | no marker | 0 DRC markers, 0 router violations and LVS clean on `tex_slice` and on the top's second run (sign-off); `tex_desc` 166 router violations, 8 DRC markers and 15 shorts in its two request pin bands (sign-off, 995474e) | open for `tex_desc` |
| static IR drop | 1.5% a level | partitions pass; top 2.00% on VDD, 1.80% on VSS at `u_slice3` (second sign-off), 0.57% and 0.54% with the M7 pair over the slices (own static run on the old database, runs/top_scan_ir.rst) | open at the top |
| hold buffers | under 10% of cell area | 3.93% `tex_slice` (twelfth run), 3.62% `tex_desc` (own script, 995474e), 1.98% top (own script) | met |
| SLVT cells | at most 35% | 3.89% `tex_slice` (twelfth run), 3.35% `tex_desc` (own script, 995474e), 1.33% top (own script) | met |
| utilization, `tex_slice` | 54% | 53.62% (own script, twelfth run's database) | met |
| utilization, `tex_desc` | 52% | 56.26% (own script, 995474e's final database); 58.4% after the ECO stage's repair on a copy of 9ab7980; the die goal caps its core | open |
| die area | 16,100 / 32,800 / 118,700 um2 | `tex_slice` 15,844 (twelfth sign-off); `tex_desc` 32,554 (sign-off, 995474e); top 108,909 (old partitions) | met for the partitions' outlines; top not rebuilt |
| mutants | sign-off's bars | top 28 of 30 and 19 of 20 on 3b88dce; `tex_desc` 29 of 30 and 19 of 20 (sign-off, 995474e; the known `slot_second_copy` survivor); `tex_slice` 28 of 30 and 18 of 20 (sign-off runs of both slice databases pass); the slice's three remaining survivors change only what the interface note leaves free, listed as findings (doc/verification.rst) | met |
| coverage | 90% of lines and branches | top 99.78% of lines, 99.48% of branches; partitions 100% | met, in CI |
| cells | about 114,000 | about 272,000 synthesized | estimate corrected in the plan, section Size |
| skew | 80 ps in a partition, 100 ps across levels | 169.2 ps in `u_desc` (flat, old RTL); 58.7 ps of register arrivals in `tex_desc` at global route on the new RTL (probe) | open until flat timing reads the new levels |
| flat timing | 0 ps | setup -143.5 ps, hold -15.9 ps, no driver with a load left without parasitics (levels' last sign-off inputs, runs/flat_annotation.rst) | open |
| CI wall time | 20 minutes | 16 min 52 s, 17 passed and 0 failed, on a clean clone of commit e0a4e0f with no other run beside it, `tex_desc` placed by wire length; 26 min 20 s with the flow's placement (0cae65b) (doc/verification.rst) | met |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/ (package, SRAM, clock-gate and synchronizer wrappers), desc/, slice/, top/ |
| models/ | behavioural models of the SRAM macros with their LEF pins |
| model/ | Python reference model |
| tb/, tests/ | self-checking top-level testbench, vectors written by tests/gen_cases.py, four-state run, bad inputs of the own checks |
| formal/ | Murphi models of the miss protocol and the bank pipeline (`make model`), SBY proofs of the mutants that no port shows (`make formal`) |
| flow/ | synthesis, SDC by level and mode, floorplan, scan swap, placement and abstract scripts; own checks in flow/check and flow/signoff |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | plan, interface, design review, constraints, floorplan, protocol models, verification, own checks, integration notes |
| runs/ | table of runs, run records and layout pictures |

## Tools

The flow needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
`make model` needs rumur (Debian package `rumur`).

## Building

```
make synth              # every level, build/LEVEL/1_synth.v
make place              # floorplan, scan swap and placement of every level
make final              # stitch, clock tree, routing, ECO stage (tex_slice), fill, extraction and GDS of every level
make abstract           # LEF and Liberty (SS, TT, FF) of the partitions from their final databases
make views              # hand-off views of every level under build/views/a0 and build/views/b0 (doc/integration.rst)
make floorplan-check    # the floorplan and scan targets on the placed levels
make flow-checks        # floorplan and chain checks on every level's placed and stitched databases
make workload-variants  # the bench's workload with single changes, quads a cycle of each (doc/verification.rst)
make model              # Murphi models of the miss protocol
make formal             # SBY proofs of the mutants that no port shows
make signoff            # everything above, then `signoff run` on every level and the project's own scripts
make b0                 # B0 timing ECO of every level from its routed A0 database (doc/eco.rst)
```

`make -n signoff` and `make -n signoff-b0` run the sign-off commands,
because their recipes call `$(MAKE)` on the same line.

Single stages go by `STAGE-LEVEL` (`cts-tex_slice`, `route-tex_desc`,
...). Build output goes to build/. A stage reruns when the content of its
inputs, scripts or settings changes, not their dates.

## Test

The test command is `bash .ci/run`. It runs, in six lanes side by side,
`signoff run --only lock,design,bench` and `--only coverage` on every
level, the mutants of the top, the four-state run and its self-test, the
SBY proofs (`make formal`), the synthesis of every level and `signoff run
--early` on the netlists of the slice and the top. It places `tex_desc`,
the main partition, by wire length through global and detailed placement
(the flow's timing-driven placement and its setup repair are left to `make
signoff`), stitches its scan chains, holds both
databases to the floorplan and chain rules (`floorplan-check-tex_desc`,
`floorplan-check-stitched-tex_desc`) and runs `signoff run --early` on the
stitched database. `make signoff` runs the same two checks on every level
(`make flow-checks`). It ends with a line `N passed, N failed`.

## What is closed and what is open

Closed:

- `tex_slice` A0: SIGNOFF PASS in its twelfth run (flow and RTL of commit
  6b3f634, runs/slice_touch.rst, runs/tex_slice_signoff.txt), and before
  that in its eleventh (1ebd391), with its hold buffers (3.93%), SLVT share
  (3.89%) and utilization (53.62%) passing the project's own scripts on
  that database.
- Specification (doc/plan.rst, doc/interface.rst), design review table with
  five rounds (doc/design_review.rst), Murphi models (`make model`).
- RTL of every level at full size; `tex_desc` restructured after the RTL
  freeze (request windows, stall copies, clock gates by register group,
  compaction before the skid, listed in doc/plan.rst, section RTL freeze),
  both benches with the same figures, mutants and coverage passing.
- Every survivor of the top's and `tex_desc`'s draws has a test or an SBY
  proof; of the slice's own six survivors, two are now caught by `sweep`,
  one is covered by `formal-place_gate` and `formal-wait_buffer_free`, and
  three are listed as logic that nothing at the ports depends on
  (doc/verification.rst, section Mutants).
- Bench case `all_banks` (design review R21) runs in every bench run, at
  the end of `peak`.
- The grant inside `tex_desc`'s request windows (commit 9ab7980): registered
  bank compares, a clock gate per slot word and the grant count from
  `req_valid`, with both benches at the same figures, mutants and coverage
  passing, `formal-review_line_scheduler` in `make formal`, and design
  review round six (R23, R24 closed).
- CI: 17 passed, 0 failed in 16 min 52 s on a clean clone of e0a4e0f with
  nothing else running, within its 20 minutes, with `tex_desc` placed by
  wire length, stitched, held to the floorplan and chain rules and judged
  early on its stitched database. With the flow's timing-driven placement
  it took 26 min 20 s (0cae65b).
- `make signoff` runs the floorplan check and the stitched check on every
  level (`make flow-checks`); a placed level may stand up to 8 points under
  its utilization target, and the self-test shows the check failing on a
  turned SRAM and on the placed slice held to 0.60.
- Register port: `reg_rdata` is loaded one `reg_clk` edge before `reg_ack`
  rises (commit f2f95a6), so the data are at the pins at least 3.9 ns
  ahead of the acknowledge (integration notes, section Pins and budgets).
  The register port is the only asynchronous output with a strobe. The
  bench checks it; the check failed in all 12 runs on the RTL before.
  Bench, coverage and mutants of the top pass on it.
- The sustained two-view workload is defined in the interface note
  (section Performance), with the block's figures for single changes to
  it (`make workload-variants`).
- `tex_slice` built again from committed files on a new machine (flow and
  RTL of d73aeeb): SIGNOFF PASS with the twelfth run's figures
  (runs/README.rst).
- Every level through the whole flow to GDS at least once, with whole
  `signoff run`s recorded; DRC, LVS and routing pass on the signed-off
  `tex_slice` and on the top's second run (`tex_desc` is in the open list).
- The touch stage after the ECO stage (flow/pnr/touch.tcl): last port
  paths and slew pins fixed on the routed database by threshold flavour,
  which keeps every wire.
- The tree stage joins a clock gate pin that the tree builder left open and
  stops on an open register clock pin; the leaf balancing stops on a leaf
  without arrival (runs/desc_skid_groups.rst).
- The top's scan chains ordered through their clock leaves after the tree,
  its partition scan nets repeated, and an M7 pair over block middles, all
  in the flow and judged at global route (runs/top_scan_ir.rst).
- Flat timing reads parasitics on every driver with a load
  (runs/flat_annotation.rst).
- Hand-off views of every level by `make views` (doc/integration.rst).
- B0 under configurations of its own (signoff/b0/LEVEL_b0.toml), `make
  signoff-b0`, and the B0 views (`make views-b0`, tried on `tex_slice`).
- B0 of `tex_slice`: SIGNOFF PASS on the twelfth A0 database (B0 stage of
  commit 5b7b7f7, runs/tex_slice_b0_signoff.txt), with the touch step on
  the routed B0 database and the route rounds' fixes.
- The B0 stage (eco/, doc/eco.rst): repair of slew to 80 ps and hold with
  10 ps of uncertainty on the routed A0 database with the A0 cells locked,
  routing of the changed nets only, in rounds, among the kept wires; the
  count of changed cells (fails over 3%, and fails on a copy with 5.97%
  moved); B0 sign-off configurations (signoff/b0/).

Open (signoff/pending lists each miss of a sign-off run and of the own
scripts with its figure):

- `tex_slice`: 11 clock pins read up to 67.6 ps at SS on the signed-off
  database (read by hand in OpenSTA), above the 60 ps of clock nets, after
  the root repeaters and BUFx8 at the SRAM clock pins took the worst from
  92.1 ps (23 pins). Sign-off judges clock pins against its 100 ps data
  limit and passes them; the project's clock-slew script needs the flat
  run of all levels, which has not read these databases.
- `tex_desc`: its final database is made from the routed one (flow of
  995474e), and its sign-off run fails on setup (-165.5 ps), hold (-10.2
  ps), data slew, clock slew at TT, utilization (56.26%), and 166 router
  violations, 8 DRC markers and 15 shorts. The violations all lie in two
  bands, y 130 to 150 um and 330 to 350 um, where the floorplan puts the
  request pins of slices 2 and 0 on every second M4 track in the middle of
  their windows, and the global-route congestion map is darkest there. The
  ECO stage, whose repair reached +15.0 ps of setup and +12.0 ps of hold in
  its estimate, did not route the level again in three forms: every net
  (17 violations after 43 passes, 5 h 15 min), the whole level after an
  incremental repair (3.8 million violations in its first pass), and the
  16,673 changed nets in route rounds (7,454 after four passes). The
  incremental form runs at commit 995474e with `tex_desc` put back in
  `ECO_LEVELS` (flow/config.mk), and its scripts stay in the tree
  (runs/desc_eco_incremental.rst). The next step is to spread the request
  pins over each slice window and route again. Clock insertion is about
  480 ps at SS.
- The top: its last finished layout is that of commit 4973c05, with the
  old partitions and the register front end before f2f95a6, so no layout,
  netlist or sign-off run of the top has the new `data_loaded` register
  yet, the arrival of `reg_rdata` and `reg_ack` at their pins has not been
  read on a layout (`signoff-strobe-margin` has not run), and `make
  flow-checks` has not run on the top on this machine. Two rebuilds on the
  present RTL stopped before a routed top: the first in the top's detailed
  route when its machine was replaced, the second after `tex_desc`'s
  detailed route (56 violations, 4 h 52 min) at the end of its working
  session (runs/top_register_front_end.rst).
  The top's final database is now made from its routed one, so its hold
  misses at FF (-179.1 ps at global route in the first rebuild) are no
  longer repaired by an ECO stage.
  Its second sign-off run leaves setup, hold, scan-net slew, IR drop and
  one clock pin open; the fixes of the scan order, scan nets and grid wait
  for that rebuild. Probes
  on the routed `tex_desc` of 9ab7980 (runs/top_north_ports.rst) reach
  global route without overflow, with the north ports passing. The last
  one reads -50.4 ps of setup (core reset into `u_slice0`), -45.4 ps in the
  miss arbiter and -418.8 ps of hold at FF on the record queue's edge gate
  clock net, 305 ps of wire at FF on the global routes. They leave
  `bank_credit` into the slices at -27.7 ps with its hold at +16.4 ps: the
  slice takes the credit at 663 ps, which leaves the top 50 ps, while the
  top's pin and port buffer take 41 ps and its 500 ps clock to the slices
  carries 5% of derate that the input delay's reference register does not
  get back. `u_desc` into `u_slice0/req_data[178]` reads -22.5 ps. Hard
  channel blockages made the global-route stage's legalizer stop on
  repeaters along a channel, and were taken out.
- Flat timing, clock slew and skew across levels have read only the old
  databases.
- The workload rate of 0.75 is promised for the defined workload only: with
  8-byte texels and its layer bases the block gives 0.386 quads a cycle,
  and its first frame from empty banks 0.404 at 200-cycle fills (0.731 at
  20), because bank and set use byte address bits 16:7 only. Design review
  R10 (cold region) is open, and no run reports the wait-buffer occupancy.
- B0: `tex_slice` is signed off; no B0 of `tex_desc` or the top, since
  neither has a final A0 database of its current RTL, and no release.
