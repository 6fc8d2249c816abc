# tests that CI runs: model, cases, bench and mutants, the partition through placement, early sign-off
PYTEST ?= $(PYTHON) -m pytest
SIGNOFF_CORES ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: test test-model test-cases test-bench test-early
test: test-model test-cases test-bench check-reset-x check-reset-x-fails check-floorplan check-floorplan-fails check-flow-faults test-early

test-model:
	$(PYTEST) -q model/tests

# the committed cases must be what the generator writes
test-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

test-bench:
	signoff run signoff/cobia_prs.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/test-prs -j $(SIGNOFF_CORES)
	signoff run signoff/cobia_part.toml --only lock,design --out $(SIGNOFF_OUT)/test-part -j $(SIGNOFF_CORES)

# constraints and taps of the placed partition, and of the top's synthesized netlist
test-early: place-part synth-top
	signoff run signoff/cobia_part.toml --early $(PART_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early-part -j $(SIGNOFF_CORES)
	signoff run signoff/cobia_prs.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/early-prs -j $(SIGNOFF_CORES)

# four-state reset of the whole top in Icarus Verilog
RESET_X = build/reset_x

.PHONY: check-reset-x check-reset-x-fails
check-reset-x:
	scripts/reset_four_state.sh --out $(RESET_X)/run

# a copy of cobia_port_out without the reset of phv_valid must fail
check-reset-x-fails:
	mkdir -p $(RESET_X)/bad
	sed -e "/phv_valid <= 8'h00;/d" rtl/cobia_port_out.sv > $(RESET_X)/bad/cobia_port_out.sv
	! grep -q "phv_valid <= 8'h00;" $(RESET_X)/bad/cobia_port_out.sv
	if scripts/reset_four_state.sh --out $(RESET_X)/bad_run \
		--replace rtl/cobia_port_out.sv=$(RESET_X)/bad/cobia_port_out.sv > $(RESET_X)/bad.log 2>&1; then \
		cat $(RESET_X)/bad.log; echo "reset_four_state passed phv_valid without its reset"; exit 1; fi
	cat $(RESET_X)/bad.log
	grep -q "^reset_x: phv_valid is unknown" $(RESET_X)/bad.log
	@echo "reset_four_state fails as it should on $(RESET_X)/bad/cobia_port_out.sv"
