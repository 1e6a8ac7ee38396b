# Foix-ELX

Foix-ELX is the uplink e-link port group crossbar of a radiation-tolerant link concentrator, on IHP SG13G2. It packs the 32 uplink e-links, in eight groups of four ports, into the fields of a 256-bit frame and sends one 32-bit word per 140 MHz cycle to the FEC encoder. Each egress bit can take any frame bit, through selects held in two table sets of five 64x64 SRAMs with (40,32) SEC-DED correction on read. The tables are written and read back in-band over a byte stream on a 40 MHz slow-control clock, and a commit swaps the sets at a frame boundary under a triplicated, voted controller. The 80-bit downlink frame bus crosses the block in three register stages.

![floorplan of run 030: the four data pairs of SRAMs to the west with their channels, the channel-mouth fences and controller copies in the spine, the check pair to the north-east, the crossbar and staging in the east region, the configuration path in the south-west corridor and the downlink along the south; cells coloured by unit](runs/floorplan.png)

The picture (`make unit_picture`, base of run 030) shows macros, fences and cells by unit. Cells with flat synthesis names take the unit of most of their neighbours, so unit borders in the east region are approximate. The routed layout with every metal layer is `runs/layout.png` (run 020).

## Targets and results

The RTL was frozen at commit 7c32cde (run 018), and has one change after the freeze (commit f37405a, run 033): each table channel votes the controller copies itself. Figures name their run in `runs/`. Those of the routed design come from run 030: `make signoff SIGNOFF_FLAGS=--record` at commit 05a0383, which signs off the base and both ECO revisions. Its base was built by `make final` at commit fbdac22 from the placement of commit 710b5ad (the commits between change no stage before the tree; later commits change the closure stage, which sign-off does not read, and the fallback of the ECO legalization, which the ECO runs of run 030 did not reach). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates, 3% setup uncertainty and sign-off's extraction, with scan flops and clock gates in. The design is one flat level, `foix_elx`, so its sign-off timing is already flat timing. A revision is signed off only where its run ends SIGNOFF PASS, and none has.

| target | specification | base (run 030) | second revision, ECO 1 and ECO 2 (run 030) |
|---|---|---|---|
| `clk_core` | 7.142 ns (140 MHz) | setup missed by 2.684 ns on 275 of 7,719 endpoints in `func` (TNS -157.8 ns); hold met (+0.050 ns) | setup missed by 2.814 ns on 344 of 7,749 endpoints (TNS -222.4 ns); hold met |
| `clk_sc` | 25 ns (40 MHz) | met | met |
| scan shift | 40 ns (25 MHz) | met | met |
| port budgets | 3.6 ns ingress, 2.9 ns egress, 3.2 ns downlink, 10 ns configuration | no port path among the worst paths that sign-off reports | the same |
| cells | about 30,000 | 28,825 in the synthesized netlist; 535,337 um² of standard cells routed | ECO 1 added 5 cells, ECO 2 added or moved 280 (at most 300 each) |
| SRAMs | ten 64x64 | ten `RM_IHPSG13_1P_64x64_c2_bm_bist` | the same |
| payload rate | 32 bits per cycle | 32 (bench run `workload`) | 32 |
| latency, last ingress cycle to first egress word | at most 5 cycles, every mapping | 2 cycles for every frame, mappings 0 to 7 in both sets (bench assertion, runs `mappings`, `sweep`) | the same; the swap rule of ECO 1 in bench run `eco1_swap` |
| outline | about 1.6:1 from 45% starting utilization | die 1,795.68 x 1,130.22 um (2.0295 mm², 1.589:1), core 1,775.52 x 1,107.54 um, 44.8% at the start (run 018) | the same outline, pins and pin order |
| utilization | 45% at the start | 49.6% at placement, 52.9% routed | 53.1% routed |
| global route | no overflow | 50 units, from the split clock gates | (incremental routes of the ECOs) |
| detailed route | no violation | 5 Metal5 shorts left by the antenna round over SRAM A3; sign-off finds one, VSS with `pair_data[192]` | none |
| signal layers | Metal1 to Metal5; grid on Metal5 and TopMetal1; no TopMetal2 | as specified; no TopMetal2 shape in the GDS | the same |
| static IR drop | 3% per rail | passes (`ir` group); power 80.8 mW | passes; power 81.0 mW |
| slew, load, fanout | kit limits | 134 pins over slew, 80 over load, 14 over fanout (worst 13, on the enable of a split clock gate); 6 scan ports without a port buffer | 136, 81, 14; the same 6 ports |
| DRC and LVS | clean | DRC clean with the kit's decks (57 min; density not checked by the command); LVS fails on the same short | DRC and LVS clean for ECO 1 and for the second revision |
| clock tree (our check) | plan's limits | insertion 2.659 ns, skew 0.253 ns slow and 0.144 ns fast (limits 3.0, 0.45, 0.25) | passes on the second revision |
| scan | eight chains, seven on `clk_core`, one on `clk_sc` | 3,094 scan flops, shift simulation passes on the final netlist | 3,109 scan flops, shift simulation passes on the ECO netlist |
| coverage | 90% lines and branches | 99.5% lines, 97.9% branches (CI) | the second revision's bench: 16 items pass |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (CI) | |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing and LVS (the short), with slack and electrical open in the pending list; 24 groups pass | SIGNOFF OPEN: slack and electrical, every miss in the pending list; 27 groups pass (ECO 1: SIGNOFF OPEN, the same) |

