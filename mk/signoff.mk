# ==============================================================
# signoff.mk : steps of make signoff, run side by side
# ==============================================================

# make signoff rebuilds every revision and runs each sign-off and own
# check as a step of its own. Steps whose inputs are ready run side by
# side, SIGNOFF_JOBS at a time. A step's output goes to
# build/steps/NAME.log and its exit status to NAME.status, so that a
# failed step stops nothing else, and the target fails at the end if any
# step failed or could not run. SIGNOFF_ARGS=--record writes the run's
# figures to runs/signoff.csv.
SIGNOFF_ARGS   ?=
SIGNOFF_JOBS   ?= 3
STEPS          := build/steps

.PHONY: signoff signoff-steps

STEPS_A        := signoff-a reports-a xcheck lanes scan-a targets final-a handoff-a
STEPS_B        := signoff-b timing-b eco-b handoff-b
STEPS_C        := signoff-c timing-c eco-c handoff-c
STEPS_B1       := signoff-b1 timing-b1 eco-b1 scan-b1 xcheck-b1 lanes-b1 targets-b1 handoff-b1

# Rev B1 has no routed patch yet (signoff/pending), so its steps join
# only with SIGNOFF_B1=1.
SIGNOFF_B1     ?= 0
SIGNOFF_STEPS  := $(STEPS_A) $(STEPS_B) $(STEPS_C) $(if $(filter 1,$(SIGNOFF_B1)),$(STEPS_B1))

signoff:
	@rm -rf $(STEPS)
	@mkdir -p $(STEPS)
	@echo "make signoff: $(words $(SIGNOFF_STEPS)) steps, $(SIGNOFF_JOBS) at a time, $(THREADS) threads each"
	-@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    if [ ! -f $(STEPS)/$$step.status ]; then failed="$$failed\n  $$step (not run: an input failed)"; \
	    elif [ "$$(cat $(STEPS)/$$step.status)" != 0 ]; then failed="$$failed\n  $$step (see $(STEPS)/$$step.log)"; fi; \
	done; \
	grep -h "^SIGNOFF " $(STEPS)/signoff-*.log 2> /dev/null || true; \
	if [ -n "$$failed" ]; then echo -e "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-steps: $(addprefix $(STEPS)/,$(addsuffix .status,$(SIGNOFF_STEPS)))

# One step: its command, its log and its exit status
define step
	@mkdir -p $(STEPS)
	@echo "== $(notdir $(basename $@)) started $$(date +%T)"
	@if { $(1); } > $(basename $@).log 2>&1; then status=0; else status=$$?; fi; \
	echo $$status > $@; \
	if [ $$status -eq 0 ]; then echo "== $(notdir $(basename $@)) passed $$(date +%T)"; \
	else echo "== $(notdir $(basename $@)) FAILED $$(date +%T), see $(basename $@).log"; fi
endef

# Rev C's round (26.8 GB) and rev B1's patch sessions (up to 17.0 GB)
# do not fit side by side, and rev B1's patch and round lie on the
# longest path of the run, so under make signoff rev C's round starts
# after the patch and then runs beside rev B1's round (12.0 GB). A
# failed patch therefore leaves rev C's sign-off not run as well.
ifneq ($(filter signoff-steps,$(MAKECMDGOALS)),)
ifeq ($(SIGNOFF_B1),1)
$(REV_C_BUILD)/revc_round_1.odb: | $(REV_B1_BUILD)/revb1_patch.odb
endif
endif

# ==============================================================
# Rev A
# ==============================================================

$(STEPS)/signoff-a.status: $(BUILD)/6_final.odb
	$(call step,signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS))

$(STEPS)/reports-a.status: $(FINAL_REPORTS) $(REV_B_REPORTS)
	$(call step,ls $^)

$(STEPS)/xcheck.status: $(KIT_CELLS_OUT)
	$(call step,bash tests/xcheck/run.sh)

$(STEPS)/lanes.status: $(KIT_CELLS_OUT)
	$(call step,bash tests/lanes/run.sh)

$(STEPS)/scan-a.status: $(BUILD)/6_final.odb
	$(call step,bash tests/scan/run.sh)

