FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/base
SRAM      := RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_WORK)/views/$(SRAM)_$(corner).lib)
ORFS      := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
PYTHON_EXE ?= python3

# INPUT DATES
ifeq ($(MAKELEVEL),0)
KEEP_DATES := $(shell python3 scripts/keep_dates.py $(FLOW_WORK)/input_dates.json rtl constraints flow design.json eco tb scripts tests >&2)
endif

.PHONY: synth floorplan place grt cts route final closure check_floorplan early picture clean_flow \
	scan_sim scan_sim_final check_no_topmetal2 check_final_floorplan check_clocks check_clocks_final check_ties check_ties_final \
	check_cases power_sources layout_picture unit_picture signoff

# AREA RECOVERY
# The flow of release 1.2 unless AREA_RECOVERY is 1. The setting is kept in the build folder, so
# that a change reruns placement and what follows.
AREA_RECOVERY ?= 0
export AREA_RECOVERY
AREA_SETTING := $(shell mkdir -p $(FLOW_WORK) && (echo $(AREA_RECOVERY) | cmp -s - $(FLOW_WORK)/area_recovery || echo $(AREA_RECOVERY) > $(FLOW_WORK)/area_recovery))

# SRAM VIEWS
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a pF library, which stops
# repair at once (RSZ-0169). The flow reads a copy that states the intended 64 fF.
$(FLOW_WORK)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# STAGE SCRIPTS
# ORFS tracks only some hook scripts. A change to a stage's scripts removes that stage's results
# and all later ones, and config.mk counts for every stage. The flow takes its constraints from
# the copy that synthesis makes, so they go back to synthesis.
FLOORPLAN_SCRIPTS := flow/config.mk flow/setup.tcl flow/tracks.tcl flow/pins.tcl constraints/pin_order.txt \
                     flow/scan.tcl flow/floorplan.tcl flow/rows.tcl flow/capture.tcl flow/pdn.tcl
PLACE_SCRIPTS     := flow/spine_room.tcl flow/scan_chains.tcl flow/ties.tcl flow/fanout.tcl $(FLOW_WORK)/area_recovery flow/detail_place.tcl flow/place.tcl flow/spares.tcl flow/set_rc.tcl
CTS_SCRIPTS       := flow/clock_branches.tcl flow/clock.tcl flow/clock_sizing.tcl flow/clock_guard.tcl
ROUTE_SCRIPTS     := flow/route.tcl flow/global_route.tcl flow/antennas.tcl flow/mouth_buffers.tcl \
                     flow/route_check.tcl flow/route_finish.tcl flow/drc_report.tcl flow/eco.tcl flow/repair.tcl \
                     flow/mouths.tcl

$(FLOW_WORK)/constraints.stamp: constraints/flow.sdc constraints/func.sdc
	rm -f $(RESULTS)/1_2_yosys.sdc $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* \
		$(RESULTS)/5_* $(RESULTS)/6_*
	mkdir -p $(@D)
	touch $@
$(FLOW_WORK)/floorplan.stamp: $(FLOORPLAN_SCRIPTS) $(FLOW_WORK)/constraints.stamp
	rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@
$(FLOW_WORK)/place.stamp: $(PLACE_SCRIPTS) $(FLOW_WORK)/floorplan.stamp
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@
$(FLOW_WORK)/cts.stamp: $(CTS_SCRIPTS) $(FLOW_WORK)/place.stamp
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@
$(FLOW_WORK)/route.stamp: $(ROUTE_SCRIPTS) $(FLOW_WORK)/cts.stamp
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

# FLOW
synth: $(SRAM_LIBS) $(FLOW_WORK)/constraints.stamp
	$(ORFS) $@

floorplan: $(SRAM_LIBS) $(FLOW_WORK)/floorplan.stamp
	$(ORFS) $@

place: $(SRAM_LIBS) $(FLOW_WORK)/place.stamp
	$(ORFS) $@

cts: $(SRAM_LIBS) $(FLOW_WORK)/cts.stamp
	$(ORFS) $@

# Global route and its repair at 2 threads, detailed route at 7: the repair's result depends on
# the thread count, and these are the counts of the routed base (run 036).
route: $(SRAM_LIBS) $(FLOW_WORK)/route.stamp
	$(ORFS) NUM_CORES=2 $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=7 route

final: route
	$(ORFS) finish

