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

# The first revision's database with the cones of the new and changed registers copied in from
# the synthesis above, the new flops on clock leaves and scan chains, a round that gives the next
# drive to any driver over a slew or load limit on the patched layout's extraction, then the stock
# final report and GDS.
$(ECO2)/6_final.gds: $(ECO1)/6_final.gds $(ECO1_SYNTH)/1_2_yosys.v $(ECO2_SYNTH)/1_2_yosys.v $(SRAM_LIBS) flow/eco2.tcl flow/eco2_electrical.tcl flow/sizing.tcl flow/eco_cones.py flow/spef_filter.py \
		flow/eco.tcl flow/eco_netlist.tcl flow/drc_report.tcl flow/mouths.tcl flow/setup.tcl
	rm -rf $(ECO2)
	mkdir -p $(ECO2)
	$(ORFS) FLOW_VARIANT=eco2 NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=5_6_eco2 \
		ECO1_SYNTH_NETLIST=$(ECO1_SYNTH)/1_2_yosys.v ECO2_SYNTH_NETLIST=$(ECO2_SYNTH)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=eco2 NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/eco2_electrical.tcl RUN_LOG_NAME_STEM=5_7_eco2_electrical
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

# TRIAL CLOSURE ROUNDS ON ECO 2
# The base's closure rounds (flow/closure.tcl) run on ECO 2's routed database as the ECO step
# wrote it (6_1_fill.odb with its extraction), before the electrical round: sizing, buffers after
# gates of one drive, sizing, each routing the nets that it changed (run 045). The variants are
# eco2r0 (the start) and eco2r4 to eco2r6; the round numbers go on from the base's three, so that
# the buffers that a round names do not meet the base's. This is a trial outside make eco2: its
# database is judged with sign-off's -D build on a folder that points at it (runs/045_eco2_mend.rst).
ECO2_TRIAL_REPAIRS := sizing rebuffer sizing
.PHONY: eco2_trial_rounds
eco2_trial_rounds:
	test -f $(ECO2)/6_1_fill.odb
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/foix_elx/eco2r*
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2r0 $(FLOW_WORK)/reports/ihp-sg13g2/foix_elx/eco2r0
	cp $(ECO2)/6_1_fill.odb $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2r0/6_final.odb
	cp $(ECO1)/6_final.sdc $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2r0/6_final.sdc
	cp $(ECO2)/5_6_eco2_after.spef $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2r0/6_final.spef
	: > $(FLOW_WORK)/reports/ihp-sg13g2/foix_elx/eco2r0/closure_3_drc.rpt
	start=eco2r0; round=4; \
	for repair in $(ECO2_TRIAL_REPAIRS); do \
		mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/eco2r$$round; \
		AREA_RECOVERY=0 $(ORFS) FLOW_VARIANT=eco2r$$round NUM_CORES=8 CLOSURE_ROUND=$$round CLOSURE_ROUNDS=9 \
			CLOSURE_START=$$start CLOSURE_ROUTE=incremental CLOSURE_REPAIR=$$repair \
			CLOSURE_DESIGN_MARGIN=$(CLOSURE_DESIGN_MARGIN) CLOSURE_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) \
			run RUN_SCRIPT=$(CURDIR)/flow/closure.tcl RUN_LOG_NAME_STEM=4_2_closure || exit 1; \
		AREA_RECOVERY=0 $(ORFS) FLOW_VARIANT=eco2r$$round do-6_report || exit 1; \
		start=eco2r$$round; round=$$(expr $$round + 1); \
	done; \
	AREA_RECOVERY=0 $(ORFS) FLOW_VARIANT=$$start do-gds
