# Hebe-RCU hand-off views

VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_THREADS = 4
VIEW_DB = $(PNR_DIR)/6_final.odb
VIEW_LEF = $(PNR_DIR)/hebe_rcu.lef

# Each session loads one corner alone, so every corner reads the register
# files' own typical view under its own library name, which the SDC's derates
# name. The renamed fast copies are only needed where SS and FF share a session.
VIEW_LIBS_ss = $(LIB_SS)
VIEW_LIBS_tt = $(LIB_TT)
VIEW_LIBS_ff = $(LIB_FF)

VIEW_NETLISTS = $(VIEWS_DIR)/hebe_rcu.v $(VIEWS_DIR)/hebe_rcu_pg.v
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hebe_rcu_$(corner).spef)
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hebe_rcu_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/hebe_rcu_$(mode).sdc)
VIEW_PINS = $(VIEWS_DIR)/hebe_rcu_pins.txt
VIEW_FILES = $(VIEWS_DIR)/hebe_rcu.gds $(VIEWS_DIR)/hebe_rcu.lef $(VIEW_NETLISTS) $(VIEW_SPEFS) \
  $(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_PINS)

VIEW_ENV = PNR_DIR='$(PNR_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' VIEWS_DIR='$(VIEWS_DIR)' THREADS=$(VIEW_THREADS) \
  VIEW_CORNERS='$(VIEW_CORNERS)' FILL_CELLS='$(strip $(FILL_CELLS))'
VIEW_RUN = $(VIEW_ENV) $(OPENROAD) -threads $(VIEW_THREADS) -no_init -no_splash -exit

