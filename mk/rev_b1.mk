# ==============================================================
# rev_b1.mk : rev B1 coring patch on rev B's routed database
# ==============================================================

REV_B1_BUILD      ?= build/$(DESIGN)_revb1
REV_B1_CONFIG     ?= signoff/$(DESIGN)_revb1.toml
REV_B1_PERIOD_PS  := 1000
REV_B1_SOURCE     := $(REV_B1_BUILD)/src
REV_B1_PATCHES    := eco/revb1_rtl.patch eco/revb1_model.patch eco/revb1_tb.patch
REV_B1_ROUNDS     := revb1_patch revb1_round_1 revb1_round_2
REV_B1_LAST_ROUND := $(lastword $(REV_B1_ROUNDS))
REV_B1_LOGS       := $(REV_B1_BUILD)/logs
REV_B1_STAMPS     := $(REV_B1_BUILD)/stamps
REV_B1_TIMED       = /usr/bin/time -f "%e s, %M kB" -o $(REV_B1_LOGS)/$(basename $(@F)).time
REV_B1_RUN         = BUILD_DIR=$(REV_B1_BUILD) CORE_PERIOD_PS=$(REV_B1_PERIOD_PS) ECO_REVISION=B1
REV_B1_RTL_FILES   = $(addprefix $(REV_B1_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REV_B1_LIBERTY     = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_*.lib* $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_*.lib*))

.PHONY: rev_b1 rev_b1_source rev_b1_cones check-eco-rev-b1 signoff-rev-b1 ci-rev-b1

# ==============================================================
# Patched copy
# ==============================================================

# The frozen RTL, model, bench and cases stay as they are. Rev B1's
# copy takes the patches, and its generator writes the copy's cases.
rev_b1_source: $(REV_B1_SOURCE)/design.json

