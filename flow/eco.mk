# Hebe-RCU functional ECO on the routed database of release 2.0

ECO_DIR ?= $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = design.json rtl tb model tests sim
ECO_INPUTS = $(shell find $(ECO_COPIED) -type f)
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH = $(ECO_SYNTH_DIR)/$(DESIGN).synth.v
ECO_RTL_FILES = $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)

# Patched copy of the RTL, model and testbench
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_INPUTS) flow/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) flow/eco_design.py $@

# Reference netlist of the patched RTL
# Sign-off proves the ECO's final netlist against it. It is never placed. The
# make below builds it by release 2.0's synthesis rule.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$$($(ECO_RTL_FILES))"
endif

# Patch logic, mapped to the block's cells
# It is mapped for area, since it adds one or two gates to any path and the
# fewest cells keep the edit small.
ECO_LOGIC_DIR = $(ECO_DIR)/logic
ECO_ABC_SCRIPT = +strash;dch;map,-a;topo
ECO_LOGIC_JSON = $(ECO_LOGIC_DIR)/single_commit_logic.json

.PHONY: eco-logic
eco-logic: $(ECO_LOGIC_JSON)

$(ECO_LOGIC_JSON): eco/single_commit_logic.v eco/synth_logic.tcl $(PLATFORM_DIR)/platform.done flow/config.mk flow/eco.mk
	@mkdir -p $(ECO_LOGIC_DIR)
	ECO_LOGIC=eco/single_commit_logic.v ECO_LOGIC_DIR=$(ECO_LOGIC_DIR) ECO_ABC_SCRIPT='$(ECO_ABC_SCRIPT)' \
	  yosys -q -l $(ECO_LOGIC_DIR)/synth.log -c eco/synth_logic.tcl \
	  || { grep -m20 -i "error" $(ECO_LOGIC_DIR)/synth.log; exit 1; }

# Stages on the routed database
# They run in a make of their own with PNR_DIR set to the ECO's folder, so that
# release 2.0's stage rules, steps and settings serve it unchanged. -o keeps
# that make from building the ECO's 5_eco.odb by release 2.0's rules.
ECO_PNR = $(ECO_DIR)/pnr
ECO_VIEWS = $(ECO_DIR)/views
ECO_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) ECO_START_DIR=$(PNR_DIR) VIEWS_DIR=$(ECO_VIEWS) \
  SIGNOFF_PINS=$(ECO_VIEWS)/hebe_rcu_pins.txt
ECO_SIGNOFF = SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml SIGNOFF_OUT=$(BUILD_DIR)/signoff/$(DESIGN)_eco \
  SIGNOFF_LOG_DIR=$(ECO_DIR)/signoff_full XCHECK_DESIGN=$(ECO_SRC)/design.json

.PHONY: eco-route eco-finish eco-views eco-signoff

eco-route: $(PNR_DIR)/5_eco.odb $(ECO_LOGIC_JSON)
	@$(ECO_MAKE) $(ECO_PNR)/5_3_repair.done

eco-finish: eco-route
	@$(ECO_MAKE) -o $(ECO_PNR)/5_eco.odb $(ECO_PNR)/6_final.odb $(ECO_PNR)/hebe_rcu.lef

eco-views: eco-finish
	@$(ECO_MAKE) -o $(ECO_PNR)/5_eco.odb views check_views check_views_bad

# Sign-off and own checks of the ECO, on the patched RTL and its reference netlist
eco-signoff: eco-finish $(ECO_SYNTH)
	@$(ECO_MAKE) -o $(ECO_PNR)/5_eco.odb signoff-run $(ECO_SIGNOFF)

ifdef ECO_START_DIR
ECO_START_DB ?= 5_eco
ECO_EDIT_INPUTS = $(ECO_START_DIR)/$(ECO_START_DB).odb $(ECO_START_DIR)/reports/scan_chains.txt $(ECO_LOGIC_JSON) \
  flow/stage.tcl flow/layer_rc.tcl flow/eco.tcl eco/edit.tcl

