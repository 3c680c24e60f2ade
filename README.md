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

Figures are from commit FIGURE_COMMIT unless a row names another run. The run
records are in runs/.

TARGET_TABLE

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

OPEN_LIST
