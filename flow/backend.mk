# Hebe-RCU back end through placement

# Runs repeat exactly only at one thread count. R11, the present flow's
# result, ran at 7 from the power grid on, beside another run at 8 on the
# machine's 15 cores.
THREADS ?= 7
OPENROAD ?= openroad
PNR_DIR ?= build/pnr
PLATFORM_DIR ?= build/platform/asap7
SYNTH_NETLIST ?= build/synth/hebe_rcu.synth.v
FUNC_SDC ?= constraints/func.sdc
ASAP7_USE_VT ?= LVT RVT SLVT

# Libraries
VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS ?= $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS ?= $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
LIB_SS ?= $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
PNR_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
PNR_LIBS = $(LIB_SS)
PLACE_SITE ?= asap7sc7p5t
TAP_CELL ?= TAPCELL_ASAP7_75t_$(firstword $(VT_TAGS))
BUFFER_CELL ?= BUFx2_ASAP7_75t_$(firstword $(VT_TAGS))
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
FLOORPLAN_UTILIZATION ?= 0.52
FLOORPLAN_UTILIZATION_RANGE ?= 0.50 0.60
PLACE_UTILIZATION_MAX ?= 0.65
CORE_MARGIN ?= 1.08
MACRO_HALO ?= 1.08
MACRO_CHANNEL ?= 9.0
MACRO_CHANNEL_MIN ?= 8.0
CHANNEL_DENSITY ?= 50

# Pins and routing layers
PIN_LAYER_VERTICAL_EDGE ?= M4
PIN_LAYER_HORIZONTAL_EDGE ?= M5
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
MIN_CLOCK_ROUTING_LAYER ?= M4

# Placement and scan
PLACE_DENSITY ?= 0.62
SCAN_CHAINS_CORE ?= 16
SCAN_ENABLE_BUFFER ?= BUFx4f_ASAP7_75t_$(firstword $(VT_TAGS))
SYNC_PATTERN ?= *_sync.first_stage*

# Settings that each stage depends on
FLOORPLAN_SETTINGS := PLATFORM_DIR SYNTH_NETLIST ASAP7_USE_VT PLACE_SITE FLOORPLAN_UTILIZATION \
  CORE_MARGIN MACRO_HALO MACRO_CHANNEL MACRO_CHANNEL_MIN CHANNEL_DENSITY PIN_LAYER_VERTICAL_EDGE \
  PIN_LAYER_HORIZONTAL_EDGE
PDN_SETTINGS := TAP_CELL MACRO_HALO
PLACE_SETTINGS := FUNC_SDC BUFFER_CELL DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
  SCAN_CHAINS_CORE SCAN_ENABLE_BUFFER SYNC_PATTERN
CHECK_SETTINGS := FLOORPLAN_UTILIZATION_RANGE PLACE_UTILIZATION_MAX
PNR_SETTINGS := THREADS $(sort $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) $(CHECK_SETTINGS))
PNR_ENV = PYTHONDONTWRITEBYTECODE=1 PNR_DIR='$(PNR_DIR)' PNR_LEFS='$(strip $(PNR_LEFS))' PNR_LIBS='$(strip $(PNR_LIBS))' \
  $(foreach var,$(PNR_SETTINGS),$(var)='$(strip $($(var)))')
OPENROAD_RUN = $(PNR_ENV) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit
OPENROAD_PYTHON = $(PNR_ENV) $(OPENROAD) -threads $(THREADS) -no_splash -exit -python

# Run one step with its log and elapsed time
define pnr_step
	@mkdir -p $(PNR_DIR)/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(PNR_DIR)/logs/$(1).log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "$(1) $$elapsed s" >> $(PNR_DIR)/logs/times.txt; \
	grep -E '^(Floorplan|Macro|Pins|Scan|Check|Timing|Region|Utilization|Clock|Routing|Antenna|Fill|GDS|ECO|\[ERROR)' $(PNR_DIR)/logs/$(1).log || true; \
	if [ $$status -ne 0 ]; then echo "$(1) failed after $$elapsed s, see $(PNR_DIR)/logs/$(1).log"; exit $$status; fi; \
	echo "$(1) done in $$elapsed s"