# Run one step with its log and elapsed time
# The sessions take 4 threads each, so run the views without make -j.
define view_step
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "== views: $(1)"
	@start=$$(date +%s); \
	$(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "$(1) $$elapsed s" >> $(VIEWS_DIR)/logs/times.txt; \
	grep -E '^(Views|Pins|Check|FAIL|\[ERROR)' $(VIEWS_DIR)/logs/$(1).log || true; \
	if [ $$status -ne 0 ]; then echo "$(1) failed after $$elapsed s, see $(VIEWS_DIR)/logs/$(1).log"; exit $$status; fi; \
	echo "$(1) done in $$elapsed s"
endef

.PHONY: views check_views check_views_bad

views: $(VIEW_FILES)
	@echo "== views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR), steps run now:"
	@cat $(VIEWS_DIR)/logs/times.txt 2>/dev/null; rm -f $(VIEWS_DIR)/logs/times.txt

# Layout with fill and abstract
# final.gds is streamed by the same recipe as the final database.
$(VIEWS_DIR)/hebe_rcu.gds: $(VIEW_DB)
	@mkdir -p $(dir $@)
	cp $(PNR_DIR)/final.gds $@

$(VIEWS_DIR)/hebe_rcu.lef: $(VIEW_LEF)
	@mkdir -p $(dir $@)
	cp $< $@

# Netlists and parasitics
$(VIEW_NETLISTS) $(VIEW_SPEFS) &: $(VIEW_DB) flow/views_netlist.tcl
	$(call view_step,netlist,$(VIEW_RUN) flow/views_netlist.tcl)

# Standalone constraints, one for each mode
$(VIEWS_DIR)/hebe_rcu_%.sdc: constraints/%.sdc constraints/clocks.sdc constraints/environment.sdc \
    $(VIEWS_DIR)/hebe_rcu_ss.spef flow/views_sdc.tcl
	$(call view_step,sdc_$*,VIEW_MODE=$* VIEW_LIBS='$(strip $(LIB_SS))' $(VIEW_RUN) flow/views_sdc.tcl)

# Liberty models, one for each corner
$(VIEWS_DIR)/hebe_rcu_%.lib: $(VIEWS_DIR)/hebe_rcu_func.sdc $(VIEWS_DIR)/hebe_rcu_%.spef flow/views_model.tcl
	@mkdir -p $(VIEWS_DIR)/model
	$(call view_step,model_$*,VIEW_CORNER=$* VIEW_WORK=$(VIEWS_DIR)/model VIEW_LIBS='$(strip $(VIEW_LIBS_$*))' \
	  $(VIEW_RUN) flow/views_model.tcl)

# Pin order
$(VIEW_PINS): $(VIEW_DB) scripts/pin_order.py flow/floorplan.py
	$(call view_step,pins,$(OPENROAD) -threads 1 -no_splash -exit -python scripts/pin_order.py $(VIEW_DB) $@)

# View checks
# The flat block is timed from the netlist and SPEF views, the parent from the
# Liberty view and the abstract, both against the standalone SDC, once with no
# derates and once with the SDC's derates on both sides. write_timing_model
# sets the derates aside, so in the second run the parent gives the view's cell
# the SDC's cell derates on its delay arcs and on its setup and hold arcs, as
# the integration notes ask of the integrator. The SDC's net derates stay on
# the parent's nets.
# Without derates every figure is held to the tolerance. It covers what the
# view leaves out: its arcs are written with an ideal edge at the ports, so the
# first stage of a path sees a faster transition than behind the SDC's driving
# cell. In R11 that moved the figures by up to 7.5 ps at SS. 10 ps is under 1%
# of the core period and under a third of the setup uncertainty.
# With derates the limits follow from what one arc of the view folds. A
# clock-to-output arc holds the launching register's clock insertion, its
# clock-to-output and the path to the port, which the flat block derates late
# all alike, so the output figures are held to 1.05 x 10 = 10.5 ps. A setup
# arc holds the path from the port less the capturing register's clock
# insertion c. The flat block derates the path late and the clock early, but
# the parent scales the arc by one factor, which leaves its slack
# (1.05 - 0.95) x c = 0.10 x c optimistic, and hold alike with the clock late.
# The input figures are therefore held from -10.5 ps to 10.5 + 0.10 x c, where
# the flat session measures c as the latest clock at a register that an input
# reaches. In run R19 c was 345.4 ps at SS, which gives 45.0 ps.
# The register's own setup or hold time moves the figure by 5% of itself,
# under 1 ps for the kit's flip-flops.
# The view has no early clock-to-output arc, so output hold and the early
# clock-to-output are shown in both runs and not held.
VIEW_TOLERANCE_PS = 10
VIEW_PORTS = ren_ready cmp_valid[0] dec_valid[0] rst_n apb_psel scan_in[16] \
  sq_trap_valid ren_valid[0] dec_ready stc_valid[0] apb_prdata[0] scan_out[16]
CHECK_VIEWS_DIR = $(VIEWS_DIR)/check
CHECK_VIEW_ENV = VIEW_SDC=$(VIEWS_DIR)/hebe_rcu_func.sdc VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) VIEW_PORTS='$(VIEW_PORTS)' \
  VIEW_LEFS='$(TECH_LEF) $(VIEWS_DIR)/hebe_rcu.lef'
CHECK_VIEW_STA = sta -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/check_views.tcl
CHECK_VIEW_PARENT = $(OPENROAD) -threads $(VIEW_THREADS) -no_init -no_splash -exit scripts/check_views.tcl

CHECK_VIEW_FLAT = $(foreach corner,$(VIEW_CORNERS),$(CHECK_VIEWS_DIR)/$(corner)/flat_unset.tsv)
CHECK_VIEW_SUMMARY = $(CHECK_VIEWS_DIR)/summary.txt
CHECK_VIEW_HOLD = $(CHECK_VIEWS_DIR)/hold_error.txt

