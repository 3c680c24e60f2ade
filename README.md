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

![tex_desc placed](runs/tex_desc_place.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow to
placement exist for every level. No level is routed yet, so no `signoff run`
of a whole level has been made, and the figures below are from placement.

## Targets and measured results

Figures are from the RTL and testbench of commit dfa5640, which later
commits leave unchanged, and from the placements of the two partitions with
the flow settings of the commit that added this table (runs/README.rst,
the last two rows). Run records are in runs/.

| target | limit | measured | status |
|---|---|---|---|
| sustained two-view workload | at least 0.75 quads a cycle | 0.808 | met (bench, `case=workload`) |
| quads in distinct banks | 1.0 quad a cycle | 1.0 | met (`case=peak`) |
| hit latency, quad in to first request | at most 14 cycles | 14 | met (`case=hits`) |
| credit latency | at most 4 cycles | 2 | met (`case=hits`) |
| setup at SS after placement, `tex_desc` | -47 ps (5% of 943) | -45.5 ps, TNS -154 ps | met at placement; not routed |
| setup at SS after placement, `tex_slice` | -47 ps | -2.8 ps, TNS -9.6 ps | met at placement; not routed |
| setup at SS after placement, `pavia_tex` | -47 ps | -569 ps, TNS -62,238 ps, 103 unconstrained endpoints | open: placed for wire length only, because timing- and routability-driven placement diverged (GPL-0305) |
| hold at FF (5 ps uncertainty) | 0 ps | -14.4 ps (`tex_desc`), -0.4 ps (`tex_slice`) before any hold repair | open: repaired after the clock tree |
| utilization, `tex_slice` | 54% | 52.8% placed | on track; final database not built |
| utilization, `tex_desc` | 52% | 51.5% placed | on track; final database not built |
| SLVT cells | at most 35% | 4.8% (`tex_desc`), 2.5% (`tex_slice`) | met at placement |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | met (commit dfa5640) |
| cells | about 114,000 | about 265,000 (88,111 + 4 x 45,737 + 12,570 synthesized) | estimate corrected in the plan, section Size |
| max transition, skew, clock slew, IR drop, DRC, LVS, antennas | see the limits files | not measured | open: no level has a clock tree or routing |
| outline 1.4:1, channels 10 um | | top die 266.0 x 395.6 um (1.49) | open: outline not frozen |
| coverage 90% | from RTL freeze | not run | open: RTL not frozen |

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
make floorplan-check    # the floorplan and scan targets on the placed levels
make model              # Murphi models of the miss protocol
make signoff-scripts    # the project's own checks (flat timing, clock slew, skew, hold buffers, SLVT, utilization, scan shift)
```

Build output goes to build/. A level restarts from the stage whose inputs
changed in content.

## Test

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench` on every level, the mutants of the top, the flow through
global placement of `tex_desc`, `signoff run --early` on every level and the
floorplan check, and ends with a line `N passed, N failed`.

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst), Murphi models of the miss protocol and the bank
  pipeline (`make model`, both pass).
- RTL of every level at full size; `MISS_ENTRIES` = 12, the smallest size
  that meets the workload rate (runs/miss_entries.rst).
- Testbench with twelve runs, all passing, with every figure printed;
  mutants pass and run in CI.
- Synthesis, floorplan, scan swap and placement of `tex_desc` and
  `tex_slice` within 5% of the period at SS.

Open (signoff/pending lists what the `signoff` runs see):

- The top: placed for wire length only (timing-driven placement diverged,
  GPL-0305), -569 ps at SS on the 32-bit stall counters and the texel-record
  outputs, and 103 unconstrained endpoints (register-port capture registers,
  scan outputs, part of ``bank_data``) that its floorplan check fails on.
- Hold repair, scan stitching, clock trees, routing, GDS and every check
  that needs them; no whole `signoff run` has been made, so nothing is
  signed off. The project's own sign-off scripts exist (`make
  signoff-scripts`) but have run only on placed databases and synthesized
  netlists.
- The four-state Icarus run (`make -C tests/four_state four-state`) passes
  but is not yet part of CI or `make signoff`.
- Two mutants survive that the tests should catch (`line_flags.sv` valid
  reset in one bank, fill way compare); one (`descriptor_memory.sv` `fresh`)
  has no test that can reach it; see doc/verification.rst.
- The cell count is far above the 114,000 estimate, and the die will be
  larger than the plan's 220 x 310 um.
