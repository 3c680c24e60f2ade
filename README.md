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
has been through one whole `signoff run` (SIGNOFF FAIL; its misses stand in
signoff/pending). `tex_desc` has its clock tree and stops at global routing,
which is still congested. The top is placed and closed at placement, but
not yet routed. The RTL is frozen (doc/plan.rst, section RTL freeze).

## Targets and measured results

Function figures are from the bench on the RTL of commit c4f66cb. Layout
figures name their run; the run records are in runs/ and the table of runs
in runs/README.rst. Figures of `tex_slice` are from its routed, extracted
database and the sign-off run recorded in runs/signoff.csv (flow of commit
c4f66cb with the changes of the commit that added this table, before the
tie-cell fix, which is not yet rerun).

| target | limit | measured | status |
|---|---|---|---|
| sustained two-view workload | at least 0.75 quads a cycle | 0.808 | met (bench, `case=workload`) |
| quads in distinct banks | 1.0 quad a cycle | 1.0 | met (`case=peak`) |
| hit latency, quad in to first request | at most 14 cycles | 14 | met (`case=hits`) |
| credit latency | at most 4 cycles | 2 | met (`case=hits`) |
| setup at SS, `tex_slice` routed | 0 ps | -17.0 ps (sign-off), 22 of 17,962 endpoints | open: port paths (runs/slice_route.rst) |
| hold at SS, TT, FF, `tex_slice` routed | 0 ps | -21.4 ps at FF, 238 endpoints | open: input-port window under OCV |
| setup at SS, `tex_desc` after its tree | 0 ps | -71.6 ps (clock-gate enable of the remainder unit) | open: not routed |
| setup at SS, `pavia_tex` placed | -47 ps at placement | +26.4 ps, TNS 0 | met at placement (runs/top_placement.rst) |
| max transition, data | 100 ps | 1.247 ns on 244 pins of one tie net, `tex_slice` | open: tie fan-out fixed in the flow, not rerun |
| clock slew | 60 ps | 78.0 ps at TT on 33 clock pins, `tex_slice`; SS and FF met | open |
| DRC, LVS, routing, antennas | no marker | 0, `tex_slice` | met for `tex_slice` |
| static IR drop | 1.5% a partition | `tex_slice` passes (sign-off `ir`) | met for `tex_slice` |
| hold buffers | under 10% of cell area | 3.2%, `tex_slice` | met for `tex_slice` |
| SLVT cells | at most 35% | 4.1%, `tex_slice` | met for `tex_slice` |
| utilization, `tex_slice` | 54% | 58.2% routed | open: tree, port and hold buffers |
| utilization, `tex_desc` | 52% | 51.5% placed | open: not routed |
| mutants | 26 of 30, 14 of 20 in control | top: 27 of 30, 19 of 20 | met |
| coverage | 90% of lines and branches | 99.8% and 99.4% (top), 100% and 100% (partitions) | met, in CI |
| cells | about 114,000 | about 265,000 synthesized | estimate corrected in the plan, section Size |
| skew, flat timing | 80 ps in a partition, 100 ps across levels | not measured | open: needs every level routed |
| outline 1.4:1, channels 10 um | | top die 266.0 x 395.6 um (1.49:1), channels 9.8 um | placed; outline not locked |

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
  designed floorplan (the top at +26.4 ps, timing-driven).
- Scan chains stitched by location at every level; the shift simulation
  passes through all 23 chains.
- `tex_slice` through the whole flow to GDS, and one whole `signoff run`.

Open (signoff/pending lists each miss with its figure):

- `tex_slice`: port setup and hold under OCV, the tie-net slew (fixed in
  the flow, not rerun), 33 clock pins over 60 ps at TT, utilization 58.2%.
- `tex_desc`: global routing does not clear its overflow (congestion at
  the SRAM faces and in the logic column), and its tree leaves -71.6 ps on
  clock-gate enables. Not routed, so no GDS, views or sign-off run.
- The top: not routed, because it needs the final views of both partitions.
  Its clock-tree script (flow/pnr/top_clock.tcl, sourced by the tree stage
  for the top only) is not in the repository yet, so `make final` and `make
  signoff` stop at the top's tree stage. No `signoff run` of the top, and no
  flat timing or skew across levels.
- B0 is not started.
