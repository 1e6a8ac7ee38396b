# Foix-ELX

Foix-ELX is the uplink e-link port group crossbar of a radiation-tolerant link concentrator, on IHP SG13G2. It packs the 32 uplink e-links, in eight groups of four ports, into the fields of a 256-bit frame and sends one 32-bit word per 140 MHz cycle to the FEC encoder. Each egress bit can take any frame bit, through selects held in two table sets of five 64x64 SRAMs with (40,32) SEC-DED correction on read. The tables are written and read back in-band over a byte stream on a 40 MHz slow-control clock, and a commit swaps the sets at a frame boundary under a triplicated, voted controller. The 80-bit downlink frame bus crosses the block in three register stages.

![floorplan of the base of run 040: the four data pairs of SRAMs to the west with their channels, the channel-mouth fences across the spine, the controller copies just east of it, the check pair to the north-east, the crossbar and staging in the east region, the configuration path in the south-west corridor and the downlink along the south; cells coloured by unit](runs/floorplan.png)

The picture (`make unit_picture`'s scripts, on the routed base of run 040 before its closure rounds, which dissolve the mouth fences) shows macros, fences and cells by unit. Cells with flat synthesis names take the unit of most of their neighbours, so unit borders in the east region are approximate. The routed layout with every metal layer is `runs/layout.png` (run 040).

## Revisions

The block comes in two revisions with the same outline, pins and power pins, each with its hand-off views (`make handoff`, see the integration notes):

- **Base revision: signed off.** Its whole sign-off run ended SIGNOFF PASS (run 040, and again in runs 041 and 045). Rebuilt from an empty build folder in run 047, its closure rounds gave the same DEF files, byte for byte, as in run 045.
- **Second revision, mended (ECO 1 and the mended ECO 2): not signed off.** Its whole sign-off run (run 047, with DRC, LVS, bench, coverage and mutants) ends SIGNOFF OPEN: 29 groups pass, setup (+0.021 ns) and hold (+0.103 ns) among them, and the one failing item is the ECO cell budget (1,285 added and moved cells against 300), which stands in the pending list. Only SIGNOFF PASS counts as signed off. This revision is what `make eco2` builds at this commit, and it corrects both faults of release 1.2's second revision (below).
- **First revision (ECO 1 alone): signed off** (SIGNOFF PASS, run 045; the same DEF file in run 047).

## Release 1.2

Release 1.2 is declared at commit 126a157, and is the last declared release. `make signoff` at that commit builds the base and ECO 1 of run 040 and the second revision of run 041; each whole sign-off run and the release runs of the base and of the second revision ended SIGNOFF PASS (runs 040 and 041). It replaced release 1.1 (commit 2c7bfe8). Its second revision has two faults of the table error registers, which the mended ECO 2 corrects:

- A read whose code word has a syndrome that is neither zero, nor a column, nor a single bit, but of odd weight, is counted as corrected and sets no flag; the interface (section Error correction) calls it uncorrectable.
- A read of `STATUS`, `ERRORS` or `CORRECTED` whose answer a reset of the configuration path drops clears the flags or the count for good, though `rst_sc_n` alone must keep them.

Release 1.2's RTL and bench patches of ECO 2 are kept under `eco/release_1_2`, outside the build and CI; they build with the scripts of commit 126a157. A new release needs a release run of the mended second revision, which allows nothing open, so none is declared while the cell budget below stays pending.

## Targets and results

The RTL was frozen at commit 7c32cde (run 018), and has one change after the freeze (commit f37405a, run 033): each table channel votes the controller copies itself. Figures name their run in `runs/`. The base revision's come from run 040, built from a clean build folder at the flow of commit cccb2f5, with its sign-off rows from `make signoff SIGNOFF_FLAGS=--record` in run 041. The mended second revision's come from run 047: the base and ECO 1 rebuilt from an empty build folder to the same DEF files as runs 045 and 046, and `make eco2` (ECO step at commit 22d95a1, closure rounds, electrical round and GDS at commit 024b6d8), with its sign-off rows from its whole run with `--record` at commit 90ac10d. The base revision is the last closure round on the routed base (`SIGNED_VARIANT` = closure): the base from synthesis to the antenna step, then three rounds of repair on the extracted wires (sizing, sizing, buffers after gates of one drive) whose changed nets are routed again. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates, 3% setup uncertainty and sign-off's extraction, with scan flops and clock gates in. The design is one flat level, `foix_elx`, so its sign-off timing is already flat timing.

| target | specification | base (run 040, commit cccb2f5) | second revision, mended: ECO 1 and ECO 2 (run 047, commit 90ac10d) |
|---|---|---|---|
| `clk_core` | 7.142 ns (140 MHz) | met: setup +0.156 ns in `func` at the slow corner; typical corner met; hold met (+0.100 ns) | met: setup +0.021 ns in `func` at the slow corner (worst: `u_ecc.g_channel[3].set_q[1]` to `u_ecc.class_double[7]`); typical corner met; hold met (+0.103 ns) |
| `clk_sc` | 25 ns (40 MHz) | met | met |
| scan shift | 40 ns (25 MHz) | met | met |
| port budgets | 3.6 ns ingress, 2.9 ns egress, 3.2 ns downlink, 10 ns configuration | met (port register skew 0.198 ns, at most 0.5) | met (port register skew 0.182 ns) |
| cells | about 30,000 | 28,961 in the synthesized netlist, 25,682 of them logic cells without buffers and ties, which sign-off's size check holds to 1.5 times the locked 30,000 (45,000); 518,240 um² of standard cells routed (fill excluded) | ECO 1 reused six spare cells and added one gate; the mended ECO 2 added and moved 1,285 cells as sign-off counts them, **against at most 300: missed, pending** (858 added before repair: 707 gates, 56 flops, 22 ties, 73 fanout buffers), resized 350 and removed 191 |
| SRAMs | ten 64x64 | ten `RM_IHPSG13_1P_64x64_c2_bm_bist` | the same |
| payload rate | 32 bits per cycle | 32 (bench run `workload`) | 32 |
| latency, last ingress cycle to first egress word | at most 5 cycles, every mapping | 2 cycles for every frame, mappings 0 to 7 in both sets (bench assertion, runs `mappings`, `sweep`) | the same; the swap rule of ECO 1 in bench run `eco1_swap`, the mended error classes and give-back in `eco2_uncorrectable` and `eco2_lost_read` |
| outline | about 1.6:1 from 45% starting utilization | die 1,795.68 x 1,130.22 um (2.0295 mm², 1.589:1), core 1,775.52 x 1,107.54 um, 44.8% at the start (run 018) | the same outline, pins and pin order |
| utilization | 45% at the start | 49.8% at placement, 52.0% routed | 52.7% routed |
| global route | no overflow | none | (incremental routes of the ECOs) |
| detailed route | no violation | none, and no antenna miss | none |
| signal layers | Metal1 to Metal5; grid on Metal5 and TopMetal1; no TopMetal2 | as specified; no TopMetal2 shape in the GDS | the same; no TopMetal2 shape in the GDS |
| static IR drop | 3% per rail | 0.17% (`ir` group); power 71.9 mW, of it 14.7 mW in the clock | 0.16%; power 72.7 mW |
| slew, load, fanout | kit limits | none over at any corner, every scan port buffered | none over at any corner, every scan port buffered |
| DRC and LVS | clean | clean (DRC with the kit's decks; density not checked by the command) | clean (DRC with the kit's decks, LVS of 278,968 instances) |
| clock tree (our check) | plan's limits | insertion 2.625 ns, skew 0.316 ns slow and 0.130 ns fast (limits 3.0, 0.45, 0.25) | insertion 2.617 ns, skew 0.305 ns slow and 0.119 ns fast |
| spine density (our check) | plan's 50% in every open 50 um window | 48.7% | 48.8% |
| scan | eight chains, seven on `clk_core`, one on `clk_sc` | 3,094 scan flops, shift simulation passes on the final netlist | 3,150 scan flops in seven chains of 433 on `clk_core` and one of 119 on `clk_sc`, shift simulation passes on the ECO netlist |
| coverage | 90% lines and branches | 99.5% lines, 97.9% branches | 99.6% lines, 98.1% branches; 16 bench items pass |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 groups pass, lock and DRC included; frozen, rebuilt, levels, faults and record not applicable, the last because the run writes the record) | SIGNOFF OPEN, not signed off (29 groups pass, lock, frozen, DRC and LVS included; goals open on the ECO cell budget alone, a pending item; rebuilt, levels, faults and record not applicable, the last because the run writes the record); ECO 1 alone **SIGNOFF PASS** (run 045) |