The table is the last whole sign-off, run 030, which is of the frozen RTL. The base with the per-channel voters was rebuilt in run 033 and signed off without DRC and the function checks (commit 857584e, whose base stages are those of f37405a). Its routing and LVS are clean, and hold, antennas, clocks, grid, IR drop and our clock, scan and TopMetal2 checks pass. Setup is worse than in run 030: -5.662 ns on 370 endpoints at the slow corner (TNS -654.4 ns) and -0.303 ns on 4 at the typical corner, with 258 slew, 109 load and 13 fanout misses. The change itself took the table address paths from -2.684 to -1.059 ns. The two worst families of run 033 start with one small gate driving a long routed wire (0.33 and 0.42 pF), which the repair on the extracted wires removes, but that repair does not yet route clean. The ECO revisions have not been rebuilt on this base.

## Status

Closed:

- Specification (including the second revision), design review table with rows E1 to E5 for the ECOs, ECO design and integration notes in `doc/`.
- Full-size RTL at `SLOTS` = 8, frozen at commit 7c32cde, with the outline fixed (run 018), and one change after the freeze for the table address (per-channel voters, run 033), reviewed (design review rows V1 to V7), proven equivalent to the frozen `table_set`, with the bench, coverage and mutants as before and a netlist check of the voters' wiring.
- Reference model and self-checking testbench (twelve runs) with a latency assertion for every mapping, coverage and mutants above the bars, four-state simulation. All run in CI. The two surviving mutants are shown unobservable at the ports in the plan (section Mutants without a test).
- Constraints by mode, and the flow from synthesis to GDS on a floorplan built by query: macro pairs facing their channels, pins placed from the committed pin order file, fences at the channel mouths and for the crossbar select registers, channel rows cleared at the mouths, spare gate clusters where the ECOs land, scan chains stitched by placement, a clock tree with clock gates split to at most 32 registers and balanced by group and leaf, buffers at the channel mouths for nets that reach two channels.
- Correlation of the flow with sign-off (runs 022, 023): wire and via RC fitted to the extraction at each corner with sign-off's capacitance scale; on the same database the flow's extraction-based report and sign-off give the same worst slack, endpoint count and TNS.
- Hold in both modes at every corner, and our clock check on the routed base and second revision (runs 028, 030): insertion 2.66 ns and skew 0.25 ns at the slow corner, from 3.84 ns and 1.03 ns in run 024. This was the third attempt at the clock limits.
- Clock fanout of 8 on every clock net, two free slots on every leaf for the ECOs, and SRAM `A_DOUT` held to the kit's 64 fF at sign-off through the kit's own SRAM views.
- Both ECOs applied by script on the routed base of run 030 and run through the whole sign-off as their own levels, ending SIGNOFF OPEN with every miss in the pending list: ECO 1 from the spare cells of each controller copy (5 cells, none moved), ECO 2 with the cones of the new and changed registers copied from the flow's synthesis of the patched RTL (280 cells), new flops on free leaves and balanced chains, routing and antennas clean, equivalence with the patched RTL, the frozen checks and each revision's bench (ECO 1 runs `eco1_swap`, the second revision `eco1_swap` and `eco2_errors`) passing.
- Hand-off views of both revisions (`make handoff`): database, GDS, LEF, Liberty per corner, netlists, SPEF per RC corner, mode SDCs and pin order, built from run 030 (see the integration notes).
- Own checks, each seen to fail once on a bad input: scan shift through every chain, floorplan, outline and pin order with the ECO readiness items (`check_floorplan.tcl`), clock skew and insertion (`check_clocks.tcl`), the TopMetal2 check, placed macros and supplies, the netlist's kept registers, table voters and SRAM input registers, the violation count that stops the ECO and closure route, and the latency assertion in the bench.

