# Foix-ELX

Foix-ELX is the uplink e-link port group crossbar of a radiation-tolerant link concentrator, on IHP SG13G2. It packs the 32 uplink e-links, in eight groups of four ports, into the fields of a 256-bit frame and sends one 32-bit word per 140 MHz cycle to the FEC encoder. Each egress bit can take any frame bit, through selects held in two table sets of five 64x64 SRAMs with (40,32) SEC-DED correction on read. The tables are written and read back in-band over a byte stream on a 40 MHz slow-control clock, and a commit swaps the sets at a frame boundary under a triplicated, voted controller. The 80-bit downlink frame bus crosses the block in three register stages.

![layout of run 020: data column of four SRAM pairs to the west, spine, check pair to the north-east, crossbar in the east region, downlink band along the south](runs/layout.png)

## Targets and results

The RTL is frozen at commit 7c32cde (run 018). Figures name their run in `runs/`. Those of the routed design come from `make signoff` on a clean checkout, run 020 (commit cd56a63). A trial repair on the routed wires (run 021) is recorded but not in the flow. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates and 3% setup uncertainty, extracted by the sign-off command, with scan flops and clock gates in. The design is one flat level, `foix_elx`, so its sign-off timing is already flat timing.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` | 7.142 ns (140 MHz) | setup missed by 2.351 ns on 336 of 7,602 endpoints in `func`; hold met in both modes at every corner | 020 |
| `clk_sc` | 25 ns (40 MHz) | met | 020 |
| scan shift | 40 ns (25 MHz) | met, setup and hold | 020 |
| port budgets | 3.6 ns ingress, 2.9 ns egress, 3.2 ns downlink, 10 ns configuration | met (no port path among the misses) | 020 |
| cells | about 30,000 | 25,554 at sign-off (28,825 in the synthesized netlist); 30,119 at the first synthesis | 020, 000 |
| SRAMs | ten 64x64 | ten `RM_IHPSG13_1P_64x64_c2_bm_bist` | |
| payload rate | 32 bits per cycle | 32 | bench run `workload` |
| latency, last ingress cycle to first egress word | at most 5 cycles, every mapping | 2 cycles for every frame, mappings 0 to 7 in both sets (bench assertion) | bench runs `mappings`, `sweep` |
| outline | about 1.6:1 from 45% starting utilization | die 1,795.68 x 1,130.22 um (2.0295 mm², 1.589:1), core 1,775.52 x 1,107.54 um, 44.8% at the start | 018 |
| utilization | 45% at the start | 49.5% at placement, 52.4% routed | 020 |
| global route | no overflow | 6 units, nets across the macros then split at the channel mouths | 020 |
| detailed route | no violation | none | 020 |
| signal layers | Metal1 to Metal5; grid on Metal5 and TopMetal1; no TopMetal2 | as specified; no TopMetal2 shape in the GDS | 020 |
| static IR drop | 3% per rail | 0.26% on VDD and on VSS | 020 |
| slew, load, fanout | kit limits | 201 pins over slew, 79 over load, 7 clock buffers over fanout | 020 |
| DRC and LVS | clean | DRC clean (the kit's decks, density not checked by the command), LVS clean | 020 |
| scan | eight chains, seven on `clk_core`, one on `clk_sc` | 3,094 scan flops, shift simulation passes on the final netlist | 020 |
| coverage | 90% lines and branches | 99.5% lines, 97.9% branches | CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | CI |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, record | 020 |

## Status

Closed:

- Specification, design review table and integration notes in `doc/`.
- Full-size RTL at `SLOTS` = 8, frozen at commit 7c32cde, with the outline fixed (run 018).
- Reference model and self-checking testbench (twelve runs) with a latency assertion for every mapping, coverage and mutants above the bars, four-state simulation. All run in CI.
- Constraints by mode, and the flow from synthesis to GDS on a floorplan built by query: macro pairs facing their channels, fences at the channel mouths and for the crossbar select registers, channel rows cleared at the mouths, scan chains stitched by placement, a clock tree built by branches, repair at global route, buffers at the channel mouths for nets that reach two channels.
- A routed database and GDS of the full design, and a whole sign-off run of it in both modes (run 020). Every miss stands in `signoff/pending` with its figure.
- Own checks, each seen to fail once on a bad input: scan shift through every chain, floorplan and outline (`check_floorplan.tcl`), clock skew and insertion (`check_clocks.tcl`), the TopMetal2 check, placed macros and supplies, the netlist's kept registers and SRAM input registers, and the latency assertion in the bench.

Open:

- Setup on `clk_core` in `func` (-2.351 ns at sign-off, run 020) and the slew, load and fanout limits. The global-route estimate read the long channel and crossbar nets up to 1.7 ns better than their extraction. A repair on the extracted wires after detailed routing (run 021) took the sign-off figures to -1.104 ns and 37 slew and 32 load misses, but its second detailed route left 9,487 minimum-area violations and 49 antenna misses, so it is not in the flow yet. The seven fanout misses are root buffers of the `u_cfg.g_cg_pair` gated clocks, which the tree builder leaves at 16.
- Our clock check: `clk_core` insertion 3.018 ns and skew 0.795 ns at the slow corner, over our limits of 3.0 and 0.45 ns, at the gated write registers of the pairs.
- Utilization after routing is 52.4%, over the floorplan band of 40 to 50% that we set ourselves.
- Global routing still ends with 6 overflow units before the mouth buffers.
- One mutant of each draw survives. `sync_2ff` stage 1 without reset is cleared by the clock during every reset, and a capture enable stuck at 1 reloads an unchanged `A_DOUT`. Neither changes a port in any test we could write.
- The locked limits give `cells = 60000`, twice the specification's 30,000, so the sign-off size check is looser than the specification. The table above compares against the specification.
- The clock-path slew is not limited by the constraints, so no slew script of ours is needed.
- The sign-off command's figure record (`runs/signoff.csv`) has not been written, since that needs a whole run with `--record`.
- The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the four-state simulation in Icarus, the flow through placement with our checks of the placed design (macros, supplies, floorplan and scan targets, kept syndromes and controller copies, SRAM input registers without reset), a shift through every scan chain of the placed netlist, and `signoff run --early` on the placed database in both modes.

`make signoff` rebuilds the design from synthesis to GDS and runs the whole sign-off with our own scripts (scan shift on the final netlist, the TopMetal2 check, the floorplan check and the clock check on the final database). It fails while any of them fails. On 8 cores the sign-off run took 1 h 3 min, 58 min of it DRC (run 020).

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
