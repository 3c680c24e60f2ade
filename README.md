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

**Status: not signed off.** `tex_slice` is routed with zero DRC markers and
its second whole `signoff run` gives SIGNOFF OPEN (slack, electrical; each
miss stands in signoff/pending). `tex_desc` is routed to GDS with zero DRC
markers after its SRAMs moved to the west corners, at -189.5 ps of setup,
but has had no `signoff run` yet. The top reaches global routing
with no overflow and -0.4 ps of setup, but its detailed route does not
converge yet. The RTL is frozen (doc/plan.rst, section RTL freeze), with one
change since, listed there.

## Targets and measured results

Function figures are from the bench on the RTL of commit a2bc030. Layout
figures name their run; the run records are in runs/ and the table of runs
in runs/README.rst. All layout figures below come from the scripts of
commit a2bc030. `tex_slice` figures are from its routed, extracted database
and the sign-off run recorded in runs/signoff.csv; `tex_desc` figures from
its routed database and the flow's extracted stage report; top figures from
its global-route stage report.

| target | limit | measured | status |
|---|---|---|---|
| sustained two-view workload | at least 0.75 quads a cycle | 0.808 | met (bench, `case=workload`) |
| quads in distinct banks | 1.0 quad a cycle | 1.0 | met (`case=peak`) |
| hit latency, quad in to first request | at most 14 cycles | 14 | met (`case=hits`) |
| credit latency | at most 4 cycles | 2 | met (`case=hits`) |
| setup at SS, `tex_slice` routed | 0 ps | -15.7 ps (sign-off), 19 request inputs; -12.1 ps on 3 `req_ready` outputs | open (runs/slice_route.rst) |
| hold at FF, `tex_slice` routed | 0 ps | -3.5 ps, 8 scan-shift endpoints | open: no repair on the routed database yet |
| setup at SS, `tex_desc` routed | 0 ps | -189.5 ps, TNS -70,306 ps (grant to `req_data`, flow's extracted report); hold -15.9 ps at FF | open (runs/desc_route.rst) |
| setup at SS, `pavia_tex` global route | 0 ps | -0.4 ps; hold -29.2 ps at FF on `texel_credit` | open (runs/top_route.rst) |
| max transition, data | 100 ps | 164.7 ps on 57 pins at SS, `tex_slice` routed | open: no repair on the routed database yet |
| clock slew | 60 ps | `tex_slice` passes at SS, TT and FF (sign-off `clocks`) | met for `tex_slice` |
| DRC, LVS, routing, antennas | no marker | 0, `tex_slice` (sign-off); `tex_desc` routed with 0 router violations and 0 antenna violations, not yet through sign-off | met for `tex_slice` |
| static IR drop | 1.5% a partition | `tex_slice` passes (sign-off `ir`) | met for `tex_slice` |
| hold buffers | under 10% of cell area | 2.90% `tex_slice` (2,851 buffers), 4.83% `tex_desc` (7,592), own script on the final databases | met for both partitions |
| SLVT cells | at most 35% | 4.09% `tex_slice`, 4.10% `tex_desc` (own script) | met for both partitions |
| utilization, `tex_slice` | 54% | 58.14% routed (own script) | open: tree, port and hold buffers |
| utilization, `tex_desc` | 52% | 53.76% routed (own script) | open: hold, tree and port buffers |
| mutants | 26 of 30, 14 of 20 in control | top: 27 of 30, 19 of 20 | met |
| coverage | 90% of lines and branches | top 2 of 481 points uncovered; partitions 100% | met, in CI |
| cells | about 114,000 | about 265,000 synthesized | estimate corrected in the plan, section Size |
| skew, flat timing | 80 ps in a partition, 100 ps across levels | not measured | open: needs every level routed |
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
make final              # stitch, clock tree, routing, fill, extraction and GDS of every level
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
- Scan chains stitched by location at every level; the shift simulation
  passes through all 23 chains, on the top's latest stitch too.
- `tex_slice` through the whole flow to GDS and its views, and a whole
  `signoff run` recorded (SIGNOFF OPEN).
- `tex_desc` through the whole flow to GDS with zero DRC markers from the
  router.
- Global routing of every level without overflow.

Open (signoff/pending lists each miss of a sign-off run with its figure):

- `tex_slice`: 19 request inputs and 3 `req_ready` outputs miss setup by up
  to 15.7 ps, 8 scan-shift paths miss hold by 3.5 ps, 57 pins exceed the
  data slew limit after detailed routing, utilization 58.1%. The next step
  is a repair stage on the routed, extracted database.
- `tex_desc`: routed with 0 router violations and GDS written, but no
  timing views and no `signoff run` yet. The flow's extracted report reads
  -189.5 ps of setup on the grant-to-request paths and -15.9 ps of hold;
  utilization 53.76% against 52% (runs/desc_route.rst). Its
  global route reads -127.4 ps on the grant-to-request paths. It
  synthesizes to 70,052 cells, over sign-off's bound of 1.5 times the
  locked 44,000, so its `size` check will fail.
- The top: detailed routing stopped in its second pass with 13,157
  violations (cells crowd to 0.81 to 0.88 in the spine beside `u_slice0` and
  in the north strip, and 3,109 of 3,311 hold buffers sit on scan paths). No
  `signoff run` of the top, and no flat timing or skew across levels.
- B0 is not started.