# REPAIR ON THE ROUTED WIRES
# Each round repairs the finished database of the round before on its extracted wires. Round 1
# starts from the base and writes closure1, the last round writes closure, which sign-off and the
# ECOs read. With CLOSURE_ROUTE = incremental a round routes only the touched nets and then runs
# the final report, with full the flow's own route and finish stages route the whole design
# again, without their mouth buffer hook since the repair script splits those nets itself.
CLOSURE_ROUTE  := incremental
# One repair mode for each round, in order. sizing buffers only the nets over the electrical
# limits and sizes cells. rebuffer sizes and also puts buffers after gates that the kit has in one
# drive only. full also removes old buffer chains on failing paths, rebuffers and clones (runs
# 029 to 033). On the base of run 038 one sizing round left -0.299 ns at sign-off, a second
# -0.273 ns, both on o21ai_1 and nand3_1 gates driving long wires, which a rebuffer round takes on
# (run 039). On the second base of run 042 a fourth round of sizing took the flow's reading from
# +0.04 to -0.19 ns at sign-off, so the rebuffer round stays the last.
CLOSURE_REPAIRS := sizing sizing rebuffer
CLOSURE_ROUNDS := $(words $(CLOSURE_REPAIRS))
# The setup margin of a rebuffer round, in ns: the nets that repair changes are timed on the
# placement estimate until routed, which read a 430 um decoder net at 0.10 pF wire against 0.14
# extracted (run 039).
CLOSURE_SETUP_MARGIN := 0.2
# repair_design's slew and load margins in the closure, in percent. The route stage already
# repairs with 20%; 30% here buffered the check channel's word nets, whose routes then stood on
# Metal4 shorts with SRAM B4's supplies (run 038).
CLOSURE_DESIGN_MARGIN := 5
CLOSED := $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/closure

# The signed-off database: the last closure round, which routes clean on the base of run 038
# (runs 029 to 037 signed off the finished base, since the closure did not). Sign-off's
# configurations name the same variant.
SIGNED_VARIANT := closure
SIGNED := $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/$(SIGNED_VARIANT)

.PHONY: signed
ifeq ($(SIGNED_VARIANT),closure)
signed: closure
else
signed: final
endif

closure: final
	$(MAKE) --no-print-directory $(CLOSED)/6_final.gds

# Each round is a target of its own, so that a change to the last round's mode reruns only that
# round. Round N writes the variant closureN, the last writes closure.
CLOSURE_SCRIPTS := flow/closure.tcl flow/repair.tcl flow/eco.tcl flow/drc_report.tcl flow/mouths.tcl flow/spef_filter.py flow/clock_guard.tcl
closure_variant = $(if $(filter $(1),$(CLOSURE_ROUNDS)),closure,closure$(1))
closure_start = $(if $(filter 1,$(1)),base,$(call closure_variant,$(shell expr $(1) - 1)))

define closure_round
$(FLOW_WORK)/results/ihp-sg13g2/foix_elx/$(call closure_variant,$(1))/6_final.odb: \
		$(FLOW_WORK)/results/ihp-sg13g2/foix_elx/$(call closure_start,$(1))/6_final.odb $(CLOSURE_SCRIPTS)
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/foix_elx/$(call closure_variant,$(1))
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/$(call closure_variant,$(1))
	$(ORFS) FLOW_VARIANT=$(call closure_variant,$(1)) NUM_CORES=8 CLOSURE_ROUND=$(1) CLOSURE_ROUNDS=$(CLOSURE_ROUNDS) \
		CLOSURE_START=$(call closure_start,$(1)) CLOSURE_ROUTE=$(CLOSURE_ROUTE) \
		CLOSURE_REPAIR=$(word $(1),$(CLOSURE_REPAIRS)) CLOSURE_DESIGN_MARGIN=$(CLOSURE_DESIGN_MARGIN) \
		CLOSURE_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/closure.tcl \
		RUN_LOG_NAME_STEM=4_2_closure
	if [ $(CLOSURE_ROUTE) = full ]; then \
		$(ORFS) FLOW_VARIANT=$(call closure_variant,$(1)) PRE_DETAIL_ROUTE_TCL= do-5_1_grt || exit 1; \
		$(ORFS) FLOW_VARIANT=$(call closure_variant,$(1)) PRE_DETAIL_ROUTE_TCL= NUM_CORES=8 \
			do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc || exit 1; \
		$(ORFS) FLOW_VARIANT=$(call closure_variant,$(1)) do-finish || exit 1; \
	else \
		$(ORFS) FLOW_VARIANT=$(call closure_variant,$(1)) do-6_report || exit 1; \
	fi
