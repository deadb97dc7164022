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

# LONG STRIPES
# The bench, in a copy with larger arrays, runs a stripe of 1,024 block rows, one of the 8K frame's 540
# and stripes up to column 59 of the 8K frame's width. The test target breaks bit 8 of the block row
# count in a copy of the RTL, and the check must fail on it.
long-stripes:
	$(PYTHON) scripts/long_stripes/long_stripes.py --work build/checks/long_stripes --jobs 4 $(LONG_STRIPES_ARGS)

long-stripes-test:
	if $(PYTHON) scripts/long_stripes/long_stripes.py --work build/checks/long_stripes_test --jobs 4 \
	    --change rtl/sru_vector.sv "block_row <= block_row + 10'd1;" "block_row <= (block_row + 10'd1) & 10'h2FF;"; then \
	  echo "FAIL long-stripes-test: the check passed with bit 8 of the block row count held low"; exit 1; \
	else \
	  echo "PASS long-stripes-test: the check fails with bit 8 of the block row count held low"; \
	fi

# REGISTER EDGES
# A directed run reads STATUS while a vector waits in its port register with no set committed, and runs
# FILL_DISCARDS and COMMIT_DROPS past their saturation values. The test target holds the history side's
# busy flag low outside a reset in a copy of the RTL, and the check must fail on it.
register-edges:
	$(PYTHON) scripts/register_edges/register_edges.py --work build/checks/register_edges

register-edges-test:
	if $(PYTHON) scripts/register_edges/register_edges.py --work build/checks/register_edges_test \
	    --change rtl/sru_history.sv "history_busy <= vector_busy | sequencer_busy | align_busy | warp_busy | (fifo_count != 4'd0) | candidate_valid | (pending_valid != '0);" \
	    "history_busy <= 1'b0;"; then \
	  echo "FAIL register-edges-test: the check passed with the history busy flag held low"; exit 1; \
	else \
	  echo "PASS register-edges-test: the check fails with the history busy flag held low"; \
	fi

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

# HOLD CELLS
# Every hold cell of the final database traced to the path that it repairs, at SS and FF in both modes on
# sign-off's parasitics, and tabled by class. The count and area are bounded by the targets of the hold
# repair work (runs/hold_2.rst). OpenSTA passes no clock edge through a clock gate whose test enable is
# held, so in the shift sessions the gated registers' paths come out untraced.
HOLD_DATABASE ?= $(BUILD)/11_final.odb
HOLD_SPEF ?= build/signoff-full/parasitics
HOLD_WORK ?= build/checks/hold
HOLD_LIMITS ?= --max-cells 4000 --max-area 320

hold-cells:
	mkdir -p $(HOLD_WORK)
	for corner in SS FF; do \
	  test -f $(HOLD_SPEF)/$$corner.spef || { echo "FAIL hold-cells: missing $(HOLD_SPEF)/$$corner.spef"; exit 1; }; \
	  for mode in func shift; do \
	    TRACE_DATABASE=$(HOLD_DATABASE) TRACE_CORNER=$$corner TRACE_MODE=$$mode \
	      TRACE_PARASITICS=$(HOLD_SPEF)/$$corner.spef TRACE_OUTPUT=$(HOLD_WORK)/$${mode}_$$corner.tsv \
	      openroad -exit -no_init -threads 4 scripts/hold_trace.tcl > $(HOLD_WORK)/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HOLD_WORK)/$${mode}_$$corner.log; echo "FAIL hold-cells: trace $$mode $$corner"; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/hold_table.py $(foreach corner,SS FF,$(foreach mode,func shift,$(mode)_$(corner)=$(HOLD_WORK)/$(mode)_$(corner).tsv)) \
	  $(HOLD_LIMITS) --cells $(HOLD_WORK)/cells.tsv

# HOLD CELL CASES
# Two cells within the bounds pass. Over the count, over the area, a trace without a class column and two
# sessions that traced different cells must each fail.
HOLD_CASES := tests/cases/hold_cells

define hold_fails
	! $(PYTHON) scripts/hold_table.py $(2) --max-cells 2 --max-area 0.2 > $(HOLD_WORK)/$(1).log 2>&1
	grep -q '^FAIL hold-cells: .*$(3)' $(HOLD_WORK)/$(1).log
endef

hold-cells-test:
	mkdir -p $(HOLD_WORK)
	$(PYTHON) scripts/hold_table.py func_FF=$(HOLD_CASES)/two.tsv --max-cells 2 --max-area 0.2
	$(call hold_fails,count,func_FF=$(HOLD_CASES)/three.tsv,3 hold cells (limit 2))
	$(call hold_fails,area,func_FF=$(HOLD_CASES)/two_large.tsv,0.2 um2 (limit 0.2))
	$(call hold_fails,columns,func_FF=$(HOLD_CASES)/no_class.tsv,holds no trace)
	$(call hold_fails,sessions,func_FF=$(HOLD_CASES)/two.tsv func_SS=$(HOLD_CASES)/three.tsv,traced other cells)

# CLOCK PIN DRIVER STUDY
# Worst slack of the hand-off views against each corner's hand-off SDC with three clock pin drivers
# (scripts/driver_study.tcl), one OpenSTA session a corner. Fails unless each corner prints its six
# result lines and no error. DRIVER_VIEWS=/tmp/none shows it failing on missing views.
DRIVER_VIEWS ?= $(VIEWS)

driver-study:
	mkdir -p build/checks/driver
	@status=0; for corner in SS TT FF; do \
	  log=build/checks/driver/driver_$$corner.log; \
	  VIEWS=$(DRIVER_VIEWS) CORNER=$$corner sta -no_init -exit scripts/driver_study.tcl > $$log 2>&1; \
	  if grep -q "^Error" $$log || [ "$$(grep -c '^DRIVER' $$log)" != 6 ]; then \
	    echo "driver-study: $$corner failed, see $$log"; tail -3 $$log; status=1; \
	  else grep '^DRIVER' $$log; fi; \
	done; exit $$status

# PICTURE OF THE ROUTED WIRES
# The layout viewer runs without a display (offscreen).
WIRES_DATABASE ?= $(BUILD)/11_final.odb
WIRES_PICTURE ?= build/checks/wires.png

wires-picture:
	mkdir -p $(dir $(WIRES_PICTURE)) /tmp/runtime-$$(id -u)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) WIRES_DATABASE=$(WIRES_DATABASE) \
	  WIRES_PICTURE=$(WIRES_PICTURE) openroad -exit -no_init -threads 2 scripts/wires_picture.tcl

.PHONY: scan-shift four-state long-stripes long-stripes-test register-edges register-edges-test align-nets align-nets-test hold-cells hold-cells-test driver-study wires-picture
