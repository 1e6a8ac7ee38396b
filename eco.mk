# SECOND REVISION, ECO 1
# The swap rule and its bench run are patched into a copy of the RTL and bench. Sign-off reads a
# design's files from the project root, so the copy's design.json names the RTL, the bench and
# its model with the copy's folder in front.
ECO1_DIR   ?= build/eco1
ECO1_SRC   := $(ECO1_DIR)/src
ECO1_FILES  = $(shell python3 -S -c "import json; print(' '.join(json.load(open('$(ECO1_SRC)/design.json'))['files']))")
ECO1_SYNTH := $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco1_synth
ECO1       := $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco1

.PHONY: eco1

$(ECO1_SRC)/design.json: design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) eco/eco1_rtl.patch eco/eco1_bench.patch scripts/localize_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	for name in eco1_rtl eco1_bench; do \
		patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/$$name.patch || exit 1; \
	done
	python3 scripts/localize_design.py $(ECO1_SRC)

# The flow's own synthesis of the patched RTL, which equivalence compares the patched layout with.
$(ECO1_SYNTH)/1_2_yosys.v: $(ECO1_SRC)/design.json $(SRAM_LIBS) constraints/flow.sdc flow/config.mk
	rm -rf $(ECO1_SYNTH)
	$(ORFS) FLOW_VARIANT=eco1_synth VERILOG_FILES="$(abspath $(ECO1_FILES))" synth

# The closed base revision with the new gates, its touched nets routed again, then the stock
# final report and GDS.
$(ECO1)/6_final.gds: $(SIGNED)/6_final.odb $(SRAM_LIBS) flow/eco1.tcl flow/eco.tcl flow/eco_netlist.tcl flow/drc_report.tcl flow/mouths.tcl flow/setup.tcl
	rm -rf $(ECO1)
	mkdir -p $(ECO1)
	$(ORFS) FLOW_VARIANT=eco1 NUM_CORES=8 ECO_START=$(SIGNED_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1
	cp $(SIGNED)/6_final.sdc $(ECO1)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco1 do-6_report
	$(ORFS) FLOW_VARIANT=eco1 do-gds

eco1: signed
	$(MAKE) --no-print-directory $(ECO1_SYNTH)/1_2_yosys.v $(ECO1)/6_final.gds

# SECOND REVISION, ECO 2
# The error flags are patched on top of the swap rule, and both bench patches with them, so the
# copy's design.json names the RTL, the bench and its model with the copy's folder in front.
ECO2_DIR   ?= build/eco2
ECO2_SRC   := $(ECO2_DIR)/src
ECO2_FILES  = $(shell python3 -S -c "import json; print(' '.join(json.load(open('$(ECO2_SRC)/design.json'))['files']))")
ECO2_SYNTH := $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2_synth
ECO2       := $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2

.PHONY: eco2 scan_sim_eco2

$(ECO2_SRC)/design.json: design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) eco/eco1_rtl.patch eco/eco1_bench.patch \
		eco/eco2_rtl.patch eco/eco2_bench.patch scripts/localize_design.py
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	for name in eco1_rtl eco1_bench eco2_rtl eco2_bench; do \
		patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/$$name.patch || exit 1; \
	done
	python3 scripts/localize_design.py $(ECO2_SRC)

$(ECO2_SYNTH)/1_2_yosys.v: $(ECO2_SRC)/design.json $(SRAM_LIBS) constraints/flow.sdc flow/config.mk
	rm -rf $(ECO2_SYNTH)
	$(ORFS) FLOW_VARIANT=eco2_synth VERILOG_FILES="$(abspath $(ECO2_FILES))" synth

