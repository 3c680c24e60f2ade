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

**Status: not signed off.** No level passes sign-off yet. `tex_slice` was
rebuilt on a core sized for its 54% after the ECO stage (growth 1.38): its
utilization now passes (53.47%), and its seventh `signoff run` fails by
11.9 ps of setup on request inputs, 16.9 ps on `req_ready[2]` and 3.1 ps of
hold on one scan-shift path, with 5 pins over the slew limit (up to
151.9 ps) open; DRC, LVS, routing and IR pass (runs/slice_route.rst,
section Growth 1.38). `tex_desc` took a third RTL change (grant counts
registered in the windows, 35 skid select copies, register copies for the
accept) and the fixes of a fourth review round (the copies were merged by
synthesis, and `evt_lines` wrapped 16 requests to 0, now 5 bits wide). Its
tree stage now joins a clock gate pin that the tree builder left open,
balances to the arrival of 99.5% of the register pins and joins the SRAMs
after the balancing. At global route it is worse than before the change
(runs/desc_skid_groups.rst), it was not routed, and its sign-off figures
below are still those of the routed database of the RTL before the request
windows. The top was not rebuilt, since it needs both partitions' final
views; its sign-off figures are those of its second run, on the old
partitions. The B0 stage is in the repository (eco/, doc/eco.rst). Run on
the seventh A0 database of `tex_slice`, it changed 0.75% of the cells, met
hold at 10 ps and kept the frozen tree, placement and pins, and its
sign-off fails on one routing marker and on the setup that A0 left open
(runs/b0_slice_trial.rst). No B0 level is signed off.

## Targets and measured results

Function figures are from the bench on the RTL of commit 3b88dce. Layout
figures name their run; the records are in runs/ and the table of runs in
runs/README.rst. Sign-off figures come from `signoff run --record`
(runs/signoff.csv): `tex_slice` on its ECO database made by the flow of
commit bb0a67e at growth 1.38 (seventh run), `tex_desc` on its routed
database of the flow and RTL of commit a2bc030, the top on its ECO database
of commit 4973c05 with the partitions of that time. Probe figures (global
route, no detailed route) are marked so.

