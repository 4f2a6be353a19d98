CI_LEVELS := l1_bank l1_resp l1_cache
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_JOBS := 3
CI_DIR = $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_OPTIONS := -j 4
FLOORPLAN_CHECK ?= openroad -no_init -exit scripts/check_floorplan.tcl

CI_STEPS := $(addprefix ci-function-,$(CI_LEVELS)) ci-sim ci-layout ci-synthesis \
    $(addprefix ci-early-,$(CI_LEVELS)) ci-floorplan ci-floorplan-bad ci-checks-selftest

# a step writes its output to its own log, shows the end of it if it fails, and marks a pass
ci_run = { $(1); } > $(CI_DIR)/$@.log 2>&1 || { tail -n 40 $(CI_DIR)/$@.log; exit 1; }
ci_pass = touch $(CI_DIR)/$@.pass

.PHONY: ci ci-sim ci-layout ci-synthesis ci-floorplan ci-floorplan-bad check-floorplan-bad

# every step runs, and the run fails if any of them failed
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_STEPS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -e $(CI_DIR)/$$step.pass ]; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step (log in $(CI_DIR)/$$step.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# design, bench, coverage and mutants at every level
# The mutant runner once failed to start a bench with "Text file busy", an
# exec of a script that another of its threads still held open. A step that
# fails with that message alone is run once more; any other failure stands.
function_run = $(SIGNOFF) run $(SIGNOFF_OPTIONS) signoff/$(1).toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/$(1)-function
$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	@$(call ci_run,$(call function_run,$*) || { grep -q 'Text file busy' $(BUILD)/signoff/$*-function/report.json && $(call function_run,$*); })
	@$(ci_pass)

# the testbench's RTL runs, with the checks bound inside the design
ci-sim:
	@$(call ci_run,$(MAKE) --no-print-directory sim)
	@$(ci_pass)

# the bank through global placement, with its equivalence check
ci-layout:
	@$(call ci_run,$(MAKE) ci-flow)
	@$(ci_pass)

ci-synthesis:
	@$(call ci_run,$(MAKE) synth-l1_resp synth-l1_cache)
	@$(ci_pass)

# constraints of every level: the placed bank, the others as synthesized
ci-early-l1_bank: ci-layout
	@$(call ci_run,$(SIGNOFF) run $(SIGNOFF_OPTIONS) signoff/l1_bank.toml --early $(BUILD)/l1_bank/place/global_place.def --out $(BUILD)/signoff/l1_bank-early)
	@$(ci_pass)

ci-early-l1_resp ci-early-l1_cache: ci-early-%: ci-synthesis
	@$(call ci_run,$(SIGNOFF) run $(SIGNOFF_OPTIONS) signoff/$*.toml --early $(BUILD)/$*/synth/netlist.v --out $(BUILD)/signoff/$*-early)
	@$(ci_pass)

ci-floorplan: ci-layout
	@$(call ci_run,$(MAKE) check-floorplan-l1_bank DEF=$(BUILD)/l1_bank/place/global_place.def)
	@$(ci_pass)

ci-floorplan-bad:
	@$(call ci_run,$(MAKE) check-floorplan-bad)
	@$(ci_pass)

# each of the project's own checks fails on its bad input
ci-checks-selftest:
	@$(call ci_run,$(MAKE) -f scripts/checks.mk BUILD=$(BUILD) checks-selftest)
	@$(ci_pass)

# floorplan and scan targets on a placed DEF (placed.def unless DEF names another)
$(addprefix check-floorplan-,$(CI_LEVELS)): check-floorplan-%:
	@mkdir -p $(BUILD)/floorplan_check
	LEVEL=$* DEF=$(or $(DEF),$(BUILD)/$*/place/placed.def) BLOCK_LEFS="$(call block_lefs,$*)" \
	    $(FLOORPLAN_CHECK) 2>&1 | tee $(BUILD)/floorplan_check/$*.log

# A hand-made bank with a pin on the wrong edge, a pin on M7, an SRAM facing the die edge,
# a chain that ends on a synchronizer's first stage and too small a core. Each must be caught.
FLOORPLAN_BAD_DEF := tests/cases/floorplan_bad_bank.def
FLOORPLAN_BAD_FAILS := layers/design utilization/outline pins/req_* orientation/g_tag chain/0/synchronizers

check-floorplan-bad:
	@mkdir -p $(BUILD)/floorplan_check
	! LEVEL=l1_bank DEF=$(FLOORPLAN_BAD_DEF) BLOCK_LEFS= $(FLOORPLAN_CHECK) > $(BUILD)/floorplan_check/bad.log 2>&1
	@for item in $(FLOORPLAN_BAD_FAILS); do \
	    grep -qF "FAIL $$item" $(BUILD)/floorplan_check/bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@echo "the bad floorplan failed on: $(FLOORPLAN_BAD_FAILS)"
