KLAYOUT := klayout
VIEWS := $(BUILD)/views
BACKEND_TCL := flow/checks.tcl flow/libraries.tcl $(SDC)

.PHONY: cts global_route detail_route eco finish gds views views-check clock-report clock-report-routed

# STAGE KEYS
$(eval $(call stage_key,cts,flow/cts.tcl $(BACKEND_TCL),$(KEYS)/place.key))
$(eval $(call stage_key,global_route,flow/global_route.tcl $(BACKEND_TCL),$(KEYS)/cts.key))
$(eval $(call stage_key,detail_route,flow/detail_route.tcl $(BACKEND_TCL),$(KEYS)/global_route.key))
$(eval $(call stage_key,eco,flow/eco.tcl scripts/align_nets.tcl $(BACKEND_TCL),$(KEYS)/detail_route.key))
$(eval $(call stage_key,finish,flow/finish.tcl $(BACKEND_TCL),$(KEYS)/eco.key))
$(eval $(call stage_key,gds,flow/backend.mk,$(KEYS)/finish.key))
$(eval $(call stage_key,views,flow/views.tcl flow/views_liberty.tcl scripts/scan_chains.tcl $(BACKEND_TCL),$(KEYS)/finish.key))

# CLOCK TREE AND ROUTING
cts: $(BUILD)/8_cts.odb
global_route: $(BUILD)/9_global_route.odb
detail_route: $(BUILD)/10_detail_route.odb
eco: $(BUILD)/10_eco.odb
finish: $(BUILD)/11_final.odb

$(eval $(call stage,8_cts,cts,$(BUILD)/7_place.odb))
$(eval $(call stage,9_global_route,global_route,$(BUILD)/8_cts.odb))
$(eval $(call stage,10_detail_route,detail_route,$(BUILD)/9_global_route.odb))
$(eval $(call stage,10_eco,eco,$(BUILD)/10_detail_route.odb))
$(eval $(call stage,11_final,finish,$(BUILD)/10_eco.odb))

# GDS
# KLayout streams the final DEF with the cells' layouts. Its layer file is written beside the DEF, since
# the LEF paths in it count from the DEF's folder. The SRAM macros have no layout in the kit and stay
# empty cells, drawn by their LEF pins.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach master,fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(master).lef)
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(BUILD)/11_final.gds

$(BUILD)/11_final.gds: $(KEYS)/gds.key $(BUILD)/11_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD) > $(LOGS)/11_gds.log 2>&1
	cd $(BUILD) && GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=sru -rd in_def=11_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=11_final.gds \
	  -rd tech_file=klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >> logs/11_gds.log 2>&1 \
	  || { tail -30 logs/11_gds.log; false; }

# HAND-OFF VIEWS
# Each corner and mode is timed in a session of its own, because with several corners loaded the fast
# view takes the slow clock-to-output. The SS func session extracts the SPEF, which the others read.
# The Liberty sessions read the hand-off SDC that the timing sessions write.
views: $(VIEWS)/sru_scan_chains.txt

$(VIEWS)/sru_scan_chains.txt: $(KEYS)/views.key $(BUILD)/11_final.odb $(BUILD)/11_final.gds
	@mkdir -p $(VIEWS) $(LOGS)
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(LOGS)/12_views_$${mode}_$$corner.log 2>&1 \
	      || { tail -30 $(LOGS)/12_views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views_liberty.tcl > $(LOGS)/12_views_liberty_$$corner.log 2>&1 \
	    || { tail -30 $(LOGS)/12_views_liberty_$$corner.log; exit 1; }; \
	done
	$(OPENROAD) scripts/scan_chains.tcl > $(LOGS)/12_views_chains.log 2>&1 || { tail -30 $(LOGS)/12_views_chains.log; exit 1; }

# VIEWS CHECK
# Reads the views back in OpenROAD and OpenSTA and fails on a missing view, a pin that differs between
# the LEF, the Liberty views and the netlist, port slack off the flow's own timing by over a picosecond,
# or worst slack off the sign-off run's. VIEWS_CHECK_ARGS="--lef tests/cases/views_missing_pin/sru.lef"
# shows it failing on a missing pin.
VIEWS_CHECK_ARGS ?=

views-check:
	$(PYTHON) scripts/views_check.py --views $(VIEWS) --reports $(BUILD)/reports --work build/checks/views \
	  $(VIEWS_CHECK_ARGS)

# CLOCK REPORT
# Skew at the port registers and insertion delay of the built tree, one corner a session: at the tree
# on a global route of the clock tree stage's database that the report makes itself, and after routing
# on sign-off's extracted parasitics.
CLOCK_SPEF := build/signoff-full/parasitics

clock-report: $(BUILD)/8_cts.odb
	@mkdir -p $(BUILD)/reports
	for corner in SS TT FF; do \
	  CLOCK_DATABASE=$(BUILD)/8_cts.odb CLOCK_CORNER=$$corner CLOCK_PARASITICS=route \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/reports/8_clock_$$corner.txt 2>&1 \
	    || { tail -30 $(BUILD)/reports/8_clock_$$corner.txt; exit 1; }; \
	done
	grep -h "^clock \|^port registers" $(BUILD)/reports/8_clock_*.txt

clock-report-routed: $(BUILD)/11_final.odb
	@mkdir -p $(BUILD)/reports
	for corner in SS TT FF; do \
	  test -f $(CLOCK_SPEF)/$$corner.spef || { echo "missing $(CLOCK_SPEF)/$$corner.spef"; exit 1; }; \
	  CLOCK_DATABASE=$(BUILD)/11_final.odb CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(CLOCK_SPEF)/$$corner.spef \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/reports/11_clock_$$corner.txt 2>&1 \
	    || { tail -30 $(BUILD)/reports/11_clock_$$corner.txt; exit 1; }; \
	done
	grep -h "^clock \|^port registers" $(BUILD)/reports/11_clock_*.txt