| target | limit | measured | status |
|---|---|---|---|
| sustained two-view workload | at least 0.75 quads a cycle | 0.808 | met (bench, `case=workload`) |
| quads in distinct banks | 1.0 quad a cycle | 1.0 | met (`case=peak`) |
| hit latency, quad in to first request | at most 14 cycles | 14 | met (`case=hits`) |
| credit latency | at most 4 cycles | 2 | met (`case=hits`) |
| setup at SS, `tex_slice` | 0 ps | -11.9 ps on 11 request inputs; -16.9 ps on `req_ready[2]` (seventh sign-off); -2.6 ps and -0.9 ps in the sixth at growth 1.36 | open (runs/slice_route.rst, section Growth 1.38) |
| hold, `tex_slice` | 0 ps | -3.1 ps at FF on one scan-shift path (seventh sign-off); met in the sixth | open |
| setup at SS, `tex_desc` | 0 ps | -182.0 ps on 558 request outputs, -128.5 ps on 675 stall paths (sign-off, old RTL); -128.7 ps at global route of efaf9f9, -219.3 ps at global route of 3b88dce (probes) | open (runs/desc_windows.rst, runs/desc_skid_groups.rst) |
| hold, `tex_desc` | 0 ps | -15.9 ps at FF on 33 scan-shift paths (sign-off, old RTL); -13.9 ps at global route of 3b88dce (probe) | open |
| setup at SS, `pavia_tex` | 0 ps | -140.1 ps on two scan hops, -108.1 ps on `u_slice0` request inputs from `tex_desc`, -23.0 ps on two `miss_data` outputs (second sign-off); scan hops +493.3 ps at global route with the new chain order (probe) | open (runs/top_route.rst, runs/top_scan_ir.rst) |
| hold at FF, `pavia_tex` | 0 ps | -6.6 ps on 4 record queue registers (second sign-off) | open |
| max transition, data | 100 ps | `tex_slice` 151.9 ps on 5 pins after the ECO stage's reroute (seventh sign-off); `tex_desc` 173.6 ps on 1,244 pins (old RTL); top 1.06 ns on 133 partition `scan_in` pins (second sign-off), 77.3 ps with the scan nets repeated (probe) | open |
| clock slew | 60 ps | `tex_slice` passes; `tex_desc` 83.0 ps at TT (old RTL), 65.8 ps on its SRAM clock buffers' inputs at global route on the new RTL (probe); top 63.4 ps at TT on one pin | open for `tex_desc` and the top |
| port skew | sign-off's bound | `tex_slice` passes; `tex_desc` 128.9 ps on 34 `cfg_data_q` registers (old RTL) | open for `tex_desc` |
| DRC, LVS, routing, antennas | no marker | 0 DRC markers, 0 router violations and LVS clean at every routed level (sign-off) | met on the routed databases |
| static IR drop | 1.5% a level | partitions pass; top 2.00% on VDD, 1.80% on VSS at `u_slice3` (second sign-off), 0.57% and 0.54% with the M7 pair over the slices (own static run on the old database, runs/top_scan_ir.rst) | open at the top |
| hold buffers | under 10% of cell area | 4.07% `tex_slice`, 4.83% `tex_desc` (old RTL), 1.98% top (own script) | met |
| SLVT cells | at most 35% | 4.18% `tex_slice`, 4.10% `tex_desc` (old RTL), 1.33% top (own script) | met |
| utilization, `tex_slice` | 54% | 53.47% after the ECO stage (own script, seventh run's database) | met |
| utilization, `tex_desc` | 52% | 53.76% routed (old RTL); 57.9% at global route of 3b88dce, whose core is capped by the die goal | open |
| die area | 16,100 / 32,800 / 118,700 um2 | `tex_slice` 15,835 (sign-off); `tex_desc` 32,706 on the outline of 3b88dce (floorplan), 30,499 routed (old RTL); top 108,909 (old partitions) | met |
| mutants | sign-off's bars | top 28 of 30 and 19 of 20 on 3b88dce; `tex_desc` 30 of 30 and 20 of 20 on efaf9f9; every survivor has a test or a proof (doc/verification.rst) | met |
| coverage | 90% of lines and branches | top 99.78% of lines, 99.48% of branches; partitions 100% | met, in CI |
| cells | about 114,000 | about 272,000 synthesized | estimate corrected in the plan, section Size |
| skew | 80 ps in a partition, 100 ps across levels | 169.2 ps in `u_desc` (flat, old RTL); 58.7 ps of register arrivals in `tex_desc` at global route on the new RTL (probe) | open until flat timing reads the new levels |
| flat timing | 0 ps | setup -143.5 ps, hold -15.9 ps, no driver with a load left without parasitics (levels' last sign-off inputs, runs/flat_annotation.rst) | open |
| CI wall time | 20 minutes | 19 min 55 s on a clean clone of commit 8ab5a8a and 19 min 30 s on 688cf9a, each with other runs beside it (doc/verification.rst) | met, not timed alone |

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
make final              # stitch, clock tree, routing, ECO stage, fill, extraction and GDS of every level
make abstract           # LEF and Liberty (SS, TT, FF) of the partitions from their final databases
make views              # hand-off views of every level under build/views/a0 and build/views/b0 (doc/integration.rst)
make floorplan-check    # the floorplan and scan targets on the placed levels
make model              # Murphi models of the miss protocol
make formal             # SBY proofs of the mutants that no port shows
make signoff            # everything above, then `signoff run` on every level and the project's own scripts
make b0                 # B0 timing ECO of every level from its routed A0 database (doc/eco.rst)
```

Single stages go by `STAGE-LEVEL` (`cts-tex_slice`, `route-tex_desc`,
...). Build output goes to build/. A stage reruns when the content of its
inputs, scripts or settings changes, not their dates.

## Test

The test command is `bash .ci/run`. It runs, in six lanes side by side,
`signoff run --only lock,design,bench` and `--only coverage` on every
level, the mutants of the top, the four-state run and its self-test, the
SBY proofs (`make formal`), the placement of `tex_desc` (without setup
repair after global placement) with its floorplan and chain checks, the
synthesis of the other levels, and `signoff run --early` on every level.
It ends with a line `N passed, N failed`.

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table with
  four rounds (doc/design_review.rst), Murphi models (`make model`).
- RTL of every level at full size; `tex_desc` restructured after the RTL
  freeze (request windows, stall copies, clock gates by register group,
  listed in doc/plan.rst, section RTL freeze), both benches with the same
  figures, mutants and coverage passing.
- Every survivor of the mutant draws has a test or an SBY proof
  (`make formal`, doc/verification.rst).
- Every level through the whole flow to GDS at least once, with whole
  `signoff run`s recorded; DRC, LVS and routing pass on every routed
  database.
- The partitions' outlines sized from their final cell areas within the die
  goals; `tex_slice` meets its 54% after its ECO stage (53.47%).
- The tree stage joins a clock gate pin that the tree builder left open and
  stops on an open register clock pin; the leaf balancing stops on a leaf
  without arrival (seen to fail on the database with the open pin,
  runs/desc_skid_groups.rst).
- The top's scan chains ordered through their clock leaves after the tree,
  its partition scan nets repeated, and an M7 pair over block middles, all
  in the flow and judged at global route (runs/top_scan_ir.rst).
- Flat timing reads parasitics on every driver with a load
  (runs/flat_annotation.rst).
- Hand-off views of every level by `make views` (doc/integration.rst).
- CI runs in six lanes side by side: 16 passed, 0 failed in 19 min 55 s
  on a clean clone of 8ab5a8a.
- The B0 stage (eco/, doc/eco.rst): repair of slew to 80 ps and hold with
  10 ps of uncertainty on the routed A0 database with the A0 cells locked,
  routing of the changed nets only, in rounds, among the kept wires; the
  count of changed cells (fails over 3%, and fails on a copy with 5.97%
  moved); B0 sign-off configurations (signoff/b0/).

Open (signoff/pending lists each miss of a sign-off run and of the own
scripts with its figure):

- `tex_slice`: setup misses by 11.9 ps on 11 request inputs and by 16.9 ps
  on `req_ready[2]`, hold by 3.1 ps on one scan-shift path, and 5 pins reach
  151.9 ps after the ECO stage's reroute (seventh sign-off). `req_ready` has
  110 ps of budget for the QN-only scan flop, an inverter and two buffers; a
  register of its own for the port would remove one buffer, which is an RTL
  change not made. The sixth run, at growth 1.36, missed by 2.6 and 0.9 ps
  but over 54% (runs/slice_route.rst).
- `tex_desc`: not routed on its new RTL. At global route of 3b88dce it
  reads -219.3 ps of setup and -13.9 ps of hold (runs/desc_skid_groups.rst),
  worse than the -128.7 ps of efaf9f9: the skid select copies into window 0
  launch 95 ps after their capture registers once the clock wires are
  routed, and each copy still drives three buffer levels, since synthesis
  folds the select into the compaction. Its utilization is over
  52%, since the die goal caps its core. Its sign-off figures are those of
  the old routed database.
- The top: not rebuilt around the new partitions. Its second sign-off run
  leaves setup, hold, scan-net slew, IR drop and one clock pin open; the
  fixes of the scan order, scan nets and grid wait for that rebuild.
- Flat timing, clock slew and skew across levels have read only the old
  databases.
- B0 of `tex_slice` on its seventh A0 database: SIGNOFF FAIL on routing
  (one corner gap on M3 left after eight route rounds) and slack (setup
  -19.3 ps on request inputs, -18.1 ps on `req_ready[2]`; hold met at 10 ps
  of uncertainty), with 10 clock-net pins at up to 86.2 ps open; DRC, LVS,
  frozen and equivalence pass, 0.75% of the cells changed
  (runs/b0_slice_trial.rst). B0 has no pending keys of its own, so the
  level's rows apply to it. No B0 of `tex_desc`
  or the top, no B0 views, no release, and `make signoff` does not run
  B0 yet.
- Bench case `all_banks` (R21) runs by hand only: the bench's run list is
  at sign-off's limit of twelve runs.