# Compare one corner's Liberty view in the parent, and record the verdict
define view_compare
	@echo "== views: check_model_$(1)_$(2)"
	@start=$$(date +%s); log=$(VIEWS_DIR)/logs/check_model_$(1)_$(2).log; \
	$(CHECK_VIEW_ENV) VIEW_ROLE=model VIEW_CORNER=$(1) VIEW_DERATES=$(2) VIEW_LIBS='$(strip $(VIEW_LIBS_$(1)))' \
	  VIEW_FLAT=$(CHECK_VIEWS_DIR)/$(1) VIEW_WORK=$(CHECK_VIEWS_DIR)/$(1) VIEW_MODEL=$(VIEWS_DIR)/hebe_rcu_$(1).lib \
	  $(CHECK_VIEW_PARENT) > $$log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "check_model_$(1)_$(2) $$elapsed s" >> $(VIEWS_DIR)/logs/times.txt; \
	grep -E '^(Check|FAIL|\[ERROR)' $$log | grep -v -E '^Check: (PASS|FAIL),'; \
	sed -n '/^Corner/,/^Check: \(PASS\|FAIL\),/p' $$log; \
	grep '^Hold error:' $$log >> $(CHECK_VIEW_HOLD); \
	result=$$(sed -n 's/^Check: \(PASS\),.*/\1/p' $$log); \
	if [ $$status -ne 0 ] || [ -z "$$result" ]; then result=FAIL; fi; \
	echo "$(1) $(2) $$result" >> $(CHECK_VIEW_SUMMARY); \
	echo "check_model_$(1)_$(2): $$result in $$elapsed s"

endef

# Time the flat block from the netlist and SPEF views
$(CHECK_VIEWS_DIR)/%/flat_unset.tsv: $(VIEWS_DIR)/hebe_rcu.v $(VIEWS_DIR)/hebe_rcu_%.spef $(VIEWS_DIR)/hebe_rcu_func.sdc \
    scripts/check_views.tcl
	$(call view_step,check_flat_$*,$(CHECK_VIEW_ENV) VIEW_ROLE=flat VIEW_CORNER=$* VIEW_FLAT=$(CHECK_VIEWS_DIR)/$* \
	  VIEW_NETLIST=$(VIEWS_DIR)/hebe_rcu.v VIEW_SPEF=$(VIEWS_DIR)/hebe_rcu_$*.spef \
	  VIEW_LIBS='$(strip $(VIEW_LIBS_$*))' $(CHECK_VIEW_STA))

check_views: $(VIEW_FILES) $(CHECK_VIEW_FLAT)
	$(call view_step,check_sdc_shift,VIEW_ROLE=sdc VIEW_CORNER=ss VIEW_SDC=$(VIEWS_DIR)/hebe_rcu_shift.sdc \
	  VIEW_FLAT=$(CHECK_VIEWS_DIR)/ss VIEW_NETLIST=$(VIEWS_DIR)/hebe_rcu.v VIEW_LIBS='$(strip $(LIB_SS))' $(CHECK_VIEW_STA))
	@rm -f $(CHECK_VIEW_SUMMARY) $(CHECK_VIEW_HOLD)
	$(foreach corner,$(VIEW_CORNERS),$(foreach derates,unset sdc,$(call view_compare,$(corner),$(derates))))
	@echo "== check_views: summary"
	@cat $(CHECK_VIEW_SUMMARY)
	@echo "== check_views: output hold timed from the late clock-to-output arc, shown and not held"
	@cat $(CHECK_VIEW_HOLD)
	@if [ $$(grep -c ' unset PASS$$' $(CHECK_VIEW_SUMMARY)) -ne $(words $(VIEW_CORNERS)) ] \
	  || [ $$(grep -c ' sdc PASS$$' $(CHECK_VIEW_SUMMARY)) -ne $(words $(VIEW_CORNERS)) ]; then \
	  echo "check_views: FAIL"; exit 1; fi
	@echo "check_views: PASS, the Liberty views at $(VIEW_CORNERS) lie within $(VIEW_TOLERANCE_PS) ps of the flat block" \
	  "without derates and within the derived limits with the SDC's derates"
	@cat $(VIEWS_DIR)/logs/times.txt 2>/dev/null; rm -f $(VIEWS_DIR)/logs/times.txt