$(REV_B1_STAMPS)/source: FORCE
	$(call stamp,,$(REV_B1_PATCHES) eco/revb1_design.py design.json $(RTL_FILES) $(wildcard model/*.py tb/*.sv))

$(REV_B1_SOURCE)/design.json: $(REV_B1_STAMPS)/source
	rm -rf $(REV_B1_SOURCE)
	mkdir -p $(REV_B1_SOURCE)/tests
	cp -r rtl model tb $(REV_B1_SOURCE)/
	for patch in $(REV_B1_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(REV_B1_SOURCE) < $$patch || exit 1; \
	done
	mkdir -p $(REV_B1_SOURCE)/tests/cases
	cd $(REV_B1_SOURCE) && python3 model/gen_cases.py > /dev/null
	python3 eco/revb1_design.py design.json $(REV_B1_SOURCE) $@

# ==============================================================
# Reference netlist and cones
# ==============================================================

# The patched RTL through rev A's synthesis script
$(REV_B1_STAMPS)/synth: $(REV_B1_SOURCE)/design.json FORCE
	$(call stamp,,$(REV_B1_RTL_FILES) flow/yosys/synth.tcl flow/lib/platform.tcl)

$(REV_B1_BUILD)/1_synth.v: $(REV_B1_STAMPS)/synth
	@mkdir -p $(REV_B1_LOGS) $(REV_B1_BUILD)/tmp
	RTL_FILES="$(REV_B1_RTL_FILES)" BUILD_DIR=$(REV_B1_BUILD) TMPDIR=$(abspath $(REV_B1_BUILD))/tmp \
	    $(REV_B1_TIMED) yosys -c flow/yosys/synth.tcl -l $(REV_B1_LOGS)/1_synth.log > /dev/null

# Registers whose next state changed or that are new, against rev B's
# routed netlist, and the cells that the patch copies
rev_b1_cones: $(REV_B1_BUILD)/revb1_edits.txt

$(REV_B1_BUILD)/revb1_edits.txt: $(REV_B1_BUILD)/1_synth.v $(REV_B_BUILD)/6_final.odb eco/revb1_cones.py
	@mkdir -p $(REV_B1_BUILD)/reports
	python3 eco/revb1_cones.py --reference $< --base $(REV_B_BUILD)/6_final.v \
	    --liberty $(REV_B1_LIBERTY) --edits $@.new --report $(REV_B1_BUILD)/reports/cones.txt
	mv $@.new $@

# ==============================================================
# Patch and rounds
# ==============================================================

REV_B1_ECO_FILES  := eco/rounds.tcl eco/queries.tcl eco/incremental.tcl flow/lib/scan.tcl $(FUNC_SDC) $(LIBRARY)

$(REV_B1_STAMPS)/revb1_patch: $(REV_B1_BUILD)/revb1_edits.txt FORCE
	$(call stamp,$(REV_B1_PERIOD_PS),$< $(REV_B_BUILD)/6_final.odb $(REV_B_BUILD)/6_final.spef $(REV_A_BUILD)/reports/scan_chains.txt eco/revb1_patch.tcl $(REV_B1_ECO_FILES))

# Routing sessions of the patch or a round. A session that leaves
# markers, the router's or those of the router's checker run on the
# tiles that the routed nets reach once the held wires are back, names
# the held nets in them (or beside a marker that names none), and the
# next session frees those ahead of its one global route; six sessions
# at most. Each session's report, router
# report and log are kept under its number. The first session only
# finds the held wires that block new pins: its markers settle by the
# sixth iteration (run revb1-1b), so it stops after the eighth. A later
# session reached its last marker by the 26th iteration in run revb1-1f
# and by the fourth in run revb1-2, and what followed changed nothing
# but the time, so it stops after the 32nd.
REV_B1_FIRST_ITERATIONS := 8
REV_B1_LATER_ITERATIONS := 32

# The sessions run at six threads, at which the patch and round 1 were
# measured (runs revb1-2 and revb1-3) and repeat exactly, whatever
# THREADS the other steps take. The third argument of the sessions is
# the peak memory in GB that a session reserves.
REV_B1_THREADS    := 6
REV_B1_OPENROAD   := openroad -no_init -no_splash -threads $(REV_B1_THREADS) -exit

define rev_b1_sessions
	@mkdir -p $(REV_B1_LOGS)
	rm -f $(REV_B1_BUILD)/reports/$(1)_free_*.txt $(REV_B1_BUILD)/reports/$(1)_session_*
	for session in 1 2 3 4 5 6; do \
	    free=$(REV_B1_BUILD)/reports/$(1)_free_$$session.txt; \
	    next=$(REV_B1_BUILD)/reports/$(1)_free_$$((session + 1)).txt; \
	    iterations=$(REV_B1_LATER_ITERATIONS); \
	    test $$session -gt 1 || { free=""; iterations=$(REV_B1_FIRST_ITERATIONS); }; \
	    status=0; \
	    $(REV_B1_RUN) ECO_SESSION=$$session ECO_ROUTE_ITERATIONS=$$iterations \
	        ECO_FREE_NETS=$$free ECO_FREE_NEXT=$$next $(2) $(ROUTE_SLOT) $(3) \
	        /usr/bin/time -f "%e s, %M kB" -o $(REV_B1_LOGS)/$(1)_session_$$session.time \
	        $(REV_B1_OPENROAD) eco/$(1).tcl > $(REV_B1_LOGS)/$(1)_session_$$session.log 2>&1 || status=$$?; \
	    for kind in .txt _drc.rpt; do \
	        if [ -f $(REV_B1_BUILD)/reports/$(1)$$kind ]; then \
	            cp $(REV_B1_BUILD)/reports/$(1)$$kind $(REV_B1_BUILD)/reports/$(1)_session_$$session$$kind; \
	        fi; \
	    done; \
	    cp $(REV_B1_LOGS)/$(1)_session_$$session.log $(REV_B1_LOGS)/$(1).log; \
	    if [ $$status -eq 0 ]; then exit 0; fi; \
	    if [ ! -s $$next ]; then echo "$(1): session $$session failed, see $(REV_B1_LOGS)/$(1).log"; exit 1; fi; \
	done; \
	echo "$(1): six routing sessions left markers"; exit 1
endef

$(REV_B1_BUILD)/revb1_patch.odb: $(REV_B1_STAMPS)/revb1_patch
	$(call rev_b1_sessions,revb1_patch,ECO_START=$(REV_B_BUILD)/6_final ECO_EDITS=$(REV_B1_BUILD)/revb1_edits.txt ECO_CHAINS=$(REV_A_BUILD)/reports/scan_chains.txt,18)

# Round 1 reads the patch's database and parasitics
$(REV_B1_STAMPS)/revb1_round_1: $(REV_B1_BUILD)/revb1_patch.odb FORCE
	$(call stamp,$(REV_B1_PERIOD_PS),$< $(REV_B1_BUILD)/revb1_patch.spef eco/revb1_round_1.tcl $(REV_B1_ECO_FILES))

$(REV_B1_BUILD)/revb1_round_1.odb: $(REV_B1_STAMPS)/revb1_round_1
	$(call rev_b1_sessions,revb1_round_1,ECO_START=$(REV_B1_BUILD)/revb1_patch,13)

# Round 2 reads round 1's database and parasitics
$(REV_B1_STAMPS)/revb1_round_2: $(REV_B1_BUILD)/revb1_round_1.odb FORCE
	$(call stamp,$(REV_B1_PERIOD_PS),$< $(REV_B1_BUILD)/revb1_round_1.spef eco/revb1_round_2.tcl $(REV_B1_ECO_FILES))

$(REV_B1_BUILD)/revb1_round_2.odb: $(REV_B1_STAMPS)/revb1_round_2
	$(call rev_b1_sessions,revb1_round_2,ECO_START=$(REV_B1_BUILD)/revb1_round_1,13)

# ==============================================================
# Final views and reports
# ==============================================================

$(REV_B1_STAMPS)/finish: $(REV_B1_BUILD)/$(REV_B1_LAST_ROUND).odb FORCE
	$(call stamp,$(REV_B1_ROUNDS) $(REV_B1_PERIOD_PS),$< eco/finish.tcl flow/scripts/stream_gds.py $(FUNC_SDC) $(LIBRARY))

$(REV_B1_BUILD)/6_final.odb: $(REV_B1_STAMPS)/finish
	@mkdir -p $(REV_B1_LOGS)
	$(REV_B1_RUN) ECO_LAST_ROUND=$(REV_B1_LAST_ROUND) \
	    $(REV_B1_TIMED) $(OPENROAD) eco/finish.tcl 2>&1 | tee $(REV_B1_LOGS)/6_final.log > /dev/null
	test -s $(REV_B1_BUILD)/6_final.gds

# Extracted timing of each mode and corner with core_clk at 1.000 ns
REV_B1_TIMING     := $(foreach mode,func shift,$(foreach corner,slow fast,$(REV_B1_BUILD)/reports/final_timing_$(mode)_$(corner)_1000.txt))

rev_b1: $(REV_B1_BUILD)/6_final.odb $(REV_B1_TIMING)

$(REV_B1_BUILD)/reports/final_timing_%_1000.txt: $(REV_B1_BUILD)/6_final.odb flow/scripts/report_final.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(REV_B1_RUN) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) flow/scripts/report_final.tcl 2>&1 | tee $(REV_B1_LOGS)/report_final_$*_1000.log > /dev/null
	test -s $@

# ==============================================================
# Checks and sign-off
# ==============================================================

# Every register, gate, macro pin and output of the final netlist
# against the reference netlist on random patterns, the patch and each
# round against 3% of their start, with no base cell moved by the patch, all of them against 3% of rev A's instances, the
# frozen structures against rev B, and the SLVT share
check-eco-rev-b1: $(REV_B1_BUILD)/6_final.odb
	python3 eco/revb1_cones.py --check --reference $(REV_B1_BUILD)/1_synth.v --base $(REV_B1_BUILD)/6_final.v \
	    --liberty $(REV_B1_LIBERTY) --report $(REV_B1_BUILD)/reports/cones_final.txt
	ECO_START_ODB=$(REV_B_BUILD)/6_final.odb ECO_BUILD=$(REV_B1_BUILD) ECO_ROUNDS="$(REV_B1_ROUNDS)" \
	    ECO_PATCHES=revb1_patch ECO_BUDGET_ODB=$(REV_A_BUILD)/6_final.odb $(OPENROAD) scripts/check_eco.tcl
	FINAL_ODB=$< $(OPENROAD) scripts/check_final.tcl

# Every step runs even when an earlier one fails, and the target fails
# at the end if any did
signoff-rev-b1: $(REV_B1_BUILD)/6_final.odb
	@failed=""; \
	run() { echo "== $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	run signoff run $(REV_B1_CONFIG) -D rev_b=$(REV_B_BUILD) -D rev_b1=$(REV_B1_BUILD) -j $(THREADS) $(SIGNOFF_ARGS); \
	run $(MAKE) --no-print-directory rev_b1; \
	run $(MAKE) --no-print-directory check-eco-rev-b1; \
	if [ -n "$$failed" ]; then echo -e "make signoff-rev-b1: failed:$$failed"; exit 1; fi; \
	echo "make signoff-rev-b1: every step passed"

# Continuous integration: the patched copy and its bench
ci-rev-b1: $(REV_B1_SOURCE)/design.json
	signoff run $(REV_B1_CONFIG) --only design,bench
