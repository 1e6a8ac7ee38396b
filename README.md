# Foix-ELX

Foix-ELX is the uplink e-link port group crossbar of a radiation-tolerant link concentrator, on IHP SG13G2. It packs the 32 uplink e-links, in eight groups of four ports, into the fields of a 256-bit frame and sends one 32-bit word per 140 MHz cycle to the FEC encoder. Each egress bit can take any frame bit, through selects held in two table sets of five 64x64 SRAMs with (40,32) SEC-DED correction on read. The tables are written and read back in-band over a byte stream on a 40 MHz slow-control clock, and a commit swaps the sets at a frame boundary under a triplicated, voted controller. The 80-bit downlink frame bus crosses the block in three register stages.

![placement of run 008: data column to the west, spine, check pair to the north-east, crossbar to the east](runs/placement.png)

The design is one flat level, `foix_elx`, so its sign-off timing is already flat timing.

## Targets and results

Figures name their run in `runs/` and come from commit 0bfe7d6 (the RTL) with the flow of commit 17d67a2 unless the row says otherwise. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates and 3% setup uncertainty, with scan flops and clock gates in. Placement and tree figures use placement or global-route parasitics, not extracted ones.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` at placement | 7.142 ns, WNS no worse than -0.36 ns (5%) | WNS -0.29 ns, TNS -0.30 ns, chains stitched, test inputs free | 016 |
| `clk_core` after the clock tree and repair | 7.142 ns | WNS 0.00 ns, hold +0.10 ns at the fast corner | 014 |
| `clk_sc` | 25 ns | no violating endpoint | 014 |
| cells | about 30,000 | 30,119 at the first synthesis (26,630 logic, 3,474 buffers, 5 ties, 10 macros); 28,807 now (25,513 logic, 3,279 buffers, 3,063 flops) | 000, 011 |
| SRAMs | ten 64x64 | ten `RM_IHPSG13_1P_64x64_c2_bm_bist` | |
| payload rate | 32 bits per cycle | 32 | bench run `workload` |
| latency, last ingress cycle to first egress word | at most 5 cycles, every mapping | 2 cycles, checked on every word | bench, every run |
| outline | about 1.6:1 from 45% | die 1,795.68 x 1,130.22 um (1.59:1), core 1,775.52 x 1,107.54 um | 008 |
| utilization | 45% at the start | 49.3% at placement, 52.2% after the tree | 014 |
| global route | no overflow | 3,058 units over the data column | 015 |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 at placement (floorplan check) | 016 |
| scan | eight chains, seven on `clk_core`, one on `clk_sc` | 422, 421 (six) and 115 flops, shift simulation passes | 012 |
| coverage | 90% lines and branches | 99.5% lines, 97.9% branches | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants` |
| static IR drop | 3% per rail | not run | |
| sign-off | SIGNOFF PASS | not run as a whole | |

## Status

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), design review table with the findings R1 to R13 and the cases C1 to C5 of a second reading (`doc/design_review.rst`), integration notes.
- Full-size RTL at `SLOTS` = 8, kept at 8 because the first synthesis already counts about 30,000 cells.
- Reference model and self-checking testbench: twelve runs, all passing, with coverage and mutants above the bars. The four-state simulation shows no unknown control output after reset.
- Constraints by mode, the flow through placement on a floorplan built by query, scan chains stitched by placement, and placed timing within 5% of the period on `clk_core`. `signoff run --early` passes in both modes on the placed database.
- CI: `make ci`, under 10 minutes on a clean checkout.

Open:

- Global route overflows over the data column (3,058 units, run 015), so detailed routing, the GDS and the whole sign-off run have not been made. Nets of the channels leave them across the macros where their reader or writer sits in the spine at another height. Fences at the channel mouths cut the overflow to 375 in a trial (run 011) but cost 0.5 ns on the crossbar's select registers, which the placer then kept in the spine. Both have to be solved together.
- `signoff/pending` lists our own two open items (global route, utilization after the tree). No row of the sign-off command stands there yet, because no whole run has been made.
- Clock slew: the constraints set no clock-path slew limit, so no slew script of ours is needed yet. The TopMetal2 check (`scripts/check_no_topmetal2.py`) has been seen to fail on a kit GDS with one TopMetal2 box added, and has not run on a GDS of ours.
- One mutant of each draw survives. `sync_2ff` stage 1 without reset is cleared by the clock during every reset, and a capture enable stuck at 1 reloads an unchanged `A_DOUT`. Neither changes a port in any test we could write.
- The locked limits give `cells = 60000`, twice the specification's 30,000, so the sign-off size check is looser than the specification. The table above compares against the specification.
- The RTL is not frozen and the outline is not fixed yet.
- The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the four-state simulation in Icarus, the flow through placement with our checks of the placed design (macros, supplies, floorplan and scan targets, kept syndromes and controller copies, SRAM input registers without reset), a shift through every scan chain of the placed netlist, and `signoff run --early` on the placed database in both modes.

`make signoff` rebuilds the design from synthesis to GDS and runs the whole sign-off with our own scripts (scan shift on the final netlist, the TopMetal2 check, the floorplan check on the final database). It has not yet been run to its end, because detailed routing waits for a global route without overflow.

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbench, four-state and scan shift benches |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | flow settings and Tcl hooks by stage |
| `scripts/` | our own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table and records |