endef
$(foreach round,$(shell seq $(CLOSURE_ROUNDS)),$(eval $(call closure_round,$(round))))

$(CLOSED)/6_final.gds: $(CLOSED)/6_final.odb
	$(ORFS) FLOW_VARIANT=closure do-gds

# Trial global route of the placed design, with congestion and slow-corner timing reports.
grt: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=3_6_trial_route

# PICTURES
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef,$(PLATFORM_LEF)/sg13g2_stdcell.lef,$(PLATFORM_LEF)/$(SRAM).lef

picture: place
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' > $(FLOW_WORK)/write_def.tcl
	openroad -no_init -exit $(FLOW_WORK)/write_def.tcl
	klayout -zz -r flow/picture.py -rd design=$(FLOW_WORK)/3_place.def -rd lefs=$(LEFS) \
		-rd out=$(CURDIR)/runs/placement.png

layout_picture: signed
	klayout -zz -r flow/layout_picture.py -rd design=$(SIGNED)/6_final.gds -rd out=$(CURDIR)/runs/layout.png

# Standard cells coloured by unit, with the macros, the fences and the TopMetal1 straps.
unit_picture: signed
	DATABASE=$(SIGNED)/6_final.odb BOXES=$(FLOW_WORK)/unit_boxes.txt \
		openroad -no_init -threads 4 -exit flow/unit_picture.tcl
	klayout -zz -r flow/unit_picture.py -rd boxes=$(FLOW_WORK)/unit_boxes.txt -rd out=$(CURDIR)/runs/floorplan.png

# CHECKS
check_floorplan: place
	DATABASE=$(RESULTS)/3_place.odb openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

# Skew and insertion delay of each clock at both corners, once the tree is built, and the slew on
# the clock nets in both modes. The constraints of one mode are read per run, so shift runs apart.
check_clocks: cts
	status=0; \
	for mode in func shift; do \
		MODE=$$mode DATABASE=$(RESULTS)/4_cts.odb openroad -no_init -threads 4 -exit scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# The flow extracts the routed layout once, with the kit's single RC model. Each corner reads it
# with sign-off's capacitance scale (1.12 slow, 0.88 fast).
check_clocks_final: signed
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(SIGNED)/6_final.spef > $(FLOW_WORK)/6_final_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(SIGNED)/6_final.spef > $(FLOW_WORK)/6_final_fast.spef
	status=0; \
	for mode in func shift; do \
		MODE=$$mode DATABASE=$(SIGNED)/6_final.odb SPEF_SLOW=$(FLOW_WORK)/6_final_slow.spef \
			SPEF_FAST=$(FLOW_WORK)/6_final_fast.spef openroad -no_init -threads 4 -exit scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# Tie sharing: fanout, reach, one unit, voter inputs, registers kept apart, code words and the
# SRAM BIST enables.
check_ties: place
	DATABASE=$(RESULTS)/3_place.odb openroad -no_init -threads 4 -exit scripts/check_ties.tcl

check_ties_final: signed
	DATABASE=$(SIGNED)/6_final.odb openroad -no_init -threads 4 -exit scripts/check_ties.tcl

# BAD INPUTS
# Each generator spoils a copy of the signed database, and its check must fail on the item that
# the spoiled part belongs to. Not in CI, since it needs the routed database.
CASES := build/cases

