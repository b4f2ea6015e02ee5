# Hebe-RCU build

include flow/config.mk

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export DESIGN SYNTH_DIR RTL_FILES SYNTH_LIBS MACRO_LIBS DONT_USE_CELLS TIE_HIGH TIE_LOW
export SYNTH_BUFFER SYNTH_CLOCK_PS SYNTH_ABC_SCRIPT SYNTH_ABC_LOAD_FF
export TMPDIR = /tmp

.PHONY: platform synth sta-synth early check-withdrawn test

# Platform
platform: $(PLATFORM_DIR)/platform.done

$(PLATFORM_DIR)/platform.done: flow/platform.py
	$(PYTHON) flow/platform.py $(KIT_DIR) $(PLATFORM_DIR)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(PLATFORM_DIR)/platform.done flow/synth.tcl flow/config.mk design.json $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl || { grep -m20 -i "error" $(SYNTH_DIR)/synth.log; exit 1; }

# Size by unit
# A second synthesis keeps the hierarchy for the split by unit. The flow reads only the flat netlist above.
UNITS_REPORT = $(SYNTH_DIR)/units.rpt
SYNTH_UNITS_THREADS ?= 4

.PHONY: synth-units
synth-units: $(UNITS_REPORT)

$(UNITS_REPORT): $(PLATFORM_DIR)/platform.done flow/synth_units.tcl flow/config.mk design.json $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	UNITS_REPORT=$@ SYNTH_UNITS_THREADS=$(SYNTH_UNITS_THREADS) yosys -q -l $(SYNTH_DIR)/units.log -c flow/synth_units.tcl \
	  || { grep -m20 -i "error" $(SYNTH_DIR)/units.log; exit 1; }
	@cat $@

# Synthesized netlist timing
# Each mode is read at the slow corner. A name that matches nothing or an unconstrained endpoint fails.
sta-synth: $(SYNTH_NETLIST)
	@for mode in func shift; do \
	  log=$(SYNTH_DIR)/$$mode.timing.log; \
	  echo "sta-synth: $$mode at $(SETUP_CORNER)"; \
	  MODE=$$mode SDC=constraints/$$mode.sdc NETLIST=$< LIBS="$(LIB_$(SETUP_CORNER))" \
	    REPORT=$(SYNTH_DIR)/$$mode.timing.rpt sta -no_init -no_splash -exit flow/synth_timing.tcl >$$log 2>&1; \
	  status=$$?; \
	  grep -v "^  " $$log; \
	  if grep -q "not found" $$log; then echo "sta-synth: FAIL, $$mode names objects that do not exist"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "sta-synth: FAIL, $$mode is not fully constrained"; exit 1; fi; \
	done

# Constraints against the locked limits
early: $(SYNTH_NETLIST)
	signoff run signoff/$(DESIGN).toml --early $(SYNTH_NETLIST)

# Withdrawn macro
# Synthesis and linking of a design that uses fakeram7_64x256 must both stop with an error naming it.
WITHDRAWN_DIR = $(SYNTH_DIR)/withdrawn

check-withdrawn: $(PLATFORM_DIR)/platform.done
	@mkdir -p $(WITHDRAWN_DIR)
	@echo "check-withdrawn: synthesizing tests/cases/withdrawn_macro.v"
	@if DESIGN=withdrawn_macro RTL_FILES=tests/cases/withdrawn_macro.v SYNTH_DIR=$(WITHDRAWN_DIR) \
	    yosys -q -l $(WITHDRAWN_DIR)/synth.log -c flow/synth.tcl >/dev/null 2>&1; then \
	  echo "check-withdrawn: FAIL, synthesis accepted the macro"; exit 1; fi
	@grep -m1 "error: .*fakeram7_64x256" $(WITHDRAWN_DIR)/synth.log || { echo "check-withdrawn: FAIL, no synthesis error names the macro"; exit 1; }
	@echo "check-withdrawn: linking tests/cases/withdrawn_macro.v"
	@printf '%s\n' "read_lef $(TECH_LEF)" $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),"read_lef $(lef)") \
	  $(foreach lib,$(LIB_SS),"read_liberty $(lib)") \
	  "read_verilog tests/cases/withdrawn_macro.v" "link_design withdrawn_macro" \
	  | openroad -no_init -no_splash -exit >$(WITHDRAWN_DIR)/link.log 2>&1 || true
	@grep -m1 "ERROR.*fakeram7_64x256" $(WITHDRAWN_DIR)/link.log || { echo "check-withdrawn: FAIL, linking accepted the macro"; exit 1; }
	@echo "check-withdrawn: PASS"

