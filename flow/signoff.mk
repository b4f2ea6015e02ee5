# Hebe-RCU sign-off

.PHONY: signoff signoff-run

# One configuration: release 2.0's by default, the ECO's from flow/eco.mk
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(DESIGN)
SIGNOFF_LOG_DIR ?= $(BUILD_DIR)/signoff_full
XCHECK_DESIGN ?= design.json
SIGNOFF_PINS ?= $(BUILD_DIR)/views/hebe_rcu_pins.txt
SIGNOFF_SUMMARY = $(SIGNOFF_LOG_DIR)/summary.txt
SIGNOFF_CHECKS = signoff scan_sim xcheck floorplan clock_tree abstract
FINAL_DB = $(PNR_DIR)/final.odb
FINAL_SPEF = $(PNR_DIR)/6_final.spef

# The scan flush writes its netlist from the database it is given, so it reads
# final.odb here, which holds the same netlist as final.v plus the fill.
SCAN_SIM_FINAL = $(PYTHON) scripts/scan_shift_sim.py --database $(FINAL_DB) \
  --chains $(PNR_DIR)/reports/scan_chains.txt --liberty-dir $(PLATFORM_DIR)/lib/NLDM
CHECK_CLOCK_TREE = $(LATE_ENV) CHECK_DATABASE=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) \
  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_clock_tree.tcl

# Run one check to its log and record its status
# The own checks are called directly rather than through make, so that make -n runs none of them.
define signoff_check
	@echo "== signoff: $(1)"
	@$(2) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	printf '%-14s %-6s %s\n' $(1) $$result $(SIGNOFF_LOG_DIR)/$(1).log >> $(SIGNOFF_SUMMARY); \
	echo "$(1): $$result (exit $$status)"
endef

# Release 2.0, then the ECO on its routed database
# The ECO runs even when release 2.0 fails, so that one call reports both.
signoff:
	@$(MAKE) --no-print-directory signoff-run; base=$$?; \
	$(MAKE) --no-print-directory eco-signoff; eco=$$?; \
	echo "signoff: release 2.0 exit $$base, ECO exit $$eco"; \
	[ $$base -eq 0 ] && [ $$eco -eq 0 ]

# Sign-off tool, own checks and summary
# Only SIGNOFF PASS counts as a pass, so an open item still fails the target.
# The pin order view is built first, since sign-off holds it to the committed
# table.
signoff-run: $(PNR_DIR)/6_final.odb $(ABSTRACT_LEF) $(SIGNOFF_PINS)
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@rm -f $(SIGNOFF_SUMMARY)
	@echo "== signoff: signoff"
	@signoff run $(SIGNOFF_CONFIG) -j 4 --record --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_LOG_DIR)/signoff.log 2>&1; status=$$?; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_LOG_DIR)/signoff.log | tail -n 1 | cut -d' ' -f2); \
	if [ "$$verdict" = PASS ] && [ $$status -eq 0 ]; then result=PASS; else result=$${verdict:-FAIL}; fi; \
	printf '%-14s %-6s %s\n' signoff $$result $(SIGNOFF_LOG_DIR)/signoff.log >> $(SIGNOFF_SUMMARY); \
	tail -n 1 $(SIGNOFF_LOG_DIR)/signoff.log
	$(call signoff_check,scan_sim,$(SCAN_SIM_FINAL) --work $(SIGNOFF_LOG_DIR)/scan)
	$(call signoff_check,xcheck,$(PYTHON) scripts/xcheck_sim.py --design $(XCHECK_DESIGN) --work $(SIGNOFF_LOG_DIR)/xcheck)
	$(call signoff_check,floorplan,$(CHECK_FLOORPLAN) --stage final $(FINAL_DB))
	$(call signoff_check,clock_tree,$(CHECK_CLOCK_TREE))
	$(call signoff_check,abstract,$(CHECK_ABSTRACT) $(ABSTRACT_LEF))
	@echo "== signoff: summary"
	@printf '%-14s %-6s %s\n' check status log
	@cat $(SIGNOFF_SUMMARY)
	@passed=$$(grep -c ' PASS ' $(SIGNOFF_SUMMARY)); \
	if [ $$passed -ne $(words $(SIGNOFF_CHECKS)) ]; then \
	  echo "signoff: FAIL, $$passed of $(words $(SIGNOFF_CHECKS)) checks passed"; exit 1; \
	fi
	@echo "signoff: PASS, all $(words $(SIGNOFF_CHECKS)) checks passed"