## Status

Closed:

- Specification (including the second revision), design review table with rows E1 to E11 for the ECOs, ECO design and integration notes in `doc/`.
- Full-size RTL at `SLOTS` = 8, frozen at commit 7c32cde, with the outline fixed (run 018), and one change after the freeze for the table address (per-channel voters, run 033), reviewed (design review rows V1 to V7), proven equivalent to the frozen `table_set`, with the bench, coverage and mutants as before and a netlist check of the voters' wiring.
- Reference model and self-checking testbench (twelve runs; the second revision's list holds `eco2_uncorrectable` and `eco2_lost_read`, with `packets` and `downlink` folded into `commits` and `reset_sc` and still runnable by name) with a latency assertion for every mapping, coverage and mutants above the bars, four-state simulation. All run in CI. The two surviving mutants are shown unobservable at the ports in the plan (section Mutants without a test). A second draw with another seed left a third, `~core_clear` stuck at 1 in a table channel's enable, which the plan lists as argued and checked by one directed run, not proven.
- Constraints by mode, and the flow from synthesis to GDS on a floorplan built by query: macro pairs facing their channels, pins placed from the committed pin order file, fences at the channel mouths across the spine and for the crossbar select registers and the controller copies, cells inside a fence joining it before each legalization, channel rows cleared at the mouths, the east units kept out of the spine and room kept in its open windows (run 040), spare gate clusters where the ECOs land, scan chains stitched by placement with every scan port buffered, a clock tree of `buf_4` and `buf_8` with clock gates split to at most 32 registers and balanced by group and leaf, buffers at the channel mouths for nets that reach two channels, an antenna step after detailed routing, and three rounds of repair on the extracted wires (sizing, sizing, and buffers after gates of one drive) that route only the nets they changed (runs 036 to 040).
- Correlation of the flow with sign-off (runs 022, 023, 038, 039): wire and via RC fitted to the extraction at each corner with sign-off's capacitance scale; on the same database the flow's extraction-based report and sign-off give the same worst slack, endpoint count and TNS (run 041: +0.131 ns in the flow's reading of release 1.2's second revision, +0.131 ns at sign-off; run 047: +0.021 ns in `flow/round_slack.tcl`'s reading of the mended second revision's last closure round, +0.021 ns at sign-off).
- Hold in both modes at every corner, and our clock check on the routed base and the mended second revision: insertion 2.63 ns and skew 0.32 ns at the slow corner on the base (run 040), 2.62 ns and 0.305 ns on the second revision (run 047).
- Slew, load and fanout at every corner in both revisions, every scan port buffered, clock fanout of 8 on every clock net, and SRAM `A_DOUT` held to the kit's 64 fF at sign-off through the kit's own SRAM views (runs 040 and 047).
- **The base revision and ECO 1 are signed off: SIGNOFF PASS in their whole runs** (run 041's `make signoff`, and again in run 045 on a base and ECO 1 that run 047 rebuilt from an empty build folder to the same DEF files, byte for byte), and the release run of the base SIGNOFF PASS (run 041).
- The mended second revision meets timing and passes every check of the sign-off command but the cell budget: its whole sign-off run with `--record` (run 047, DRC, LVS, bench, coverage and mutants included) passes 29 groups, DRC, LVS, equiv, rtl, gatesim, frozen, electrical, clocks and slack among them, and ends SIGNOFF OPEN on the ECO cell budget alone; setup +0.021 ns and hold +0.103 ns at sign-off.
- The spine density that the plan keeps for the ECOs: 48.7% in the densest open 50 um window of the base, 48.8% with both ECOs (runs 040 and 047).
- Routing, antennas, LVS and DRC of the base and of both ECO revisions (with the kit's decks, in the whole sign-off runs). Global routing ends without overflow. The route stage, the ECO route and the closure route stop on any violation that the detailed router leaves (`flow/route_check.tcl`, seen to fail on `tests/cases/route_short.rpt` in CI).
- Release 1.2's ECOs applied by script on the signed-off base of run 040 and run through sign-off as their own levels, whole with DRC: ECO 1 from the spare cells of each controller copy (six spare cells and one new gate); ECO 2 with the cones of the new and changed registers copied from the flow's synthesis of the patched RTL, its class registers placed at their decoders, legalized and then sized on the first revision's extraction, new flops on free leaves and balanced chains, a reset tie shared by up to 8 nearby flops, an electrical round after the route (run 041), routing, antennas, DRC and LVS clean, equivalence with the patched RTL, the clock tree, pins, pin order and outline kept (280 cells against 300).
- The mended ECO 2 applied by `make eco2` on the first revision (run 047, doc/eco.rst): the cones of the new and changed registers from the flow's synthesis of the patched RTL, the classification cones mapped again for delay and checked against their cones over every leaf pattern, the clock cells held in place, closure rounds on the routed database that end once setup and hold are met in the flow's reading at sign-off's scale, and an electrical round; routing, antennas, DRC and LVS clean, equivalence with the patched RTL, and the clock tree, pins, pin order and outline kept (the frozen table, with its except list written for the database by `make eco2_except`).
- The second revision's error stage reviewed before its patch (design review rows E6 to E11; the review found no fault, though two were found later and are mended in the patch, run 045); its limit cases (set tag at a set's first and last word, valid of the first frame after `rst_core_n`, `rst_core_n` with errors in flight) run at the end of bench run `eco2_errors`, and the error registers' rules and valid are proved by SBY in CI (`make check_eco2_props`).
- Hand-off views of both revisions (`make handoff`): database, GDS, LEF, Liberty per corner (each written in a session of its own), netlists, SPEF per RC corner, mode SDCs and pin order, from the base (the database of run 040, rebuilt to the same DEF file in run 047) and the mended second revision of run 047 (see the integration notes). Release 1.2's second-revision views are those of run 041, written at commit 126a157.
- Own checks, each seen to fail once on a bad input: scan shift through every chain, floorplan, outline and pin order with the ECO readiness items (`check_floorplan.tcl`), clock skew and insertion (`check_clocks.tcl`), the TopMetal2 check, placed macros and supplies, the netlist's kept registers, table voters and SRAM input registers, the violation count that stops the ECO and closure route, the latency assertion in the bench, and the error stage's properties (on a set tag one edge late, `tests/cases/table_errors_set_late.patch`). The ECO's electrical round was seen to find its one violator (`input3663`) on run 041's first route.

Open:

- Our floorplan check fails on utilization: 52.0% routed (52.7% with the mended ECOs) against our band of 40 to 50%, so `make signoff` exits nonzero. From the frozen netlist's 44.8%, scan replacement adds 2.3 points, repair buffers 2.5 (mostly fanout buffers in the crossbar region, where every staging bit drives 32 selectors under the kit's fanout limit of 8), the tree 1.6 and the rest 0.9. Three attempts missed the band (runs 039 and 040): the smaller tree buffers (kept, 53.3% to 52.0%), smaller repair margins (1,400 um² less, not kept), and the power recovery of the resizer on the routed base, which stops the tool (signal 11 in the global router) in each of three set-ups. The item stays in the pending list with this figure and cause.
- Area recovery (runs 042 and 043, doc/plan.rst section Area recovery, `runs/042_area_recovery.rst`, `runs/043_release_1_3.rst`): ties shared under a rule that keeps voter inputs, code word bits, group modes, FIFO pointers and SRAM BIST enables apart and split where their loads spread, a clock tree sized to its loads with late balancing buffers taken out on the extracted wires, planned fan-out, smaller buffers where the extracted wires leave 0.8 ns of slack, and ECO routes that make every touched net again, behind `AREA_RECOVERY=1`. The default stays release 1.2's flow. Run 043 built it whole from an empty build folder: the base reads 472,909 um² against 518,240 (49.7%; 49.9% with both ECOs, within our band), 913 ties against 3,605, 15,134 um² of clock buffers against 29,980, block power 65.8 against 71.9 mW and clock power 9.2 against 14.7 mW, and every script of ours passes on the base, ECO 1 and the second revision (our tie check's reach and our clock check's slow skew, which failed on run 042c, now pass: 57.0 um and 0.407 ns). But the base's whole sign-off run ended SIGNOFF FAIL on setup alone, by 0.010 ns on one crossbar endpoint (`u_staging.g_group[1].read_q[11]` to `u_xbar.egress_data[14]`), and ECO 1 on the same path, so release 1.3 is not declared. The second revision on that base ended SIGNOFF PASS (30 groups; setup +0.030 ns, hold +0.079 ns, 287 ECO cells, 49.9%), since ECO 2's setup round after its route sizes that fan-out. The design review's rows A1 to A15 hold the review of the change and what runs 042 and 043 found.
- **The mended second revision is not signed off.** Its whole sign-off run ends SIGNOFF OPEN with one failing item, the ECO cell budget, which stands in the pending list (below); only SIGNOFF PASS counts as signed off, and a release run, which allows nothing open, cannot pass while it stands. Release 1.2 (commit 126a157, second revision of run 041) is the last declared release and still has both faults of the table error registers.
- The second revision's cell budget: sign-off counts 1,285 added and moved cells on run 047's database against the ECO budget of 300. The ECO step adds 858 cells before any repair (707 gates, 56 flops, 22 ties, 73 fanout buffers). About 350 gates classify by decode outcome (40 to 47 a decoder, mapped for delay), about 200 give back and read, and about 100 count and flag; the closure rounds add buffers, and the legalizer moves start cells to make room for new and resized ones. The patch's own logic is over the budget before placement, so no placement or sharing rule can meet it. The item `foix_elx_eco2:goals:eco2_cells` stands in the pending list with these figures and cause.
- `make eco2`'s rounds end at a round that stops the tool and keep the last that finished: in run 047 round 9, a sizing round after a round without buffers, stopped in the resizer (signal 11), and round 8 (+0.021 ns in the flow's reading) was kept. Four clock gates of `u_table_a.u_cg_readback` on ECO 2's list of held clock cells stand `PLACED` rather than `FIRM` after the ECO step, cause not found; they did not move (the frozen table passes).
- `STATUS` bit 1's give-back has no bench test, since no port sequence sets that bit; the SBY properties cover the give-back of the error registers only.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the four-state simulation in Icarus, the SBY proofs of the second revision's error stage (`make check_eco2_props`), the flow through placement with our checks of the placed design (macros, supplies, floorplan and scan targets, kept syndromes and controller copies, SRAM input registers without reset), a shift through every scan chain of the placed netlist, and `signoff run --early` on the placed database in both modes.

