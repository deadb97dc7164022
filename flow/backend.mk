KLAYOUT := klayout
VIEWS := $(BUILD)/views
BACKEND_TCL := flow/checks.tcl flow/libraries.tcl $(SDC)

.PHONY: cts global_route detail_route finish gds views clock-report

# STAGE KEYS
$(eval $(call stage_key,cts,flow/cts.tcl $(BACKEND_TCL),$(KEYS)/place.key))
$(eval $(call stage_key,global_route,flow/global_route.tcl $(BACKEND_TCL),$(KEYS)/cts.key))
$(eval $(call stage_key,detail_route,flow/detail_route.tcl $(BACKEND_TCL),$(KEYS)/global_route.key))
$(eval $(call stage_key,finish,flow/finish.tcl $(BACKEND_TCL),$(KEYS)/detail_route.key))
$(eval $(call stage_key,gds,flow/backend.mk,$(KEYS)/finish.key))
$(eval $(call stage_key,views,flow/views.tcl $(BACKEND_TCL),$(KEYS)/finish.key))

# CLOCK TREE AND ROUTING
cts: $(BUILD)/8_cts.odb
global_route: $(BUILD)/9_global_route.odb
detail_route: $(BUILD)/10_detail_route.odb
finish: $(BUILD)/11_final.odb

$(eval $(call stage,8_cts,cts,$(BUILD)/7_place.odb))
$(eval $(call stage,9_global_route,global_route,$(BUILD)/8_cts.odb))
$(eval $(call stage,10_detail_route,detail_route,$(BUILD)/9_global_route.odb))
$(eval $(call stage,11_final,finish,$(BUILD)/10_detail_route.odb))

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
# Each Liberty view is written in a session of its own, because with several corners loaded the fast
# view takes the slow clock-to-output.
views: $(VIEWS)/sru.lef

$(VIEWS)/sru.lef: $(KEYS)/views.key $(BUILD)/11_final.odb
	@mkdir -p $(VIEWS)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/12_views_$$corner.log 2>&1 || { tail -30 $(LOGS)/12_views_$$corner.log; exit 1; }; \
	done

# CLOCK REPORT
# Skew at the port registers and insertion delay of the built tree, one corner a session.
clock-report: $(BUILD)/8_cts.odb
	for corner in SS TT FF; do \
	  CLOCK_DATABASE=$(BUILD)/8_cts.odb CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl \
	    > $(BUILD)/reports/8_clock_$$corner.txt 2>&1 || { tail -30 $(BUILD)/reports/8_clock_$$corner.txt; exit 1; }; \
	done
	grep -h "^clock \|^port registers" $(BUILD)/reports/8_clock_*.txt
