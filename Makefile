FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/foix_elx/base
SRAM      := RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_WORK)/views/$(SRAM)_$(corner).lib)
ORFS      := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan place grt cts route final check_floorplan early picture clean_flow

# SRAM VIEWS
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a pF library, which stops
# repair at once (RSZ-0169). The flow reads a copy that states the intended 64 fF.
$(FLOW_WORK)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# FLOW
# ORFS tracks only some hook scripts, so any change to the flow scripts reruns the flow from the
# floorplan.
FLOW_SCRIPTS := $(wildcard flow/*.tcl flow/*.mk)
$(FLOW_WORK)/scripts.stamp: $(FLOW_SCRIPTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	mkdir -p $(@D)
	touch $@

synth: $(SRAM_LIBS)
	$(ORFS) $@

floorplan place cts route: $(SRAM_LIBS) $(FLOW_WORK)/scripts.stamp
	$(ORFS) $@

final: $(SRAM_LIBS) $(FLOW_WORK)/scripts.stamp
	$(ORFS) finish

# Trial global route of the placed design, with congestion and slow-corner timing reports.
grt: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=3_6_trial_route

# Placement picture for the run records, drawn by KLayout from a DEF of the placed design.
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
picture: place
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' > $(FLOW_WORK)/write_def.tcl
	openroad -no_init -exit $(FLOW_WORK)/write_def.tcl
	klayout -zz -r flow/picture.py -rd design=$(FLOW_WORK)/3_place.def \
		-rd lefs=$(PLATFORM_LEF)/sg13g2_tech.lef,$(PLATFORM_LEF)/sg13g2_stdcell.lef,$(PLATFORM_LEF)/$(SRAM).lef \
		-rd out=$(CURDIR)/runs/placement.png

# CHECKS
check_floorplan: place
	DATABASE=$(RESULTS)/3_place.odb openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

early: place
	signoff run signoff/foix_elx.toml --early $(RESULTS)/3_place.odb --out $(FLOW_WORK)/early -j 4

clean_flow:
	rm -rf $(FLOW_WORK)

include ci.mk