# Edit: new flop and patch logic placed by their loads, touched nets routed
# The routing is flow/eco.tcl's later session, which takes up the placed
# database, routes it and times the extracted wires.
eco_edit_route = ( for session in 2 3; do \
	  ECO_ROUND=0 ECO_SESSION=$$session ECO_INPUT=5_1_edit ECO_OUTPUT=5_1_edit $(LATE_RUN) flow/eco.tcl; status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; exit 3 )

# The scripts are stamped, not prerequisites, as in release 2.0's stages:
# flow/layer_rc.tcl has a rule of its own that would start the correlation.
$(PNR_DIR)/5_1_edit.md5: $(ECO_START_DIR)/$(ECO_START_DB).odb $(ECO_LOGIC_JSON) $(MACRO_LIBS_FF) pnr_force
	$(call pnr_stamp,$(ECO_EDIT_INPUTS) $(PNR_LIBS) $(PNR_LIBS_FF) $(FUNC_SDC),THREADS ECO_START_DB)

$(PNR_DIR)/5_1_edit.odb: $(PNR_DIR)/5_1_edit.md5
	$(call pnr_step,5_1_edit,ECO_START=$(ECO_START_DIR) ECO_START_DB=$(ECO_START_DB) ECO_OUTPUT=5_1_edit \
	  ECO_LOGIC_JSON=$(ECO_LOGIC_JSON) $(LATE_RUN) eco/edit.tcl)
	$(call pnr_step,5_2_edit_route,$(eco_edit_route))

# Routed repair rounds
# Round 2 repairs the edit on its extraction. Its database is then timed at SS
# and at FF in both modes, each in a session of its own as sign-off reads them
# (eco/check_round.tcl), and passed on when all four are met; otherwise round 3
# repairs what is left. In R19 round 3 read round 2's wires at -0.6 ps on one
# port path with both corners loaded, where sign-off found +2.1 ps, and its
# repair stopped with a tool error (RSZ-0074).
ECO_CHECK_LIBS_ss = $(LIB_SS)
ECO_CHECK_LIBS_ff = $(LIB_FF)
ECO_CHECK_SESSIONS = ss:func ss:shift ff:func ff:shift
eco_check = ( for session in $(ECO_CHECK_SESSIONS); do \
	  corner=$${session%%:*}; mode=$${session\#*:}; \
	  case $$corner in ss) libs='$(strip $(ECO_CHECK_LIBS_ss))';; ff) libs='$(strip $(ECO_CHECK_LIBS_ff))';; esac; \
	  ECO_CHECK_CORNER=$$corner ECO_CHECK_MODE=$$mode ECO_CHECK_LIBS="$$libs" ECO_INPUT=5_3_eco_2 \
	    $(LATE_RUN) eco/check_round.tcl || exit $$?; \
	done )
ECO_CHECK_LOG = $(PNR_DIR)/logs/5_3_eco_check.log
eco_last_round = ( if [ "$$(grep -c '^ECO: check of 5_3_eco_2 at .*, met$$' $(ECO_CHECK_LOG))" = $(words $(ECO_CHECK_SESSIONS)) ]; then \
	  cp $(PNR_DIR)/5_3_eco_2.odb $(PNR_DIR)/5_eco.odb && cp $(PNR_DIR)/5_3_eco_2.spef $(PNR_DIR)/5_eco.spef && \
	  echo "ECO: round 3 has nothing to repair, with each corner and mode timed alone"; \
	else \
	  $(call eco_round,3,5_3_eco_2,5_eco); \
	fi )

$(PNR_DIR)/5_3_repair.md5: $(PNR_DIR)/5_1_edit.odb pnr_force
	$(call pnr_stamp,$(PNR_DIR)/5_1_edit.odb $(PNR_DIR)/5_1_edit.spef flow/stage.tcl flow/layer_rc.tcl flow/eco.tcl \
	  eco/check_round.tcl constraints/func.sdc constraints/shift.sdc $(ECO_CHECK_LIBS_ff),$(ECO_SETTINGS))

$(PNR_DIR)/5_3_repair.done: $(PNR_DIR)/5_3_repair.md5
	$(call pnr_step,5_3_eco_2,$(call eco_round,2,5_1_edit,5_3_eco_2))
	$(call pnr_step,5_3_eco_check,$(eco_check))
	$(call pnr_step,5_3_eco_3,$(eco_last_round))
	@touch $@
endif