Open:

- Setup on `clk_core` in `func`: -2.684 ns on 275 endpoints in the base and -2.814 ns on 344 in the second revision (run 030, frozen RTL), and -5.662 ns on 370 endpoints in the rebuilt base with the per-channel voters (run 033, without DRC). The paths are mostly wire: the channel set select to the corrected select registers, the configuration path's registers at the channel mouths, and the crossbar, each behind a small gate that drives a long routed wire in run 033. Repair at global route reads the design far worse than sign-off does (-6.04 against -2.684 ns on run 030, run 032), so the repair runs on the extracted wires. That repair reached -0.562 ns on the run 020 layout (run 023) and -1.70 ns on run 033 by electrical repair and sizing alone, but none of its rounds has routed clean: Metal5 shorts over SRAM B4 (runs 025, 031), channel overflow when routed afresh (run 029), full mouth fences (run 031, now dissolved at closure), and about 100 Metal4 shorts over SRAMs B0 and B4 where the detailed router leaves the guides of six nets (runs 032, 033). Still to try: keeping the router on its guides there, and room at the check channel's mouth.
- The base of run 030 ended its detailed route with 5 Metal5 shorts after its antenna round, which the flow did not stop on; sign-off's routing and LVS checks see one of them (VSS with `pair_data[192]` over SRAM A3). The rebuilt base of run 033 routed clean. The ECO and closure route now stops on any violation left after two clean-up passes (`tests/cases/route_violations.tcl` in CI), but the base's own route stage still does not.
- Slew, load and fanout: 134, 80 and 14 pins at the slow corner in the base of run 030, 258, 109 and 13 in run 033; the worst fanout miss is the enable of a clock gate split by the tree step, and no repair after the tree sees such nets. Six scan ports have no port buffer; the closure stage adds them but is not in the signed-off database.
- Our floorplan check: utilization 52.9% routed against our band of 40 to 50%, and 91.5% (run 030) and 91.7% (run 033) in the densest unfenced 50 um window of the spine against the plan's 50%.
- Global routing ends with 50 (run 030) and 71 (run 033) overflow units before the mouth buffers.
- The ECO 2 group registers add their own setup miss (review row E1).
- Release 1.0 is not declared: several misses have had fewer than three attempts.
- The locked limits give `cells = 60000`, twice the specification's 30,000, so the sign-off size check is looser than the specification. The table above compares against the specification.
- The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the four-state simulation in Icarus, the flow through placement with our checks of the placed design (macros, supplies, floorplan and scan targets, kept syndromes and controller copies, SRAM input registers without reset), a shift through every scan chain of the placed netlist, and `signoff run --early` on the placed database in both modes.

`make signoff` rebuilds the design from synthesis to GDS, applies both ECOs, and runs the whole sign-off of the base and of both ECO revisions with our own scripts (scan shift on each final netlist, the TopMetal2 check, the floorplan and pin order check and the clock check on the final databases). It fails while any of them fails. The three sign-off runs share the machine at five threads each; they took 1 h 7 min in run 030, most of it DRC (57 to 63 min each). `make closure` runs the repair on the routed wires as a variant of its own (not yet in the signed-off database; at this commit its route stops on the Metal4 shorts of run 033), and `make eco1` and `make eco2` apply the ECOs. `make handoff` writes the hand-off views of the base and the second revision into `build/handoff/` (see the integration notes).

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