# Show that the comparisons fail on a bad view
# The clock-to-output tables of one output are made 10% slower in a copy of the
# SS view, which the parent then reads in place of the real one. The derated
# comparison then runs on the real SS view with no derate on its cell in the
# parent, which must put the clock-to-output figures outside 10.5 ps.
VIEW_BAD_PORT = sq_trap_valid
VIEW_BAD_LIB = $(VIEWS_DIR)/cases/hebe_rcu_ss_scaled.lib

check_views_bad: $(VIEW_FILES) $(CHECK_VIEWS_DIR)/ss/flat_unset.tsv
	@echo "== check_views_bad"
	@mkdir -p $(VIEWS_DIR)/cases $(VIEWS_DIR)/logs
	@awk -v pin='pin("$(VIEW_BAD_PORT)")' -v scale=1.1 ' \
	  index($$0, pin) { inside = 1 } \
	  inside && /^ *cell_(rise|fall)\(/ { table = 1 } \
	  inside && table && /^ *values\(/ { \
	    split($$0, parts, "\""); count = split(parts[2], numbers, ","); line = ""; \
	    for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", numbers[i] * scale); \
	    $$0 = parts[1] "\"" line "\"" parts[3]; table = 0; scaled++ } \
	  inside && /^    }$$/ { inside = 0 } \
	  { print } \
	  END { if (scaled != 2) exit 1 }' $(VIEWS_DIR)/hebe_rcu_ss.lib > $(VIEW_BAD_LIB) \
	  || { echo "check_views_bad: could not scale the $(VIEW_BAD_PORT) tables"; exit 1; }
	@echo "check_views_bad: $(VIEW_BAD_PORT) clock-to-output scaled by 1.1 in $(VIEW_BAD_LIB)"
	@$(CHECK_VIEW_ENV) VIEW_ROLE=model VIEW_CORNER=ss VIEW_DERATES=unset VIEW_LIBS='$(strip $(LIB_SS))' \
	  VIEW_FLAT=$(CHECK_VIEWS_DIR)/ss VIEW_WORK=$(VIEWS_DIR)/cases/ss VIEW_MODEL=$(VIEW_BAD_LIB) \
	  $(CHECK_VIEW_PARENT) > $(VIEWS_DIR)/logs/check_views_bad.log 2>&1; status=$$?; \
	grep -E 'FAIL|^Check: (PASS|FAIL)' $(VIEWS_DIR)/logs/check_views_bad.log; \
	if [ $$status -eq 1 ] && grep -qE '^  $(VIEW_BAD_PORT) clock-to-output .* FAIL' $(VIEWS_DIR)/logs/check_views_bad.log; then \
	  echo "check_views_bad: the comparison failed on the scaled arc, as it must"; \
	else \
	  echo "check_views_bad: the comparison did not fail on the scaled arc (exit $$status)"; exit 1; \
	fi
	@echo "check_views_bad: the SS view with the SDC's derates on the flat block and none on the view's cell"
	@$(CHECK_VIEW_ENV) VIEW_ROLE=model VIEW_CORNER=ss VIEW_DERATES=sdc VIEW_MODEL_DERATES=none VIEW_LIBS='$(strip $(LIB_SS))' \
	  VIEW_FLAT=$(CHECK_VIEWS_DIR)/ss VIEW_WORK=$(VIEWS_DIR)/cases/no_derates VIEW_MODEL=$(VIEWS_DIR)/hebe_rcu_ss.lib \
	  $(CHECK_VIEW_PARENT) > $(VIEWS_DIR)/logs/check_views_bad_derates.log 2>&1; status=$$?; \
	grep -E 'FAIL|^Check: (PASS|FAIL)' $(VIEWS_DIR)/logs/check_views_bad_derates.log; \
	if [ $$status -eq 1 ] && grep -qE '^  clock-to-output, late .* FAIL' $(VIEWS_DIR)/logs/check_views_bad_derates.log; then \
	  echo "check_views_bad: the derated comparison failed on the view without derates, as it must"; \
	else \
	  echo "check_views_bad: the derated comparison did not fail on the view without derates (exit $$status)"; exit 1; \
	fi
