PYTHON ?= python3
BUILD ?= build/flow

# SCAN SHIFT
# The netlist is written from the placed database unless a later stage is named.
SCAN_DATABASE ?= $(BUILD)/7_place.odb

scan-shift:
	$(PYTHON) scripts/scan_shift/scan_shift.py --database $(SCAN_DATABASE) --work build/checks/scan_shift \
	  $(SCAN_SHIFT_ARGS)

# FOUR-STATE RUN
four-state:
	$(PYTHON) scripts/four_state/four_state.py --work build/checks/four_state $(FOUR_STATE_ARGS)

# ALIGNMENT NETWORK NETS
ALIGN_DATABASE ?= $(or $(wildcard $(BUILD)/11_final.odb),$(BUILD)/10_detail_route.odb)
ALIGN_LIMIT ?= 1.5

align-nets:
	ALIGN_DATABASE=$(ALIGN_DATABASE) ALIGN_LIMIT=$(ALIGN_LIMIT) openroad -exit -no_init -threads 4 scripts/align_nets.tcl

# ALIGNMENT CHECK CASES
# One small routed net is written four ways. The straight route must pass, while the detour, the open load,
# the unrouted net and a missing database must each fail with their own message. The detour's list for the
# ECO stage (ALIGN_LIST) must name its connection over the bound and end with its closing line.
ALIGN_CASES ?= build/checks/align_detour
ALIGN_RUN = ALIGN_LIMIT=1.5 openroad -exit -no_init -threads 4 scripts/align_nets.tcl

define align_fails
	! ALIGN_DATABASE=$(ALIGN_CASES)/$(1).odb $(ALIGN_RUN) > $(ALIGN_CASES)/$(1).log 2>&1
	sed -n '/^\(net \|FAIL\)/,$$p' $(ALIGN_CASES)/$(1).log
	grep -q '^FAIL align-nets: .*$(2)' $(ALIGN_CASES)/$(1).log
endef

align-nets-test:
	mkdir -p $(ALIGN_CASES)
	rm -f $(ALIGN_CASES)/*.odb $(ALIGN_CASES)/*.log
	ALIGN_CASE_DIR=$(ALIGN_CASES) openroad -exit -no_init tests/cases/align_detour/build.tcl > $(ALIGN_CASES)/build.log 2>&1
	ALIGN_DATABASE=$(ALIGN_CASES)/straight.odb $(ALIGN_RUN) > $(ALIGN_CASES)/straight.log 2>&1
	sed -n '/^\(net \|FAIL\)/,$$p' $(ALIGN_CASES)/straight.log
	grep -q '^PASS align-nets' $(ALIGN_CASES)/straight.log
	$(call align_fails,detour,have a load whose routed path exceeds 1.5 times)
	! ALIGN_DATABASE=$(ALIGN_CASES)/detour.odb ALIGN_LIST=$(ALIGN_CASES)/detour.list $(ALIGN_RUN) > /dev/null 2>&1
	cat $(ALIGN_CASES)/detour.list
	grep -q '^offset history\.align\.slice0\.offset_reg/QN [^ ]*/D$$' $(ALIGN_CASES)/detour.list
	test "$$(tail -n 1 $(ALIGN_CASES)/detour.list)" = end
	$(call align_fails,open,could not be walked)
	$(call align_fails,unrouted,have no routing)
	$(call align_fails,missing,missing database)

# PICTURE OF THE ROUTED WIRES
# The layout viewer runs without a display (offscreen).
WIRES_DATABASE ?= $(BUILD)/11_final.odb
WIRES_PICTURE ?= build/checks/wires.png

wires-picture:
	mkdir -p $(dir $(WIRES_PICTURE)) /tmp/runtime-$$(id -u)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) WIRES_DATABASE=$(WIRES_DATABASE) \
	  WIRES_PICTURE=$(WIRES_PICTURE) openroad -exit -no_init -threads 2 scripts/wires_picture.tcl

.PHONY: scan-shift four-state align-nets align-nets-test wires-picture
