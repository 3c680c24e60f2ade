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

![tex_slice routed](runs/tex_slice_route.png)

**Status: not signed off.** Every level is routed to GDS and judged by
whole `signoff run`s. `tex_slice` gives SIGNOFF OPEN with only setup open
(-5.7 ps on 6 request inputs, -7.0 ps on 3 `req_ready` outputs).
`tex_desc` gives SIGNOFF OPEN with -182.0 ps of setup on its
grant-to-request paths, hold, port skew, clock and data slew open; its
ECO stage repaired the estimate from -194.8 to -24.1 ps but has not yet
written a database. The top went through its ECO stage, which built its
supply grid again as one piece fed over 26 M7 pin straps a net and
repaired its scan hops from -260.4 to -140.1 ps; its second `signoff run`
passes grid, macros, structure, crossings, equivalence, bench, routing
and power, and leaves setup, hold, scan-net slew, IR drop (2.00% for its
1.5% share) and one clock pin open (runs/top_route.rst). Flat timing,
clock slew and skew run and fail on `tex_desc`'s tree and the top's scan
hops (runs/flat_timing.rst). The RTL is frozen (doc/plan.rst, section RTL
freeze), with one change since, listed there.

## Targets and measured results

Function figures are from the bench on the RTL of commit a2bc030, whose
RTL is unchanged since. Layout figures name their run; the run records are
in runs/ and the table of runs in runs/README.rst. Sign-off figures come
from the `signoff run --record` of each level (runs/signoff.csv):
`tex_slice` on its ECO database of commit 4933aeb, `tex_desc` on its
routed database of the flow of commit a2bc030, and the top on its ECO
database made by the scripts of this commit from its routed database of
commit 6c82c72. Flat figures are from the levels' databases before the
top's ECO stage.

| target | limit | measured | status |
|---|---|---|---|
| sustained two-view workload | at least 0.75 quads a cycle | 0.808 | met (bench, `case=workload`) |
| quads in distinct banks | 1.0 quad a cycle | 1.0 | met (`case=peak`) |
| hit latency, quad in to first request | at most 14 cycles | 14 | met (`case=hits`) |
| credit latency | at most 4 cycles | 2 | met (`case=hits`) |
| setup at SS, `tex_slice` | 0 ps | -5.7 ps on 6 request inputs; -7.0 ps on 3 `req_ready` outputs (sign-off) | open (runs/slice_route.rst) |
| hold, `tex_slice` | 0 ps | +3.9 ps (sign-off) | met |
| setup at SS, `tex_desc` | 0 ps | -182.0 ps on 558 request outputs, -128.5 ps on 675 stall paths (sign-off) | open (runs/desc_route.rst) |
| hold, `tex_desc` | 0 ps | -15.9 ps at FF on 33 scan-shift paths (sign-off) | open |
| setup at SS, `pavia_tex` | 0 ps | -140.1 ps on two scan hops between distant clock leaves; -108.1 ps on `u_slice0` request inputs that `tex_desc` drives late; -23.0 ps on two `miss_data` outputs (second sign-off) | open (runs/top_route.rst) |
| hold at FF, `pavia_tex` | 0 ps | -6.6 ps on 4 record queue registers (second sign-off) | open |
| max transition, data | 100 ps | `tex_slice` passes; `tex_desc` 173.6 ps on 1,244 pins; top 1.06 ns on 133 partition `scan_in` pins (sign-off) | open for `tex_desc` and the top |
| clock slew | 60 ps | `tex_slice` passes; `tex_desc` 83.0 ps at TT on one pin; top 63.4 ps at TT on one pin (sign-off `clocks`); flat 173.6 ps in `tex_desc`'s tree (runs/flat_timing.rst) | open for `tex_desc` and the top |
| port skew | sign-off's bound | `tex_slice` passes; `tex_desc` 128.9 ps on 34 `cfg_data_q` registers | open for `tex_desc` |
| DRC, LVS, routing, antennas | no marker | 0 DRC markers, 0 router violations and LVS clean at every level, the top on its ECO database with the rebuilt grid (sign-off) | met |
| static IR drop | 1.5% a level | both partitions pass; top 2.00% on VDD, 1.80% on VSS at `u_slice3` (second sign-off) | open at the top |
| hold buffers | under 10% of cell area | 3.05% `tex_slice` (3,007 buffers), 4.83% `tex_desc` (7,592), 1.98% top before its ECO stage (822), own script on the final databases | met at every level |
| SLVT cells | at most 35% | 4.14% `tex_slice`, 4.10% `tex_desc`, 1.33% top (own script) | met at every level |
| utilization, `tex_slice` | 54% | 58.30% routed (own script) | open: tree, port and hold buffers |
| utilization, `tex_desc` | 52% | 53.76% routed (own script) | open: hold, tree and port buffers |
| mutants | 85% of all, 70% in control (sign-off's bars) | top: 27 of 30, 19 of 20; `tex_desc`: 29 of 30, 18 of 20; `tex_slice` passes | met |
| coverage | 90% of lines and branches | top 2 of 481 points uncovered; partitions 100% | met, in CI |
| cells | about 114,000 | about 265,000 synthesized | estimate corrected in the plan, section Size |
| skew, flat timing | 80 ps in a partition, 100 ps across levels | 169.2 ps in `u_desc` and across levels at SS; slices 66.6 ps, top 53.9 ps (runs/flat_timing.rst) | open: `tex_desc`'s tree |
| outline 1.4:1, channels 10 um | | top die 275.3 x 395.6 um (1.437:1), 7 channels at most 10.04 um (own script, final top) | met; outline not locked |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/ (package, SRAM, clock-gate and synchronizer wrappers), desc/, slice/, top/ |
| models/ | behavioural models of the SRAM macros with their LEF pins |
| model/ | Python reference model |
| tb/, tests/ | self-checking top-level testbench, vectors written by tests/gen_cases.py, four-state run, bad inputs of the own checks |
| formal/ | Murphi models of the miss protocol and the bank pipeline (`make model`) |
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
make floorplan-check    # the floorplan and scan targets on the placed levels
make model              # Murphi models of the miss protocol
make signoff            # everything above, then `signoff run` on every level and the project's own scripts
```

Single stages go by `STAGE-LEVEL` (`cts-tex_slice`, `route-tex_desc`,
...). Build output goes to build/. A stage reruns when the content of its
inputs, scripts or settings changes, not their dates.

## Test

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench` and `--only coverage` on every level, the mutants of the
top, the four-state run and its self-test, the flow through global
placement and scan stitching of `tex_desc` with its floorplan and chain
checks, the stitcher's self-test, `signoff run --early` on every level, and
ends with a line `N passed, N failed`.

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst), Murphi models (`make model`, both pass).
- RTL of every level at full size, frozen; `MISS_ENTRIES` = 12.
- Testbench with twelve runs, all passing; mutants and coverage pass and run
  in CI; the four-state run is in CI and `make signoff`.