`make signoff` rebuilds the design from synthesis to GDS with its closure rounds, applies both ECOs, and runs the whole sign-off of the base and of both ECO revisions with our own scripts (scan shift on each final netlist, the TopMetal2 check, the floorplan and pin order check and the clock check on the final databases). It fails while any of them fails. The three sign-off runs share the machine at five threads each; they took about an hour in runs 040 and 041, most of it DRC. `make final` builds the base to GDS (about an hour at this flow), `make closure` runs three rounds of repair on its extracted wires, each routing the nets it changed again (the signed-off base since run 038, about 20 minutes a round), and `make eco1` and `make eco2` apply the ECOs to it (ECO 1 about 10 minutes; ECO 2 about two hours in run 047: its step 50 minutes, then closure rounds of 10 to 17 minutes each). `make handoff` writes the hand-off views of the base and the second revision into `build/handoff/` (see the integration notes). `make eco2` runs the ECO step, then closure rounds on its routed database and an electrical round (see the ECO notes, section Closure after the route).

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, SBY with Z3, Verilator, Icarus Verilog, KLayout, `patch`, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbench, four-state and scan shift benches |
| `constraints/` | SDC for the modes `func` and `shift`, and the pin order file |
| `flow/` | flow settings and Tcl hooks by stage |
| `scripts/` | our own checks, and the generator of the pin order file |
| `tests/cases/` | bad inputs for our checks and their generators |
| `tests/formal/` | SBY properties of the second revision's error stage |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table and records |