# Continuous integration
# The function checks and the flow run side by side under make -j2, on 4 and 8 cores.
.PHONY: test-function test-model test-flow test-eco
test: test-model test-function test-flow test-eco

test-model:
	@echo "test-model: reference model"
	$(PYTHON) tests/test_model.py
	@echo "test-model: a model with freed tags in the wrong order must fail"
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) tests/test_model.py --mutate free-order >$(BUILD_DIR)/test_model_broken.log 2>&1; then \
	  echo "test-model: FAIL, the broken model passed"; exit 1; fi
	@echo "test-model: the broken model failed, as it must"

test-function:
	@echo "test-function: lock, design, bench, mutants and coverage"
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD_DIR)/signoff/ci_function

# The ECO's patched copy: its model checks, then lock, design, bench, mutants and coverage
test-eco: eco-src
	@echo "test-eco: reference model with SINGLE_COMMIT"
	$(PYTHON) $(ECO_SRC)/tests/test_model.py
	@echo "test-eco: a model that ignores SINGLE_COMMIT must fail"
	@if $(PYTHON) $(ECO_SRC)/tests/test_model.py --mutate single-off >$(ECO_DIR)/test_model_broken.log 2>&1; then \
	  echo "test-eco: FAIL, the broken model passed"; exit 1; fi
	@echo "test-eco: the broken model failed, as it must"
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD_DIR)/signoff/ci_eco_function

test-flow: check-withdrawn
	$(MAKE) sta-synth
	$(MAKE) place check_floorplan check_floorplan_bad
	@echo "test-flow: early sign-off on the placed database"
	signoff run signoff/$(DESIGN).toml --early $(PNR_DIR)/3_place.odb -j 4 --out $(BUILD_DIR)/signoff/ci_early

-include flow/backend.mk

# Own checks
.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad
OWN_CHECKS_DIR = $(BUILD_DIR)/own_checks

# Scan shift through every chain of the placed netlist
# The flush reads the placed database as it stands and never rebuilds it, so run make place first.
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --database $(PNR_DIR)/3_place.odb \
  --chains $(PNR_DIR)/reports/scan_chains.txt --liberty-dir $(PLATFORM_DIR)/lib/NLDM
BROKEN_CHAIN = 5

scan-sim:
	$(SCAN_SIM) --work $(OWN_CHECKS_DIR)/scan

# Show that the flush fails on a cut chain
scan-sim-bad:
	@mkdir -p $(OWN_CHECKS_DIR)
	@echo "scan-sim-bad: cutting chain $(BROKEN_CHAIN)"
	@$(SCAN_SIM) --work $(OWN_CHECKS_DIR)/scan_bad --break-chain $(BROKEN_CHAIN) \
	  > $(OWN_CHECKS_DIR)/scan_sim_bad.log 2>&1; status=$$?; \
	grep -E 'cut at|FAIL' $(OWN_CHECKS_DIR)/scan_sim_bad.log; \
	if [ $$status -eq 1 ] && grep -qE '^ +$(BROKEN_CHAIN) .* FAIL$$' $(OWN_CHECKS_DIR)/scan_sim_bad.log; then \
	  echo "scan-sim-bad: the flush failed on the cut chain, as it must"; \
	else \
	  echo "scan-sim-bad: the flush did not fail on the cut chain (exit $$status)"; exit 1; \
	fi

# Four-state reset simulation of the RTL
xcheck:
	$(PYTHON) scripts/xcheck_sim.py --work $(OWN_CHECKS_DIR)/xcheck

# Show that it fails when ren_valid has no reset
xcheck-bad:
	@mkdir -p $(OWN_CHECKS_DIR)
	@echo "xcheck-bad: withholding the ren_valid reset"
	@$(PYTHON) scripts/xcheck_sim.py --work $(OWN_CHECKS_DIR)/xcheck_bad --withhold-reset \
	  > $(OWN_CHECKS_DIR)/xcheck_bad.log 2>&1; status=$$?; \
	grep -E 'withheld|unknown at|FAIL' $(OWN_CHECKS_DIR)/xcheck_bad.log; \
	if [ $$status -eq 1 ] && grep -qE '^ren_valid .* FAIL$$' $(OWN_CHECKS_DIR)/xcheck_bad.log; then \
	  echo "xcheck-bad: the check failed on the withheld reset, as it must"; \
	else \
	  echo "xcheck-bad: the check did not fail on the withheld reset (exit $$status)"; exit 1; \
	fi
-include flow/abstract.mk
-include flow/signoff.mk
-include flow/correlate.mk
-include flow/port_clocks.mk
-include flow/views.mk
-include flow/eco.mk
