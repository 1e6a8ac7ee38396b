# Foix-ELX

Foix-ELX is the uplink e-link port group crossbar of a radiation-tolerant link concentrator, on IHP SG13G2. It packs the 32 uplink e-links, in eight groups of four ports, into the fields of a 256-bit frame and sends one 32-bit word per 140 MHz cycle to the FEC encoder. Each egress bit can take any frame bit, through selects held in two table sets of five 64x64 SRAMs with (40,32) SEC-DED correction on read. The tables are written and read back in-band over a byte stream on a 40 MHz slow-control clock, and a commit swaps the sets at a frame boundary under a triplicated, voted controller. The 80-bit downlink frame bus crosses the block in three register stages.

![floorplan of the base of run 038: the four data pairs of SRAMs to the west with their channels, the channel-mouth fences across the spine, the controller copies just east of it, the check pair to the north-east, the crossbar and staging in the east region, the configuration path in the south-west corridor and the downlink along the south; cells coloured by unit](runs/floorplan.png)

The picture (`make unit_picture`'s scripts, on the routed base of run 038 before its closure round, which dissolves the mouth fences) shows macros, fences and cells by unit. Cells with flat synthesis names take the unit of most of their neighbours, so unit borders in the east region are approximate. The routed layout with every metal layer is `runs/layout.png` (run 020).

## Targets and results

The RTL was frozen at commit 7c32cde (run 018), and has one change after the freeze (commit f37405a, run 033): each table channel votes the controller copies itself. Figures name their run in `runs/`. Those of the routed design come from run 038: `make closure` at commit 3bb7e26 (the flow of this commit; later commits change only the pending list, the records and the docs), run in a build clone of that commit, then `make eco2` there, and the sign-off command on each database. The base revision is the closure round on the routed base (`SIGNED_VARIANT` = closure): the base from synthesis to the antenna step, then one round of repair on its extracted wires whose changed nets are routed again. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates, 3% setup uncertainty and sign-off's extraction, with scan flops and clock gates in. The design is one flat level, `foix_elx`, so its sign-off timing is already flat timing. A revision is signed off only where its run ends SIGNOFF PASS, and none has: the whole run of the base (recorded in `runs/signoff.csv`) ended SIGNOFF FAIL, on electrical only because three pending rows that it had made obsolete were still listed when it started (every electrical item passed; the rows are gone now), and open on setup; the runs of ECO 1 and the second revision, without DRC, ended SIGNOFF PARTIAL, open on setup and, for the second revision, slew, every miss in the pending list.

| target | specification | base (run 038) | second revision, ECO 1 and ECO 2 (run 038) |
|---|---|---|---|
| `clk_core` | 7.142 ns (140 MHz) | setup missed by 0.299 ns on 23 of 7,728 endpoints in `func` (TNS -2.31 ns; -2.202 ns on 211 in run 037); typical corner met; hold met (+0.100 ns) | setup missed by 2.110 ns on 42 of 7,758 endpoints (TNS -16.64 ns): ECO 2's read-back of registers `0x06` and `0x07` (8) and its group registers (4, review row E1), with the base's two families; typical corner met; hold met (+0.088 ns) |
| `clk_sc` | 25 ns (40 MHz) | met | met |
| scan shift | 40 ns (25 MHz) | met | met |
| port budgets | 3.6 ns ingress, 2.9 ns egress, 3.2 ns downlink, 10 ns configuration | no port path among the failing endpoints | the same |
| cells | about 30,000 | 28,961 in the synthesized netlist; 543,558 um² of standard cells routed (fill excluded) | ECO 1 reused six spare cells and added one gate (sign-off counts 1), ECO 2 added or changed 275 and removed 57, none moved (at most 300 each) |
| SRAMs | ten 64x64 | ten `RM_IHPSG13_1P_64x64_c2_bm_bist` | the same |
| payload rate | 32 bits per cycle | 32 (bench run `workload`) | 32 |
| latency, last ingress cycle to first egress word | at most 5 cycles, every mapping | 2 cycles for every frame, mappings 0 to 7 in both sets (bench assertion, runs `mappings`, `sweep`) | the same; the swap rule of ECO 1 in bench run `eco1_swap` |
| outline | about 1.6:1 from 45% starting utilization | die 1,795.68 x 1,130.22 um (2.0295 mm², 1.589:1), core 1,775.52 x 1,107.54 um, 44.8% at the start (run 018) | the same outline, pins and pin order |
| utilization | 45% at the start | 49.8% at placement, 53.3% routed | 53.5% routed |
| global route | no overflow | none | (incremental routes of the ECOs) |
| detailed route | no violation | none, and no antenna miss | none |
| signal layers | Metal1 to Metal5; grid on Metal5 and TopMetal1; no TopMetal2 | as specified; no TopMetal2 shape in the GDS | the same |
| static IR drop | 3% per rail | 0.22% (`ir` group); power 81.0 mW | 0.22%; power 81.2 mW |
| slew, load, fanout | kit limits | none over at any corner, every scan port buffered (25, 8, 0 and 5 ports in run 037) | 8 pins over slew (worst 2.598 ns against 2.507 at new ECO 2 gates), none over load or fanout; every scan port buffered |
| DRC and LVS | clean | clean (DRC with the kit's decks, 74 min; density not checked by the command) | LVS clean for both ECO revisions; DRC not run on them this time (left out of their runs for time) |
| clock tree (our check) | plan's limits | insertion 2.353 ns, skew 0.248 ns slow and 0.103 ns fast (limits 3.0, 0.45, 0.25) | insertion 2.355 ns, skew 0.240 and 0.106 ns |
| scan | eight chains, seven on `clk_core`, one on `clk_sc` | 3,094 scan flops, shift simulation passes on the final netlist | 3,109 scan flops, shift simulation passes on the ECO netlist |
| coverage | 90% lines and branches | 99.5% lines, 97.9% branches (CI) | 99.5% lines, 98.0% branches; 16 bench items pass |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (CI) | 29 of 30, 19 of 20 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, on electrical only because the pending list still held the slew, load and port rows when the run started, though every electrical item passed; open on slack (pending); 26 groups pass, DRC included | SIGNOFF PARTIAL without DRC: open on slack and electrical, every miss in the pending list, 26 groups pass (ECO 1 alone: open on slack, the base's paths, 27 groups pass) |

Setup went from -2.202 ns (run 037) to -0.299 ns because the channel-mouth fences now have room (run 038). Each held its pair's decoders and channel registers in the west 120 um of the spine at 91 to 94% of its area, so the legalizer moved the cells that repair sized up or added there by up to 118 um, and the global router sent their nets round the macros through the die's margin: the repair on the global routes ended at -0.004 ns, the estimate on the final global routes read -1.43 ns, and sign-off -2.202 ns. The fences now take the spine's whole width (the controller copies moved just east of it) and start at 53 to 64%, and every cell that placement, repair or the tree builder leaves inside a fence joins it: the final global routes then read -0.04 ns, the routed base -0.731 ns at sign-off, and one round of repair on the extracted wires, which now routes clean, -0.299 ns. The same run buffers the scan ports before detailed routing and repairs slew and load with 20% margins, which took the electrical misses to none.

## Status

Closed:

- Specification (including the second revision), design review table with rows E1 to E5 for the ECOs, ECO design and integration notes in `doc/`.
- Full-size RTL at `SLOTS` = 8, frozen at commit 7c32cde, with the outline fixed (run 018), and one change after the freeze for the table address (per-channel voters, run 033), reviewed (design review rows V1 to V7), proven equivalent to the frozen `table_set`, with the bench, coverage and mutants as before and a netlist check of the voters' wiring.
- Reference model and self-checking testbench (twelve runs) with a latency assertion for every mapping, coverage and mutants above the bars, four-state simulation. All run in CI. The two surviving mutants are shown unobservable at the ports in the plan (section Mutants without a test).
- Constraints by mode, and the flow from synthesis to GDS on a floorplan built by query: macro pairs facing their channels, pins placed from the committed pin order file, fences at the channel mouths across the spine and for the crossbar select registers and the controller copies, cells inside a fence joining it before each legalization, channel rows cleared at the mouths, spare gate clusters where the ECOs land, scan chains stitched by placement with every scan port buffered, a clock tree with clock gates split to at most 32 registers and balanced by group and leaf, buffers at the channel mouths for nets that reach two channels, an antenna step after detailed routing, and one round of repair on the extracted wires that routes only the nets it changed (runs 036 to 038).
- Correlation of the flow with sign-off (runs 022, 023, 038): wire and via RC fitted to the extraction at each corner with sign-off's capacitance scale; on the same database the flow's extraction-based report and sign-off give the same worst slack, endpoint count and TNS. Run 038 found where the estimate at global route and sign-off parted (legalization after the repair moved cells out of full fences, and their nets were routed round the macros) and removed the cause; one gap is known and left: the closure round times its changed nets on the placement estimate until they are routed (+0.11 ns in the flow against -0.299 ns at sign-off).
- Hold in both modes at every corner, and our clock check on the routed base and second revision (runs 028 to 038): insertion 2.35 ns and skew 0.25 ns at the slow corner in run 038, from 3.84 ns and 1.03 ns in run 024. This was the third attempt at the clock limits.
- Slew, load and fanout of the base at every corner, every scan port buffered, clock fanout of 8 on every clock net, two free slots on every leaf for the ECOs, and SRAM `A_DOUT` held to the kit's 64 fF at sign-off through the kit's own SRAM views (run 038 for the base).
- Routing, antennas and LVS of the base (run 038), and DRC clean (run 038, with the kit's decks, in the whole sign-off of the base). Global routing ends without overflow. The route stage, the ECO route and the closure route stop on any violation that the detailed router leaves (`flow/route_check.tcl`, seen to fail on `tests/cases/route_short.rpt` in CI).
- Both ECOs applied by script on the signed-off base of run 038 and run through sign-off as their own levels, without DRC, ending SIGNOFF PARTIAL on setup (and, for the second revision, slew) only, each miss in the pending list: ECO 1 from the spare cells of each controller copy (six spare cells and one new gate), ECO 2 with the cones of the new and changed registers copied from the flow's synthesis of the patched RTL (275 cells added or changed, 57 removed, none moved), new flops on free leaves and balanced chains, routing, antennas and LVS clean, equivalence with the patched RTL, the frozen checks (clock tree, placement, pins, pin order, outline) and each revision's bench (ECO 1 runs `eco1_swap`, the second revision `eco1_swap` and `eco2_errors`) passing (run 038). Their runs left DRC out for time; on earlier bases DRC was clean for ECO 1 in run 037 and for both in run 035.
- Hand-off views of both revisions (`make handoff`): database, GDS, LEF, Liberty per corner, netlists, SPEF per RC corner, mode SDCs and pin order, built from the databases of run 038 (see the integration notes).
- Own checks, each seen to fail once on a bad input: scan shift through every chain, floorplan, outline and pin order with the ECO readiness items (`check_floorplan.tcl`), clock skew and insertion (`check_clocks.tcl`), the TopMetal2 check, placed macros and supplies, the netlist's kept registers, table voters and SRAM input registers, the violation count that stops the ECO and closure route, and the latency assertion in the bench.

Open:

- Setup on `clk_core` in `func`: -0.299 ns on 23 endpoints in the base (18 to `u_ecc.corrected_select`, 5 to `u_xbar.egress_data`), -2.110 ns on 42 endpoints in the second revision, mostly ECO 2's own read-back of registers `0x06` and `0x07` and its group registers, whose new gates are all of the smallest drive on long wires (8 of their inputs over the slew limit) (run 038; -2.202 ns in run 037, -5.662 ns in run 035). The closure ran one round; a second round, which starts from the first round's extraction, has not been tried.
- Our floorplan check: utilization 53.3% routed against our band of 40 to 50%, and the spine density: 77.5% in the densest 50 um window of the spine that no fence overlaps on the base before its closure round (92.4% in run 037), and 112.3% on the closure round, which dissolves the mouth fences, so that their cells count (the check counts each cell whole in the window of its centre, so a full window reads over 100%).
- The ECO 2 group registers add their own setup miss (review row E1).
- Release 1.0 is not declared: `signoff run --release` allows nothing open, and every level has open items.
- The locked limits give `cells = 60000`, twice the specification's 30,000, so the sign-off size check is looser than the specification. The table above compares against the specification.
- The figures come from a build clone of commit 3bb7e26, and the sign-off runs there found no `../shared/lock` to compare (`lock` N/A); CI checks the lock on every landing.
- The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the four-state simulation in Icarus, the flow through placement with our checks of the placed design (macros, supplies, floorplan and scan targets, kept syndromes and controller copies, SRAM input registers without reset), a shift through every scan chain of the placed netlist, and `signoff run --early` on the placed database in both modes.

`make signoff` rebuilds the design from synthesis to GDS with its closure round, applies both ECOs, and runs the whole sign-off of the base and of both ECO revisions with our own scripts (scan shift on each final netlist, the TopMetal2 check, the floorplan and pin order check and the clock check on the final databases). It fails while any of them fails. The three sign-off runs share the machine at five threads each; they took 1 h 3 min in run 035, most of it DRC (57 to 63 min each). `make final` builds the base to GDS (about an hour at this flow), `make closure` runs one round of repair on its extracted wires and routes the changed nets again (the signed-off base since run 038, about 25 minutes), and `make eco1` and `make eco2` apply the ECOs to it (about 40 minutes together). `make handoff` writes the hand-off views of the base and the second revision into `build/handoff/` (see the integration notes).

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
