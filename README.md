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

**Status: not signed off.** Both partitions are routed to GDS with zero DRC
markers and judged by whole `signoff run`s. `tex_slice`, repaired on its
routed database by the ECO stage, misses only setup on 6 request inputs
(-5.7 ps) and 3 `req_ready` outputs (-7.0 ps). `tex_desc` gives SIGNOFF
OPEN with -182.0 ps of setup on its grant-to-request paths, port skew,
clock and data slew open. The top reaches global routing with no overflow
against the partitions' final views, and is routed with zero router
violations and written to GDS (-108.3 ps of setup on the `u_slice0`
request inputs that `tex_desc` drives late, -3.4 ps of hold), but it has
had no `signoff run` and no flat timing yet. The
RTL is frozen (doc/plan.rst, section RTL freeze), with one change since,
listed there.

## Targets and measured results

Function figures are from the bench on the RTL of commit a2bc030, whose
RTL is unchanged since. Layout figures name their run; the run records are
in runs/ and the table of runs in runs/README.rst. Partition figures come
from the `signoff run --record` of each partition (runs/signoff.csv) on
databases built by the scripts of this commit, `tex_desc` with the flow of
commit a2bc030 before the final stage's net renaming, which renamed none
of its nets. Top figures come from its final, extracted stage report (scripts of
this commit).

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
| setup at SS, `pavia_tex` routed | 0 ps | -108.3 ps on `u_slice0` request inputs that `tex_desc` drives late; -260.4 ps on two scan hops, timed at the core clock only in the flow (flow's extracted final report) | open (runs/top_route.rst) |
| hold at FF, `pavia_tex` routed | 0 ps | -3.4 ps (flow's extracted final report) | open |
| max transition, data | 100 ps | `tex_slice` passes; `tex_desc` 173.6 ps on 1,244 pins (sign-off) | open for `tex_desc` |
| clock slew | 60 ps | `tex_slice` passes at SS, TT and FF; `tex_desc` 83.0 ps at TT on one pin (sign-off `clocks`) | open for `tex_desc` |
| port skew | sign-off's bound | `tex_slice` passes; `tex_desc` 128.9 ps on 34 `cfg_data_q` registers | open for `tex_desc` |
| DRC, LVS, routing, antennas | no marker | 0 in both partitions (sign-off) | met for the partitions |
| static IR drop | 1.5% a partition | both partitions pass (sign-off `ir`) | met for the partitions |
| hold buffers | under 10% of cell area | 3.05% `tex_slice` (3,007 buffers), 4.83% `tex_desc` (7,592), own script on the final databases | met for both partitions |
| SLVT cells | at most 35% | 4.14% `tex_slice`, 4.10% `tex_desc` (own script) | met for both partitions |
| utilization, `tex_slice` | 54% | 58.30% routed (own script) | open: tree, port and hold buffers |
| utilization, `tex_desc` | 52% | 53.76% routed (own script) | open: hold, tree and port buffers |
| mutants | 85% of all, 70% in control (sign-off's bars) | top: 27 of 30, 19 of 20; `tex_desc`: 29 of 30, 18 of 20; `tex_slice` passes | met |
| coverage | 90% of lines and branches | top 2 of 481 points uncovered; partitions 100% | met, in CI |
| cells | about 114,000 | about 265,000 synthesized | estimate corrected in the plan, section Size |
| skew, flat timing | 80 ps in a partition, 100 ps across levels | not measured | open: needs the top routed |
| outline 1.4:1, channels 10 um | | top die 275.3 x 395.6 um (1.437:1), channels 9.8 um | placed; outline not locked |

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
- Both partitions through the whole flow to GDS and their views, each with
  whole `signoff run`s recorded: `tex_slice` after the ECO stage (only
  setup open, by 7 ps at most), `tex_desc` SIGNOFF OPEN.
- An ECO stage that repairs slew, hold and setup on the extracted routes of
  `tex_slice` and routes it again (runs/slice_route.rst).
- Global routing of every level without overflow, and detailed routing of
  every level with zero router violations.

Open (signoff/pending lists each miss of a sign-off run with its figure):

- `tex_slice`: 6 request inputs and 3 `req_ready` outputs miss setup by up
  to 7.0 ps; utilization 58.3%.
- `tex_desc`: the grant-to-request paths miss by 182 ps, since the
  crossbar muxes sit by the scheduler at the south end and their outputs
  cross up to 265 um to the request pins, and the registered stall misses
  by 129 ps across the partition. The coalescer's skid clock gate drives
  its gated net alone (174 ps of slew), the `cfg_data_q` port registers
  are clocked 129 ps after the mean, 33 scan-shift paths miss hold by up
  to 15.9 ps, and utilization is 53.76%. `tex_desc` has no ECO stage.
- The top: routed with 0 router violations after eight passes (2 hours 10
  minutes on 14 threads, runs/top_route.rst) and written to GDS, but no
  `signoff run` and no flat timing, skew or clock slew across levels yet.
  Its request inputs of `u_slice0` carry the late arrivals of `tex_desc`
  (-108.3 ps), and the flow's final report reads -3.4 ps of hold.
- B0 is not started.