- Every level synthesized and placed within 5% of the period at SS on its
  designed floorplan.
- Scan chains stitched by location at every level, and the top's chains
  reordered by clock leaf after its tree; the shift simulation passes
  through all 23 chains on the stitched netlists.
- Every level through the whole flow to GDS, each with a whole `signoff
  run` recorded: `tex_slice` OPEN (only setup, by 7 ps at most),
  `tex_desc` OPEN, the top FAIL (runs/top_route.rst, section Sign-off
  run). DRC and routing pass at every level.
- An ECO stage that repairs slew, hold and setup on the extracted routes
  and routes the level again (doc/floorplan.rst, section Repair on the
  routed database); it gave `tex_slice` and the top their databases.
- The top's constant outputs and register-port crossings are listed by
  their netlist names; structure and crossings pass at the top.
- Flat timing, clock slew and skew across the levels run under
  `make signoff` (runs/flat_timing.rst).

Open (signoff/pending lists each miss of a sign-off run and of the own
scripts with its figure):

- `tex_slice`: 6 request inputs and 3 `req_ready` outputs miss setup by up
  to 7.0 ps; utilization 58.3%.
- `tex_desc`: the grant-to-request paths miss by 182 ps, since the
  crossbar muxes sit by the scheduler at the south end and their outputs
  cross up to 265 um to the request pins, and the registered stall misses
  by 129 ps across the partition. Its tree hangs each gated branch's leaf
  buffers on 100 to 130 um of M3 to M5, which gives 174 ps of slew and
  169 ps of skew. The `cfg_data_q` port registers are clocked 129 ps after
  the mean, 33 scan-shift paths miss hold by up to 15.9 ps, and
  utilization is 53.76%. Its ECO stage repaired setup to an estimated
  -24.1 ps and routed to 0 violations, but the run stopped before writing
  its database (the script was edited while it ran), and the next one was
  ended by the machine running out of memory (runs/desc_route.rst).
- The top: after its ECO stage (0 router violations after 25 passes, 4
  hours 9 minutes on 8 threads) the scan hops still miss by 140.1 ps and
  the `u_slice0` request inputs by 108.1 ps (`tex_desc`'s outputs), two
  `miss_data` outputs by 23.0 ps and 4 registers hold by 6.6 ps. The
  partitions' `scan_in` nets are do-not-touch block nets and keep up to
  1.06 ns of slew. The static drop is 2.00% against its 1.5% share, at
  `u_slice3`, not yet traced along its path. The new grid's effect on
  the spine's congestion at a full rebuild is not settled.
- B0 is not started.
