# ==============================================================
# Makefile : implementation flow of tamworth_dde
# ==============================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -ec
.DEFAULT_GOAL  := place

DESIGN         := tamworth_dde
THREADS        ?= 8
FLOW_HOME      ?= /opt/orfs/flow
BUILD          ?= build/$(DESIGN)
LOGS           := $(BUILD)/logs
REPORTS        := $(BUILD)/reports
STAMPS         := $(BUILD)/stamps

# Rev A period by default; each later revision passes its own
CORE_PERIOD_PS ?= 1041.6

RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC       ?= flow/constraints/$(DESIGN)_func.sdc
SHIFT_SDC      ?= flow/constraints/$(DESIGN)_shift.sdc

export FLOW_HOME THREADS CORE_PERIOD_PS FUNC_SDC SHIFT_SDC
export DESIGN_TOP := $(DESIGN)
export BUILD_DIR  := $(BUILD)
export YOSYS_MAX_THREADS := $(THREADS)

OPENROAD       := openroad -no_init -no_splash -threads $(THREADS) -exit

# Detailed routes of ECO rounds take up to 27 GB each, so make signoff's
# side-by-side steps start one when the peaks of the routes running fit
# in the machine's memory (flow/scripts/route_slot.sh)
ROUTE_SLOT     := bash flow/scripts/route_slot.sh build/route.slots
TIMED           = /usr/bin/time -f "%e s, %M kB" -o $(LOGS)/$(basename $(@F)).time
LIBRARY        := flow/lib/platform.tcl flow/lib/openroad.tcl flow/$(DESIGN)/setup.tcl

-include mk/ci.mk
-include mk/rev_b.mk
-include mk/rev_c.mk
-include mk/rev_b1.mk
-include mk/handoff.mk
-include sim/kit_cells.mk

# ==============================================================
# Content stamps
# ==============================================================

# A stage's stamp holds the hash of its inputs and settings, and is
# rewritten only when they change, so a touched but unchanged file
# redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	$(call stamp,,$(RTL_FILES) flow/yosys/synth.tcl flow/lib/platform.tcl)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,,$< flow/scripts/floorplan.tcl flow/$(DESIGN)/floorplan.tcl $(LIBRARY))

$(STAMPS)/place_global: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS),$< $(BUILD)/synth/sync_instances.txt flow/scripts/place_global.tcl flow/lib/scan.tcl $(FUNC_SDC) $(LIBRARY))

$(STAMPS)/place: $(BUILD)/3_1_place_gp.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS),$< flow/scripts/place.tcl $(FUNC_SDC) $(LIBRARY))

$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS),$< flow/scripts/cts.tcl flow/$(DESIGN)/clock.tcl $(FUNC_SDC) $(LIBRARY))

$(STAMPS)/route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS),$< flow/scripts/route.tcl $(FUNC_SDC) $(LIBRARY))

$(STAMPS)/repair: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS),$< flow/scripts/extract.tcl flow/scripts/repair.tcl $(FUNC_SDC) $(LIBRARY))

$(STAMPS)/final: $(BUILD)/5_repair.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS),$< flow/scripts/final.tcl flow/scripts/stream_gds.py $(FUNC_SDC) $(LIBRARY))

# ==============================================================
# Stages
# ==============================================================

.PHONY: synth floorplan place_global place cts route repair final all place_reports final_reports rev_b_reports ci-flow clean_flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_1_place_gp.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
repair: $(BUILD)/5_repair.odb
final: $(BUILD)/6_final.odb final_reports
all: final

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	@mkdir -p $(BUILD)/tmp
	RTL_FILES="$(RTL_FILES)" TMPDIR=$(abspath $(BUILD))/tmp \
	    $(TIMED) yosys -c flow/yosys/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(TIMED) $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log > /dev/null

$(BUILD)/3_1_place_gp.odb: $(STAMPS)/place_global
	@mkdir -p $(LOGS)
	$(TIMED) $(OPENROAD) flow/scripts/place_global.tcl 2>&1 | tee $(LOGS)/3_1_place_gp.log > /dev/null

$(BUILD)/3_place.odb: $(STAMPS)/place
	@mkdir -p $(LOGS)
	$(TIMED) $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/3_place.log > /dev/null

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(TIMED) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log > /dev/null

$(BUILD)/5_route.odb: $(STAMPS)/route
	@mkdir -p $(LOGS)
	$(TIMED) $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(LOGS)/5_route.log > /dev/null

# Slews that the estimates missed, repaired on extracted parasitics and
# routed again where anything changed
$(BUILD)/5_repair.odb: $(STAMPS)/repair
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/5_3_extract.log > /dev/null
	$(TIMED) $(OPENROAD) flow/scripts/repair.tcl 2>&1 | tee $(LOGS)/5_4_repair.log > /dev/null