# The ECO step (variant eco2): the first revision's database with the cones of the new and changed
# registers copied in from the synthesis above, the new flops on clock leaves and scan chains, and
# the clock cells held in place, routed. Its database and extraction are copied to variant eco2r0.
# The base's closure rounds (flow/closure.tcl) then run on it, each routing only the nets that it
# changed: ECO2_REPAIRS names their repairs, and their variants are eco2r4 onwards, numbered on
# from the base's three rounds so that the buffers that a round names do not meet the base's. A
# last round gives the next drive to any driver over a slew or load limit on the last closure
# round's extraction and sets the clock cells back to PLACED (variant eco2 again), then the stock
# final report and GDS. The settings below are not tracked as inputs: after a change of them,
# remove $(ECO2)/6_final.gds to run the rounds again.
ECO2_REPAIRS := sizing rebuffer rebuffer rebuffer rebuffer rebuffer
ECO2_ROUNDS_FIRST := 4
# A gate of one drive on a path within the setup margin gets a buffer after it from this output
# slew on, looking at up to ECO2_REBUFFER_PATHS paths through distinct pins to each endpoint
# (flow/closure.tcl): decoder 7's class registers are reached over many syndrome inputs, each
# from an o21ai_1 or mux2_1 into 50 to 120 fF, and one path an endpoint left the others for later
# rounds. From one trial start (run 046), slews from 0.3 ns on with 20 paths put in 174 buffers and
# slews from 0.75 ns on with 100 paths 22, for the same routed slack (-0.36 ns from -0.72 ns).
# The sizing rounds size without pin swaps. A round that stops the tool (signal 11 in the global
# router's callback on a resized cell, seen on sizing rounds after a round that added buffers in
# two of three trials, and on the third buffer round of make eco2, run 046) is listed in
# 5_6_eco2_rounds.txt and not kept, and the rounds end there, since a round run again on the same
# start stops in the same place; the electrical round then starts from the last round that
# finished. Any other failure stops make. No sizing round follows a buffer round.
ECO2_REBUFFER_SLEW := 0.75
ECO2_REBUFFER_PATHS := 100
# The rounds time the nets that they change on the placement estimate, which read 0.26 to 0.40 ns
# better than the routed extraction on decoder 7's class paths in the trials of runs 045 and 046 (-0.26
# against -0.66 ns, -0.21 against -0.47 ns), so they aim at twice the base's margin.
ECO2_SETUP_MARGIN := 0.4
# The rounds end at the first one whose routed slack (flow/round_slack.tcl, on the round's own
# extraction with sign-off's capacitance scale) is at least this setup slack in ns with hold met:
# that reading gave -0.64 ns on round 6 of run 046, where sign-off read -0.643 ns.
ECO2_MET_SLACK := 0.03
ECO2_STEP := $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2r0
$(ECO2_STEP)/6_final.odb: $(ECO1)/6_final.gds $(ECO1_SYNTH)/1_2_yosys.v $(ECO2_SYNTH)/1_2_yosys.v $(SRAM_LIBS) flow/eco2.tcl flow/sizing.tcl flow/eco_cones.py flow/spef_filter.py \
		flow/eco.tcl flow/eco_netlist.tcl flow/drc_report.tcl flow/mouths.tcl flow/setup.tcl
	rm -rf $(ECO2) $(FLOW_WORK)/*/ihp-sg13g2/foix_elx/eco2r*
	mkdir -p $(ECO2)
	$(ORFS) FLOW_VARIANT=eco2 NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=5_6_eco2 \
		ECO1_SYNTH_NETLIST=$(ECO1_SYNTH)/1_2_yosys.v ECO2_SYNTH_NETLIST=$(ECO2_SYNTH)/1_2_yosys.v
	mkdir -p $(ECO2_STEP) $(FLOW_WORK)/reports/ihp-sg13g2/foix_elx/eco2r0
	cp $(ECO1)/6_final.sdc $(ECO2_STEP)/6_final.sdc
	cp $(ECO2)/5_6_eco2_after.spef $(ECO2_STEP)/6_final.spef
	: > $(FLOW_WORK)/reports/ihp-sg13g2/foix_elx/eco2r0/closure_$(shell expr $(ECO2_ROUNDS_FIRST) - 1)_drc.rpt
	cp $(ECO2)/6_1_fill.odb $(ECO2_STEP)/6_final.odb

$(ECO2)/6_final.gds: $(ECO2_STEP)/6_final.odb flow/eco2_electrical.tcl flow/sizing.tcl flow/round_slack.tcl $(CLOSURE_SCRIPTS)
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/foix_elx/eco2r[1-9]*
	start=eco2r0; round=$(ECO2_ROUNDS_FIRST); : > $(ECO2)/5_6_eco2_rounds.txt; \
	for repair in $(ECO2_REPAIRS); do \
		rm -rf $(FLOW_WORK)/*/ihp-sg13g2/foix_elx/eco2r$$round; \
		mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2r$$round; \
		if AREA_RECOVERY=0 $(ORFS) FLOW_VARIANT=eco2r$$round NUM_CORES=8 CLOSURE_ROUND=$$round CLOSURE_ROUNDS=99 \
				CLOSURE_START=$$start CLOSURE_ROUTE=incremental CLOSURE_REPAIR=$$repair \
				CLOSURE_REBUFFER_SLEW=$(ECO2_REBUFFER_SLEW) CLOSURE_REBUFFER_PATHS=$(ECO2_REBUFFER_PATHS) \
				CLOSURE_SIZING_MOVES=sizeup CLOSURE_DESIGN_MARGIN=$(CLOSURE_DESIGN_MARGIN) \
				CLOSURE_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/closure.tcl \
				RUN_LOG_NAME_STEM=4_2_closure; then \
			AREA_RECOVERY=0 $(ORFS) FLOW_VARIANT=eco2r$$round do-6_report || exit 1; \
			$(ORFS) FLOW_VARIANT=eco2r$$round run RUN_SCRIPT=$(CURDIR)/flow/round_slack.tcl RUN_LOG_NAME_STEM=6_9_round_slack || exit 1; \
			slack="$$(cat $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2r$$round/round_slack.txt)"; \
			echo "eco2r$$round: $$repair on $$start, routed $$slack" >> $(ECO2)/5_6_eco2_rounds.txt; \
			start=eco2r$$round; round=$$(expr $$round + 1); \
			if echo "$$slack" | awk -v met=$(ECO2_MET_SLACK) '{exit !($$2 >= met && $$4 >= 0)}'; then \
				echo "eco2r$$(expr $$round - 1) meets setup and hold, the rounds end" >> $(ECO2)/5_6_eco2_rounds.txt; \
				break; \
			fi; \
		elif grep -q '^Signal [0-9]* received' $(FLOW_WORK)/logs/ihp-sg13g2/foix_elx/eco2r$$round/4_2_closure.log; then \
			echo "eco2r$$round: $$repair on $$start stopped the tool ($$(grep -m1 '^Signal' $(FLOW_WORK)/logs/ihp-sg13g2/foix_elx/eco2r$$round/4_2_closure.log)), not kept" \
				| tee -a $(ECO2)/5_6_eco2_rounds.txt; \
			break; \
		else \
			exit 1; \
		fi; \
	done; \
	$(ORFS) FLOW_VARIANT=eco2 NUM_CORES=8 ECO2_LAST_ROUND=$$start run RUN_SCRIPT=$(CURDIR)/flow/eco2_electrical.tcl \
		RUN_LOG_NAME_STEM=5_7_eco2_electrical
	cp $(ECO1)/6_final.sdc $(ECO2)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco2 do-6_report
	$(ORFS) FLOW_VARIANT=eco2 do-gds