$(STEPS)/targets.status: $(BUILD)/2_floorplan.odb $(BUILD)/3_1_place_gp.odb
	$(call step,FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb PLACED_ODB=$(BUILD)/3_1_place_gp.odb \
	    SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) $(CI_OPENROAD) scripts/check_targets.tcl)

$(STEPS)/final-a.status: $(BUILD)/6_final.odb
	$(call step,FINAL_ODB=$< $(OPENROAD) scripts/check_final.tcl)

$(STEPS)/handoff-a.status: $(STEPS)/signoff-a.status
	$(call step,$(MAKE) --no-print-directory handoff-rev-a)

# ==============================================================
# Rev B
# ==============================================================

$(STEPS)/signoff-b.status: $(REV_B_BUILD)/6_final.odb
	$(call step,signoff run $(REV_B_CONFIG) -D rev_a=$(REV_A_BUILD) -D rev_b=$(REV_B_BUILD) -j $(THREADS) $(SIGNOFF_ARGS))

$(STEPS)/timing-b.status: $(REV_B_TIMING)
	$(call step,ls $^)

$(STEPS)/eco-b.status: $(REV_B_BUILD)/6_final.odb
	$(call step,$(MAKE) --no-print-directory check-eco)

$(STEPS)/handoff-b.status: $(STEPS)/signoff-b.status
	$(call step,$(MAKE) --no-print-directory handoff-rev-b)

# ==============================================================
# Rev C
# ==============================================================

$(STEPS)/signoff-c.status: $(REV_C_BUILD)/6_final.odb
	$(call step,signoff run $(REV_C_CONFIG) -D rev_a=$(REV_A_BUILD) -D rev_b=$(REV_B_BUILD) \
	    -D rev_c=$(REV_C_BUILD) -j $(THREADS) $(SIGNOFF_ARGS))

$(STEPS)/timing-c.status: $(REV_C_TIMING)
	$(call step,ls $^)

$(STEPS)/eco-c.status: $(REV_C_BUILD)/6_final.odb
	$(call step,$(MAKE) --no-print-directory check-eco-rev-c)

$(STEPS)/handoff-c.status: $(STEPS)/signoff-c.status
	$(call step,$(MAKE) --no-print-directory handoff-rev-c)

# ==============================================================
# Rev B1
# ==============================================================

$(STEPS)/signoff-b1.status: $(REV_B1_BUILD)/6_final.odb
	$(call step,signoff run $(REV_B1_CONFIG) -D rev_b=$(REV_B_BUILD) -D rev_b1=$(REV_B1_BUILD) -j $(THREADS) $(SIGNOFF_ARGS))

$(STEPS)/timing-b1.status: $(REV_B1_TIMING)
	$(call step,ls $^)

$(STEPS)/eco-b1.status: $(REV_B1_BUILD)/6_final.odb
	$(call step,$(MAKE) --no-print-directory check-eco-rev-b1)

$(STEPS)/scan-b1.status: $(REV_B1_BUILD)/6_final.odb
	$(call step,NETLIST=$(REV_B1_BUILD)/6_final.v SCAN_REPORT=$(REV_B1_BUILD)/reports/scan_chains.txt \
	    SCAN_BUILD=build/scan_revb1 bash tests/scan/run.sh)

$(STEPS)/xcheck-b1.status: $(REV_B1_SOURCE)/design.json $(KIT_CELLS_OUT)
	$(call step,RTL_DIR=$(REV_B1_SOURCE)/rtl XCHECK_BUILD=build/xcheck_revb1 bash tests/xcheck/run.sh)

$(STEPS)/lanes-b1.status: $(REV_B1_SOURCE)/design.json $(KIT_CELLS_OUT)
	$(call step,RTL_DIR=$(REV_B1_SOURCE)/rtl LANES_BUILD=build/lanes_revb1 bash tests/lanes/run.sh +id=0DDE0101)

$(STEPS)/targets-b1.status: $(BUILD)/2_floorplan.odb $(REV_B1_BUILD)/6_final.odb
	$(call step,FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb PLACED_ODB=$(REV_B1_BUILD)/6_final.odb \
	    SIGNOFF_CONFIG=$(REV_B1_CONFIG) $(CI_OPENROAD) scripts/check_targets.tcl)

$(STEPS)/handoff-b1.status: $(STEPS)/signoff-b1.status
	$(call step,$(MAKE) --no-print-directory handoff-rev-b1)