check_cases: signed
	rm -rf $(CASES)
	mkdir -p $(CASES)
	DATABASE=$(SIGNED)/6_final.odb OUTPUT=$(CASES)/share_tie_across_copies.odb \
		openroad -no_init -exit tests/cases/share_tie_across_copies.tcl
	if DATABASE=$(CASES)/share_tie_across_copies.odb openroad -no_init -threads 4 -exit scripts/check_ties.tcl \
		> $(CASES)/check_ties.log; then exit 1; fi
	grep '^FAIL units ' $(CASES)/check_ties.log
	for rule in voter:voters write_word:code_words read_word:code_words bist:bist apart:apart; do \
		DATABASE=$(SIGNED)/6_final.odb OUTPUT=$(CASES)/tie_$${rule%%:*}.odb RULE=$${rule%%:*} \
			openroad -no_init -exit tests/cases/share_tie_rules.tcl || exit 1; \
		if DATABASE=$(CASES)/tie_$${rule%%:*}.odb openroad -no_init -exit scripts/check_ties.tcl \
			> $(CASES)/check_ties_$${rule%%:*}.log; then exit 1; fi; \
		grep "^FAIL $${rule#*:} " $(CASES)/check_ties_$${rule%%:*}.log || exit 1; \
	done
	DATABASE=$(SIGNED)/6_final.odb OUTPUT=$(CASES)/weak_clock_buffer.odb \
		openroad -no_init -exit tests/cases/weak_clock_buffer.tcl
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(SIGNED)/6_final.spef > $(CASES)/6_final_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(SIGNED)/6_final.spef > $(CASES)/6_final_fast.spef
	if DATABASE=$(CASES)/weak_clock_buffer.odb SPEF_SLOW=$(CASES)/6_final_slow.spef SPEF_FAST=$(CASES)/6_final_fast.spef \
		openroad -no_init -threads 4 -exit scripts/check_clocks.tcl > $(CASES)/check_clocks.log; then exit 1; fi
	grep '^FAIL slow.func.slew ' $(CASES)/check_clocks.log

check_final_floorplan: signed
	DATABASE=$(SIGNED)/6_final.odb openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

scan_sim: place
	echo 'read_db $(RESULTS)/3_place.odb; write_verilog $(FLOW_WORK)/3_place.v' > $(FLOW_WORK)/write_placed.tcl
	openroad -no_init -exit $(FLOW_WORK)/write_placed.tcl
	SCAN_SHIFT_DIR=build/scan/placed scripts/scan_shift.sh $(FLOW_WORK)/3_place.v $(RESULTS)/scan_chains.txt

scan_sim_final: signed
	SCAN_SHIFT_DIR=build/scan/final scripts/scan_shift.sh $(SIGNED)/6_final.v $(RESULTS)/scan_chains.txt

check_no_topmetal2: signed
	$(PYTHON_EXE) scripts/check_no_topmetal2.py $(SIGNED)/6_final.gds

# Feed points of the power grid in the sign-off configuration, from the final database.
power_sources: signed
	DATABASE=$(SIGNED)/6_final.odb openroad -no_init -exit scripts/power_sources.tcl

early: place
	signoff run signoff/foix_elx.toml --early $(RESULTS)/3_place.odb --out $(FLOW_WORK)/early -j 4

# SIGN-OFF
# Every check runs on the base and on both revisions of the ECOs, and the target fails at the end
# if any of them failed. The three sign-off runs share the machine, five threads each.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv, which later runs are
# compared against.
SIGNOFF_FLAGS ?=

signoff: signed eco2
	status=0; \
	$(MAKE) --no-print-directory scan_sim_final || status=1; \
	$(MAKE) --no-print-directory check_no_topmetal2 || status=1; \
	$(MAKE) --no-print-directory check_final_floorplan || status=1; \
	$(MAKE) --no-print-directory check_clocks_final || status=1; \
	if [ "$(AREA_RECOVERY)" = 1 ]; then $(MAKE) --no-print-directory check_ties_final || status=1; fi; \
	$(MAKE) --no-print-directory check_ecos || status=1; \
	signoff run signoff/foix_elx.toml --out build/signoff_full -j 5 $(SIGNOFF_FLAGS) > build/signoff_full.log 2>&1 & base=$$!; \
	signoff run signoff/foix_elx_eco1.toml --out build/signoff_eco1 -j 5 $(SIGNOFF_FLAGS) > build/signoff_eco1.log 2>&1 & eco1=$$!; \
	signoff run signoff/foix_elx_eco2.toml --out build/signoff_eco2 -j 5 $(SIGNOFF_FLAGS) > build/signoff_eco2.log 2>&1 & eco2=$$!; \
	wait $$base || status=1; wait $$eco1 || status=1; wait $$eco2 || status=1; \
	tail -n 40 build/signoff_full.log build/signoff_eco1.log build/signoff_eco2.log; \
	exit $$status

clean_flow:
	rm -rf $(FLOW_WORK)

include ci.mk

include eco.mk

include handoff.mk
