# CI
# What every landing must pass: the function checks with coverage and mutants, the four-state
# simulation, the properties of the second revision's error stage, the flow through placement
# with its own checks (the tie rule among them) and a shift through every scan chain, and early
# sign-off of the placed design in both modes.
CI_OUT := $(CURDIR)/build/ci

.PHONY: ci ci_function ci_flow

ci: ci_function ci_flow

ci_function:
	signoff run signoff/foix_elx.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j 8
	scripts/xcheck.sh
	openroad -no_init -exit tests/cases/route_violations.tcl
	$(MAKE) --no-print-directory check_eco2_props

ci_flow: place
	DATABASE=$(RESULTS)/3_place.odb openroad -no_init -threads 4 -exit scripts/check_placed.tcl
	DATABASE=$(RESULTS)/3_place.odb openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
	DATABASE=$(RESULTS)/3_place.odb openroad -no_init -threads 4 -exit scripts/check_netlist.tcl
	if [ "$(AREA_RECOVERY)" = 1 ]; then DATABASE=$(RESULTS)/3_place.odb openroad -no_init -threads 4 -exit scripts/check_ties.tcl; fi
	$(MAKE) --no-print-directory scan_sim
	signoff run signoff/foix_elx.toml --early $(RESULTS)/3_place.odb --out $(CI_OUT)/early -j 8