# The database, DEF, netlist, SDC, parasitics and GDS of the routed block
$(BUILD)/6_final.odb: $(STAMPS)/final
	@mkdir -p $(LOGS)
	$(TIMED) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOGS)/6_final.log > /dev/null
	test -s $(BUILD)/6_final.gds

# ==============================================================
# Reports
# ==============================================================

# Rev B (1000 ps) and rev A (1041.6 ps) timing of the same placement
PLACE_REPORTS  := $(REPORTS)/place_timing_1000.txt $(REPORTS)/place_timing_1041p6.txt

place_reports: $(PLACE_REPORTS) $(REPORTS)/place.png

$(REPORTS)/place_timing_%.txt: $(BUILD)/3_place.odb flow/scripts/report_place.tcl $(FUNC_SDC)
	CORE_PERIOD_PS=$(subst p,.,$*) $(OPENROAD) flow/scripts/report_place.tcl 2>&1 \
	    | tee $(LOGS)/report_place_$*.log > /dev/null

# Extracted timing of each mode at both corners, clock figures of each
# mode and corner, and the routed layout picture
FINAL_REPORTS  := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/final_timing_$(mode)_$(corner).txt)) \
                  $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/clock_$(mode)_$(corner).txt)) \
                  $(REPORTS)/final.png

final_reports: $(FINAL_REPORTS)

# Rev B's period on rev A's routed database, for the trial before freeze
REV_B_REPORTS  := $(REPORTS)/final_timing_func_slow_1000.txt $(REPORTS)/final_timing_func_fast_1000.txt

rev_b_reports: $(REV_B_REPORTS)

$(REPORTS)/final_timing_%_1000.txt: $(BUILD)/6_final.odb flow/scripts/report_final.tcl $(FUNC_SDC)
	CORE_PERIOD_PS=1000 TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) flow/scripts/report_final.tcl 2>&1 | tee $(LOGS)/report_final_$*_1000.log > /dev/null
	test -s $@

$(REPORTS)/final_timing_%.txt: $(BUILD)/6_final.odb flow/scripts/report_final.tcl $(FUNC_SDC) $(SHIFT_SDC)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) flow/scripts/report_final.tcl 2>&1 | tee $(LOGS)/report_final_$*.log > /dev/null
	test -s $@

$(REPORTS)/clock_%.txt: $(BUILD)/6_final.odb scripts/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	    CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_SPEF=$(BUILD)/6_final.spef CLOCK_REPORT=$@ \
	    $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_$*.log | grep -E "^(FAIL|clock report)"

$(REPORTS)/final.png: $(BUILD)/6_final.odb flow/scripts/final_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/scripts/final_image.tcl \
	    > $(LOGS)/final_image.log 2>&1
	test -s $@

$(REPORTS)/place.png: $(BUILD)/3_place.odb flow/scripts/place_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/scripts/place_image.tcl \
	    > $(LOGS)/place_image.log 2>&1
	test -s $@

# ==============================================================
# Continuous integration
# ==============================================================

# Synthesis to global placement, then the constraint, macro and supply
# checks on the globally placed database in both modes
ci-flow: $(BUILD)/3_1_place_gp.odb
	CHECK_MODE=func  CHECK_STAGE=3_1_place_gp $(OPENROAD) flow/scripts/ci_check.tcl 2>&1 \
	    | tee $(LOGS)/ci_check_func.log | grep -E "^(FAIL|ci flow check)"
	CHECK_MODE=shift CHECK_STAGE=3_1_place_gp $(OPENROAD) flow/scripts/ci_check.tcl 2>&1 \
	    | tee $(LOGS)/ci_check_shift.log | grep -E "^(FAIL|ci flow check)"

clean_flow:
	rm -rf $(BUILD)/1_* $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/4_* $(BUILD)/5_* $(BUILD)/6_* $(STAMPS) $(LOGS) $(REPORTS) $(BUILD)/synth $(BUILD)/liberty

# ==============================================================
# Sign-off
# ==============================================================

# make signoff runs the whole sign-off of every revision and the
# project's own checks as steps side by side (mk/signoff.mk). signoff
# run exits 0 on an open verdict whose misses are all in signoff/pending.
.PHONY: check-final

# Threshold voltage share and utilization of the routed block
check-final: $(BUILD)/6_final.odb
	FINAL_ODB=$< $(OPENROAD) scripts/check_final.tcl

# The steps of make signoff name the reports above
-include mk/signoff.mk