eco2: eco1
	$(MAKE) --no-print-directory $(ECO2_SYNTH)/1_2_yosys.v $(ECO2)/6_final.gds

# The frozen table of the second revision excuses the gates that ECO 2 removed and the start cells
# that its sizing step resized and the legalizer moved. The names come from synthesis and from the
# ECO's run, so the list is written again whenever the base is synthesized or ECO 2 run anew.
.PHONY: eco2_except
eco2_except: eco2
	python3 scripts/write_eco2_except.py $(FLOW_WORK)/reports/ihp-sg13g2/foix_elx/eco2/5_6_eco2_removed.txt \
		signoff/foix_elx_eco2.toml $(ECO1)/6_final.def $(ECO2)/6_final.def \
		$(FLOW_WORK)/reports/ihp-sg13g2/foix_elx/eco2/5_6_eco2_flops.txt

# PROPERTIES OF THE ERROR STAGE
# The error registers' rules and the valid that they take, proved by SBY on the patched RTL. Task
# set_late proves the same rules on a set tag one edge late, which must fail.
ECO2_PROPS := $(ECO2_DIR)/props
PROPS_FILES := tests/formal/eco2_props.sby tests/formal/eco2_errors_props.sv tests/formal/eco2_valid_props.sv

.PHONY: check_eco2_props
check_eco2_props: $(ECO2_SRC)/design.json $(PROPS_FILES) tests/cases/table_errors_set_late.patch
	rm -rf $(ECO2_PROPS)
	mkdir -p $(ECO2_PROPS)/table_errors_set_late
	cp $(PROPS_FILES) $(ECO2_PROPS)/
	cp $(ECO2_SRC)/rtl/table_errors.sv $(ECO2_PROPS)/table_errors_set_late/
	patch -p1 -d $(ECO2_PROPS)/table_errors_set_late < tests/cases/table_errors_set_late.patch
	cd $(ECO2_PROPS) && sby -f eco2_props.sby
	grep -q '^PASS' $(ECO2_PROPS)/eco2_props_errors/status
	grep -q '^PASS' $(ECO2_PROPS)/eco2_props_valid/status
	grep -q '^FAIL' $(ECO2_PROPS)/eco2_props_set_late/status

# Scan shift of the patched netlist, with the chains as the ECO left them.
scan_sim_eco2: eco2
	SCAN_SHIFT_DIR=$(ECO2_DIR)/scan scripts/scan_shift.sh $(ECO2)/6_final.v $(ECO2)/scan_chains.txt

# Our checks of both revisions: the scan shift of the ECO netlist, the floorplan with the pin
# order and the ties on each database, and the clock check of the second revision on its
# extraction in both modes.
.PHONY: check_ecos

check_ecos: eco2
	status=0; \
	$(MAKE) --no-print-directory scan_sim_eco2 || status=1; \
	for database in $(ECO1)/6_final.odb $(ECO2)/6_final.odb; do \
		DATABASE=$$database openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl || status=1; \
	done; \
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(ECO2)/6_final.spef > $(ECO2_DIR)/6_final_slow.spef; \
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(ECO2)/6_final.spef > $(ECO2_DIR)/6_final_fast.spef; \
	for mode in func shift; do \
		MODE=$$mode DATABASE=$(ECO2)/6_final.odb SPEF_SLOW=$(ECO2_DIR)/6_final_slow.spef SPEF_FAST=$(ECO2_DIR)/6_final_fast.spef \
			openroad -no_init -threads 4 -exit scripts/check_clocks.tcl || status=1; \
	done; \
	if [ "$(AREA_RECOVERY)" = 1 ]; then \
		for database in $(ECO1)/6_final.odb $(ECO2)/6_final.odb; do \
			DATABASE=$$database openroad -no_init -threads 4 -exit scripts/check_ties.tcl || status=1; \
		done; \
	fi; \
	exit $$status
