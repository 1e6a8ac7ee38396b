# Foix-ELX

Foix-ELX is the uplink e-link port group crossbar of a radiation-tolerant link concentrator, on IHP SG13G2. It packs the 32 uplink e-links, in eight groups of four ports, into the fields of a 256-bit frame and sends one 32-bit word per 140 MHz cycle to the FEC encoder. Each egress bit can take any frame bit, through selects held in two table sets of five 64x64 SRAMs with (40,32) SEC-DED correction on read. The tables are written and read back in-band over a byte stream on a 40 MHz slow-control clock, and a commit swaps the sets at a frame boundary under a triplicated, voted controller. The 80-bit downlink frame bus crosses the block in three register stages.

![floorplan of the base of run 040: the four data pairs of SRAMs to the west with their channels, the channel-mouth fences across the spine, the controller copies just east of it, the check pair to the north-east, the crossbar and staging in the east region, the configuration path in the south-west corridor and the downlink along the south; cells coloured by unit](runs/floorplan.png)

The picture (`make unit_picture`'s scripts, on the routed base of run 040 before its closure rounds, which dissolve the mouth fences) shows macros, fences and cells by unit. Cells with flat synthesis names take the unit of most of their neighbours, so unit borders in the east region are approximate. The routed layout with every metal layer is `runs/layout.png` (run 040).

## Release 1.1

Release 1.1 is declared at commit 2c7bfe8, with the databases that `make signoff` builds from the flow of commit cccb2f5 (run 040). It replaces release 1.0 (commit 35427f2, run 039), whose flow differs in the clock tree's buffers and in the room kept in the spine. It delivers two revisions, with their hand-off views (`make handoff`, see the integration notes):

- **Base revision: signed off by the sign-off command.** Its whole sign-off run ended SIGNOFF PASS, and its release run (`signoff run signoff/foix_elx.toml --release`) ended SIGNOFF PASS (run 040, 30 groups, lock and record included; in a release of over 10,000 cells the command leaves the kit's extra DRC rules out, which the whole run before it ran and passed). Of our own scripts, the floorplan check still fails on one item, utilization against our band, see Open below.
- **Second revision (ECO 1 and ECO 2): not signed off.** Its whole run is open on one item, setup at 0.523 ns on the four ECO 2 group registers (review row E1), which three attempts did not close; the item stays in `signoff/pending` with its figure and cause. Every other check of it passes, and the first revision (ECO 1 alone) ended SIGNOFF PASS.

The design as a whole is therefore not signed off: that needs SIGNOFF PASS at every level with every script of ours passing.

## Targets and results

The RTL was frozen at commit 7c32cde (run 018), and has one change after the freeze (commit f37405a, run 033): each table channel votes the controller copies itself. Figures name their run in `runs/`. Those of the routed design come from run 040: `make eco2`, `make eco2_except` and `make signoff SIGNOFF_FLAGS=--record` from a clean build folder, in a separate checkout of a commit whose tree is that of commit cccb2f5 (the flow of this commit; later commits change the pending list, the records and the docs). In that checkout the sign-off command's lock group was not applicable; it passes in this one. The base revision is the last closure round on the routed base (`SIGNED_VARIANT` = closure): the base from synthesis to the antenna step, then three rounds of repair on the extracted wires (sizing, sizing, buffers after gates of one drive) whose changed nets are routed again. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates, 3% setup uncertainty and sign-off's extraction, with scan flops and clock gates in. The design is one flat level, `foix_elx`, so its sign-off timing is already flat timing. A revision is signed off only where its run ends SIGNOFF PASS: **the base revision and ECO 1 did (run 040, whole runs with DRC, recorded in `runs/signoff.csv`); the second revision is not signed off**: its whole run ended SIGNOFF OPEN (28 groups pass, DRC and frozen included), open on setup at its four group registers (review row E1), which stay in the pending list.

| target | specification | base (run 040) | second revision, ECO 1 and ECO 2 (run 040) |
|---|---|---|---|
| `clk_core` | 7.142 ns (140 MHz) | met: setup +0.156 ns in `func` at the slow corner (+0.178 ns in run 039); typical corner met; hold met (+0.100 ns) | setup missed by 0.523 ns on 4 of 7,755 endpoints (TNS -1.426 ns), all four ECO 2 group registers (review row E1; -0.668 ns in run 039); typical corner met; hold met (+0.100 ns); ECO 1 alone meets setup (+0.156 ns) |
| `clk_sc` | 25 ns (40 MHz) | met | met |
| scan shift | 40 ns (25 MHz) | met | met |
| port budgets | 3.6 ns ingress, 2.9 ns egress, 3.2 ns downlink, 10 ns configuration | met (port register skew 0.198 ns, at most 0.5) | met |
| cells | about 30,000 | 28,961 in the synthesized netlist; 518,240 um² of standard cells routed (fill excluded; 543,828 um² in run 039) | ECO 1 reused six spare cells and added one gate (sign-off counts 1), ECO 2 added 275 and moved 6 (sign-off counts 281, at most 300) and removed 57 |
| SRAMs | ten 64x64 | ten `RM_IHPSG13_1P_64x64_c2_bm_bist` | the same |
| payload rate | 32 bits per cycle | 32 (bench run `workload`) | 32 |
| latency, last ingress cycle to first egress word | at most 5 cycles, every mapping | 2 cycles for every frame, mappings 0 to 7 in both sets (bench assertion, runs `mappings`, `sweep`) | the same; the swap rule of ECO 1 in bench run `eco1_swap` |
| outline | about 1.6:1 from 45% starting utilization | die 1,795.68 x 1,130.22 um (2.0295 mm², 1.589:1), core 1,775.52 x 1,107.54 um, 44.8% at the start (run 018) | the same outline, pins and pin order |
| utilization | 45% at the start | 49.8% at placement, 52.0% routed | 52.2% routed |
| global route | no overflow | none | (incremental routes of the ECOs) |
| detailed route | no violation | none, and no antenna miss | none |
| signal layers | Metal1 to Metal5; grid on Metal5 and TopMetal1; no TopMetal2 | as specified; no TopMetal2 shape in the GDS | the same |
| static IR drop | 3% per rail | 0.17% (`ir` group); power 71.9 mW, of it 14.7 mW in the clock (81.0 and 23.7 mW in run 039) | 0.17%; power 72.1 mW |
| slew, load, fanout | kit limits | none over at any corner, every scan port buffered | none over at any corner, every scan port buffered |
| DRC and LVS | clean | clean (DRC with the kit's decks, 55 min; density not checked by the command) | clean for both ECO revisions |
| clock tree (our check) | plan's limits | insertion 2.625 ns, skew 0.316 ns slow and 0.130 ns fast (limits 3.0, 0.45, 0.25; 2.353, 0.248 and 0.103 ns in run 039) | insertion 2.642 ns, skew 0.321 and 0.128 ns |
| spine density (our check) | plan's 50% in every open 50 um window | 48.7% (79.0% in run 039, counted the same way) | 48.8% |
| scan | eight chains, seven on `clk_core`, one on `clk_sc` | 3,094 scan flops, shift simulation passes on the final netlist | 3,109 scan flops, shift simulation passes on the ECO netlist |
| coverage | 90% lines and branches | 99.5% lines, 97.9% branches | 99.5% lines, 98.0% branches; 16 bench items pass |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 groups pass; lock, frozen, rebuilt, levels, faults and record not applicable in that checkout) | SIGNOFF OPEN: open on slack only (pending), 28 groups pass, DRC and frozen included (ECO 1 alone: **SIGNOFF PASS**, 29 groups) |

Run 040 took our floorplan check's spine density from 79.0% to 48.7%, counted in the windows that the floorplan's fences leave open (the check now takes the mouth fences from the floorplan's outlines, since the closure dissolves them; run 039 had read 94.8% with them counted). The placer had pulled about 90 staging registers into the foot of the spine, and heaped the downlink's second stage and configuration registers in a few of its windows, which the tree and repair then filled. The staging, crossbar and gearbox cells now leave the spine after global placement, and cells in the open windows are spread three times (after global placement, before detailed placement and after the tree). The tree now uses `buf_4` and `buf_8`, where the tree builder had taken `buf_16` at every level: 31,000 against 56,000 um², clock power 14.7 against 23.7 mW, and 0.27 ns more insertion. Two other ways to make room, partial blockages in the spine (the global placer diverged) and a lower placement density (63% at the tree), were tried and not kept. Setup of the base stays met (+0.156 ns), and the second revision's miss fell from 0.668 to 0.523 ns.

Run 039 had taken setup from -0.299 ns (run 038) to +0.178 ns in two more closure rounds: the worst paths ran through gates that the kit has in one drive only (an `o21ai_1` set multiplexer driving a 430 um word net into a decoder, `nand3_1` gates in the crossbar), and a third round puts a buffer at the place of each such gate on a path within 0.2 ns of failing and then sizes. The same run gave the nets that the closure and ECO 2 leave out of the previous extraction their estimate (each `read_spef` replaces every parasitic), and ECO 2 sizes its patch on the first revision's extraction after legalizing it.

## Status

Closed:

- Specification (including the second revision), design review table with rows E1 to E5 for the ECOs, ECO design and integration notes in `doc/`.
- Full-size RTL at `SLOTS` = 8, frozen at commit 7c32cde, with the outline fixed (run 018), and one change after the freeze for the table address (per-channel voters, run 033), reviewed (design review rows V1 to V7), proven equivalent to the frozen `table_set`, with the bench, coverage and mutants as before and a netlist check of the voters' wiring.
- Reference model and self-checking testbench (twelve runs) with a latency assertion for every mapping, coverage and mutants above the bars, four-state simulation. All run in CI. The two surviving mutants are shown unobservable at the ports in the plan (section Mutants without a test).
- Constraints by mode, and the flow from synthesis to GDS on a floorplan built by query: macro pairs facing their channels, pins placed from the committed pin order file, fences at the channel mouths across the spine and for the crossbar select registers and the controller copies, cells inside a fence joining it before each legalization, channel rows cleared at the mouths, the east units kept out of the spine and room kept in its open windows (run 040), spare gate clusters where the ECOs land, scan chains stitched by placement with every scan port buffered, a clock tree of `buf_4` and `buf_8` with clock gates split to at most 32 registers and balanced by group and leaf, buffers at the channel mouths for nets that reach two channels, an antenna step after detailed routing, and three rounds of repair on the extracted wires (sizing, sizing, and buffers after gates of one drive) that route only the nets they changed (runs 036 to 040).
- Correlation of the flow with sign-off (runs 022, 023, 038, 039): wire and via RC fitted to the extraction at each corner with sign-off's capacitance scale; on the same database the flow's extraction-based report and sign-off give the same worst slack, endpoint count and TNS. One gap is known and carried as margin: the nets that a closure round changes are timed on the placement estimate until they are routed, which reads long nets low; the rebuffer round carries 0.2 ns for it and ended at +0.16 ns in the flow and +0.156 ns at sign-off (run 040).
- Hold in both modes at every corner, and our clock check on the routed base and second revision (runs 028 to 040): insertion 2.63 ns and skew 0.32 ns at the slow corner in run 040, from 3.84 ns and 1.03 ns in run 024.
- Slew, load and fanout of the base at every corner, every scan port buffered, clock fanout of 8 on every clock net, two free slots on every leaf for the ECOs, and SRAM `A_DOUT` held to the kit's 64 fF at sign-off through the kit's own SRAM views (run 040 for the base and both ECO revisions).
- Setup and hold of the base in both modes at every corner: **the base revision is signed off, SIGNOFF PASS in its whole run** (run 040, recorded), and so is ECO 1 (SIGNOFF PASS).
- The spine density that the plan keeps for the ECOs: 48.7% in the densest open 50 um window of the base, 48.8% with both ECOs (run 040).
- Routing, antennas, LVS and DRC of the base and of both ECO revisions (run 040, with the kit's decks, in the whole sign-off runs). Global routing ends without overflow. The route stage, the ECO route and the closure route stop on any violation that the detailed router leaves (`flow/route_check.tcl`, seen to fail on `tests/cases/route_short.rpt` in CI).
- Both ECOs applied by script on the signed-off base of run 040 and run through sign-off as their own levels, whole with DRC: ECO 1 from the spare cells of each controller copy (six spare cells and one new gate) ends SIGNOFF PASS; ECO 2 with the cones of the new and changed registers copied from the flow's synthesis of the patched RTL, legalized and then sized on the first revision's extraction (275 cells added, 6 start cells resized and moved, 57 removed: 281 against the 300), new flops on free leaves and balanced chains, routing, antennas, DRC and LVS clean, equivalence with the patched RTL, the clock tree, pins, pin order and outline kept, every electrical item and each revision's bench (ECO 1 runs `eco1_swap`, the second revision `eco1_swap` and `eco2_errors`) passing; it stays open on setup at its group registers (below).
- Hand-off views of both revisions (`make handoff`): database, GDS, LEF, Liberty per corner (each written in a session of its own), netlists, SPEF per RC corner, mode SDCs and pin order, built from the databases of run 040 (see the integration notes).
- Own checks, each seen to fail once on a bad input: scan shift through every chain, floorplan, outline and pin order with the ECO readiness items (`check_floorplan.tcl`), clock skew and insertion (`check_clocks.tcl`), the TopMetal2 check, placed macros and supplies, the netlist's kept registers, table voters and SRAM input registers, the violation count that stops the ECO and closure route, and the latency assertion in the bench.

Open:

- The second revision is not signed off. Setup on `clk_core` in `func` misses by 0.523 ns on 4 of 7,755 endpoints (TNS -1.426 ns), all four ECO 2 group registers `u_ecc.group_single` and `group_double` (review row E1): their cones take the decoder's syndrome through six more gates of one drive (`xnor2_1`, `nor3_1`, `o21ai_1`) in the cycle that the decoder already fills. Sizing cannot shorten that chain; a register stage ahead of the group flags would, and it is a change of the ECO design and of the second revision's specification, which has not been made: it takes at least 16 more flops (one per decoder and class) on free clock leaves near the decoders, and the 300-cell budget has 19 cells left (281 used). Three attempts missed it (run 039): faster syndromes through the base's rebuffer round (review row E1's own fix), sizing the patch (-0.668 ns then, -0.523 ns on the base of run 040), and sizing the start cells on the way to the decoders as well (-0.39 ns on 3 endpoints in the flow's extraction, but 26 start cells moved, 301 cells against the budget of 300, so not kept). The miss stays in the pending list with this figure and cause.
- Our floorplan check fails on utilization: 52.0% routed (52.2% with the ECOs) against our band of 40 to 50%. From the frozen netlist's 44.8%, scan replacement adds 2.3 points, repair buffers 2.5 (mostly fanout buffers in the crossbar region, where every staging bit drives 32 selectors under the kit's fanout limit of 8), the tree 1.6 and the rest 0.9. Three attempts missed the band (runs 039 and 040): the smaller tree buffers (kept, 53.3% to 52.0%), smaller repair margins (1,400 um² less, not kept), and the power recovery of the resizer on the routed base, which stops the tool (signal 11 in the global router) in each of three set-ups. The item stays in the pending list with this figure and cause.
- The second revision's release run, `signoff run signoff/foix_elx_eco2.toml --release`, ended SIGNOFF FAIL on that miss alone (run 040: 30 groups pass, frozen included; the release bars allow nothing open). Release 1.1 goes on from the best routed database of each revision, as the requirements allow for a miss that three attempts left (see Release 1.1 above).
- The locked limits give `cells = 60000`, twice the specification's 30,000, so the sign-off size check is looser than the specification. The table above compares against the specification.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the four-state simulation in Icarus, the flow through placement with our checks of the placed design (macros, supplies, floorplan and scan targets, kept syndromes and controller copies, SRAM input registers without reset), a shift through every scan chain of the placed netlist, and `signoff run --early` on the placed database in both modes.

`make signoff` rebuilds the design from synthesis to GDS with its closure rounds, applies both ECOs, and runs the whole sign-off of the base and of both ECO revisions with our own scripts (scan shift on each final netlist, the TopMetal2 check, the floorplan and pin order check and the clock check on the final databases). It fails while any of them fails. The three sign-off runs share the machine at five threads each; they took 58 min in run 040, most of it DRC (53 to 55 min each). `make final` builds the base to GDS (about an hour at this flow), `make closure` runs three rounds of repair on its extracted wires, each routing the nets it changed again (the signed-off base since run 038, about 20 minutes a round), and `make eco1` and `make eco2` apply the ECOs to it (about 40 minutes together). `make handoff` writes the hand-off views of the base and the second revision into `build/handoff/` (see the integration notes).

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbench, four-state and scan shift benches |
| `constraints/` | SDC for the modes `func` and `shift`, and the pin order file |
| `flow/` | flow settings and Tcl hooks by stage |
| `scripts/` | our own checks, and the generator of the pin order file |
| `tests/cases/` | generators of bad inputs for our checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table and records |