endef

# Write a content stamp, touched only when the inputs or settings change
define pnr_stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1); $(foreach var,$(2),echo '$(var)=$(strip $($(var)))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: floorplan pdn place check_floorplan check_floorplan_bad clean_pnr pnr_force

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/reports/3_place_timing.rpt

# Floorplan: box, macros, pins
$(PNR_DIR)/1_floorplan.md5: $(SYNTH_NETLIST) pnr_force
	$(call pnr_stamp,$(SYNTH_NETLIST) $(PNR_LEFS) flow/floorplan.tcl flow/floorplan.py flow/pins.py,$(FLOORPLAN_SETTINGS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.md5
	@rm -f $(PNR_DIR)/logs/times.txt
	$(call pnr_step,1_1_init,$(OPENROAD_RUN) flow/floorplan.tcl)
	$(call pnr_step,1_2_macros,$(OPENROAD_PYTHON) flow/floorplan.py $(PNR_DIR)/1_1_init.odb $(PNR_DIR)/1_2_macros.odb)
	$(call pnr_step,1_3_pins,$(OPENROAD_PYTHON) flow/pins.py $(PNR_DIR)/1_2_macros.odb $@)

# Power grid: taps, grid, supply check
$(PNR_DIR)/2_pdn.md5: $(PNR_DIR)/1_floorplan.odb pnr_force
	$(call pnr_stamp,$(PNR_DIR)/1_floorplan.odb flow/pdn.tcl,$(PDN_SETTINGS))

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.md5
	$(call pnr_step,2_pdn,$(OPENROAD_RUN) flow/pdn.tcl)

# Placement: scan swap, global placement, stitching, repair, legalization
$(PNR_DIR)/3_place.md5: $(PNR_DIR)/2_pdn.odb pnr_force
	$(call pnr_stamp,$(PNR_DIR)/2_pdn.odb $(PNR_LIBS) $(FUNC_SDC) flow/scan_swap.py flow/place.tcl,$(PLACE_SETTINGS))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.md5
	$(call pnr_step,3_1_scan_swap,$(OPENROAD_PYTHON) flow/scan_swap.py swap $(PNR_DIR)/2_pdn.odb $(PNR_DIR)/3_1_scan_swap.odb)
	$(call pnr_step,3_2_global,PLACE_STEP=global $(OPENROAD_RUN) flow/place.tcl)
	$(call pnr_step,3_3_scan_stitch,$(OPENROAD_PYTHON) flow/scan_swap.py stitch $(PNR_DIR)/3_2_global.odb $(PNR_DIR)/3_3_scan_stitch.odb)
	$(call pnr_step,3_4_detail,PLACE_STEP=detail $(OPENROAD_RUN) flow/place.tcl)

$(PNR_DIR)/reports/3_place_timing.rpt: $(PNR_DIR)/3_place.odb flow/report_timing.tcl
	$(call pnr_step,3_5_report,$(OPENROAD_RUN) flow/report_timing.tcl)

# Floorplan check for CI
CHECK_FLOORPLAN = $(PNR_ENV) $(OPENROAD) -threads $(THREADS) -no_splash -exit -python scripts/check_floorplan.py

check_floorplan: $(PNR_DIR)/3_place.odb
	@echo "== check_floorplan"
	@mkdir -p $(PNR_DIR)/reports
	@$(CHECK_FLOORPLAN) $(PNR_DIR)/3_place.odb > $(PNR_DIR)/reports/check_floorplan.rpt 2>&1; status=$$?; \
	grep -v -E '^\[(WARNING|INFO) ORD' $(PNR_DIR)/reports/check_floorplan.rpt; exit $$status

# Show that the check fails on a moved macro
check_floorplan_bad: $(PNR_DIR)/3_place.odb
	@echo "== check_floorplan_bad"
	@$(CHECK_FLOORPLAN) --perturb tests/cases/floorplan_macro_moved.json $(PNR_DIR)/3_place.odb \
	  > $(PNR_DIR)/logs/check_floorplan_bad.log 2>&1; status=$$?; \
	grep -E '^(Check|FAIL)' $(PNR_DIR)/logs/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL macro' $(PNR_DIR)/logs/check_floorplan_bad.log; then \
	  echo "check_floorplan_bad: the check failed on the moved macro, as it must"; \
	else \
	  echo "check_floorplan_bad: the check did not fail on the moved macro (exit $$status)"; exit 1; \
	fi

clean_pnr:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.md5 $(PNR_DIR)/place.png $(PNR_DIR)/logs $(PNR_DIR)/reports

pnr_force:

# Clock tree, routing and finishing

CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_$(firstword $(VT_TAGS))
CTS_BUFFERS ?= BUFx12f_ASAP7_75t_$(firstword $(VT_TAGS))
HOLD_MARGIN ?= 5
ROUTE_LAYER_ADJUSTMENT ?= M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2
# Repair margins on the global routes, against what the extracted wires of R08 gave
GRT_SLEW_MARGIN ?= 20
GRT_SETUP_MARGIN ?= 10
# Hold slack (ps) above which a hold buffer on a setup path is taken back
HOLD_RECOVER_PS ?= 25
# Further repair rounds on the global routes while setup or hold misses remain
GRT_REPAIR_ROUNDS ?= 3
# Decap cells placed after routing can break spacing to the wires, so only fillers go in.
FILL_CELLS ?= $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
GDS_FILES ?= $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The register files have one Liberty view, and OpenSTA keeps only the first
# library of a name, so the fast corner reads renamed run-time copies.
PNR_LIB_DIR = $(PNR_DIR)/lib
MACRO_LIBS_FF = $(foreach macro,$(MACROS),$(PNR_LIB_DIR)/$(macro)_ff.lib)
LIB_FF_CELLS = $(filter-out $(MACRO_LIBS),$(LIB_FF))
PNR_LIBS_FF = $(LIB_FF_CELLS) $(MACRO_LIBS_FF)

# Sign-off also times hold at TT, which the flow does not load, so the routed
# repair keeps a margin at SS and FF. In R08 a margin of 10 ps added 1540 hold
# buffers, and the router then left 163 shorts between new and kept nets.
ECO_HOLD_MARGIN ?= 4
# The routed repair mends the last slew, setup and hold misses on the extracted
# wires. ROUTED_REPAIR=0 takes the routed database as it is.
ROUTED_REPAIR ?= 1
# Leaves farther than this from their branch buffer move to a nearer one
LEAF_REACH_UM ?= 30
# Clock gates whose port registers all arrive this much before the mean get a buffer ahead
GATE_EARLY_PS ?= 20
CTS_SETTINGS := CTS_ROOT_BUFFER CTS_BUFFERS HOLD_MARGIN LEAF_REACH_UM GATE_EARLY_PS
# Port-register balance on the global routes: take out a buffer whose port
# registers all arrive this much after the mean (flow/balance.tcl)
BALANCE_LATE_PS ?= 0
ROUTE_SETTINGS := BALANCE_LATE_PS ROUTE_LAYER_ADJUSTMENT GRT_SLEW_MARGIN GRT_SETUP_MARGIN HOLD_RECOVER_PS GRT_REPAIR_ROUNDS
ECO_SETTINGS := ECO_HOLD_MARGIN ROUTED_REPAIR
FINISH_SETTINGS := FILL_CELLS GDS_FILES
LATE_SETTINGS := THREADS PLATFORM_DIR FUNC_SDC DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) $(FINISH_SETTINGS)
LATE_ENV = $(PNR_ENV) PNR_LIBS_FF='$(strip $(PNR_LIBS_FF))' $(foreach var,$(LATE_SETTINGS),$(var)='$(strip $($(var)))')
LATE_RUN = $(LATE_ENV) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

.PHONY: cts grt route eco finish

cts: $(PNR_DIR)/4_cts.odb
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_eco.odb
finish: $(PNR_DIR)/6_final.odb

$(PNR_LIB_DIR)/%_ff.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed -e '1s/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_ff)/' $< > $@

# Clock tree: macro clocks on the register tree, timing repair at both corners
$(PNR_DIR)/4_cts.md5: $(PNR_DIR)/3_place.odb $(MACRO_LIBS_FF) pnr_force
	$(call pnr_stamp,$(PNR_DIR)/3_place.odb $(PNR_LIBS) $(PNR_LIBS_FF) $(FUNC_SDC) flow/stage.tcl flow/layer_rc.tcl flow/cts.tcl,$(CTS_SETTINGS))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.md5
	$(call pnr_step,4_cts,$(LATE_RUN) flow/cts.tcl)

# Global routing with timing repair on the global routes
# Two passes of the port-register balance come first, each in a session of
# its own on a global route of its own.
$(PNR_DIR)/5_1_grt.md5: $(PNR_DIR)/4_cts.odb pnr_force
	$(call pnr_stamp,$(PNR_DIR)/4_cts.odb flow/stage.tcl flow/layer_rc.tcl flow/balance.tcl flow/grt.tcl,$(ROUTE_SETTINGS))

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/5_1_grt.md5
	$(call pnr_step,5_0_balance_1,BALANCE_PASS=1 BALANCE_INPUT=4_cts BALANCE_OUTPUT=5_0_balance_1 $(LATE_RUN) flow/balance.tcl)
	$(call pnr_step,5_0_balance_2,BALANCE_PASS=2 BALANCE_INPUT=5_0_balance_1 BALANCE_OUTPUT=5_0_balance_2 $(LATE_RUN) flow/balance.tcl)
	$(call pnr_step,5_1_grt,GRT_INPUT=5_0_balance_2 $(LATE_RUN) flow/grt.tcl)

# Detailed routing and antenna check
$(PNR_DIR)/5_route.md5: $(PNR_DIR)/5_1_grt.odb pnr_force
	$(call pnr_stamp,$(PNR_DIR)/5_1_grt.odb flow/stage.tcl flow/layer_rc.tcl flow/drt.tcl,)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.md5
	$(call pnr_step,5_2_drt,$(LATE_RUN) flow/drt.tcl)

# Routed repair: slew, setup and hold on the extracted wires
# Each round repairs on the extraction of the one before, and a round with
# nothing to repair passes its database on.
$(PNR_DIR)/5_eco.md5: $(PNR_DIR)/5_route.odb pnr_force
	$(call pnr_stamp,$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.spef flow/stage.tcl flow/layer_rc.tcl flow/eco.tcl,$(ECO_SETTINGS))

# A round whose router stops without an access point ends with status 3 once
# it has written its database, and routes again in a new session, up to three
# sessions in all (flow/eco.tcl).
eco_round = ( for session in 1 2 3; do \
	  echo "ECO: round $(1), session $$session"; \
	  ECO_ROUND=$(1) ECO_SESSION=$$session ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(LATE_RUN) flow/eco.tcl; status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; exit 3 )

ifeq ($(ROUTED_REPAIR),1)
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_eco.md5
	$(call pnr_step,5_3_eco_1,$(call eco_round,1,5_route,5_3_eco_1))
	$(call pnr_step,5_3_eco_2,$(call eco_round,2,5_3_eco_1,5_3_eco_2))
	$(call pnr_step,5_3_eco_3,$(call eco_round,3,5_3_eco_2,5_eco))
else
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_eco.md5
	cp $(PNR_DIR)/5_route.odb $@
endif

# Finishing: fill, netlist, GDS and picture
$(PNR_DIR)/6_final.md5: $(PNR_DIR)/5_eco.odb pnr_force
	$(call pnr_stamp,$(PNR_DIR)/5_eco.odb flow/stage.tcl flow/layer_rc.tcl flow/finish.tcl flow/stream_gds.py,$(FINISH_SETTINGS))

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.md5
	$(call pnr_step,6_1_fill,$(LATE_RUN) flow/finish.tcl)
	$(call pnr_step,6_2_gds,$(PYTHON_EXE) flow/stream_gds.py $(PNR_DIR)/final.def $(PNR_DIR)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PNR_LEFS) --gds $(GDS_FILES))
