# ==============================================================
# rev_c.mk : rev C timing ECO on rev B's routed database
# ==============================================================

REV_C_BUILD      ?= build/$(DESIGN)_revc
REV_C_CONFIG     ?= signoff/$(DESIGN)_revc.toml
REV_C_PERIOD_PS  := 909.1
REV_C_ROUNDS     := revc_round_1
REV_C_LAST_ROUND := $(lastword $(REV_C_ROUNDS))
REV_C_LOGS       := $(REV_C_BUILD)/logs
REV_C_STAMPS     := $(REV_C_BUILD)/stamps
REV_C_TIMED       = /usr/bin/time -f "%e s, %M kB" -o $(REV_C_LOGS)/$(basename $(@F)).time
REV_C_RUN         = BUILD_DIR=$(REV_C_BUILD) CORE_PERIOD_PS=$(REV_C_PERIOD_PS) ECO_REVISION=C

.PHONY: rev_c rev_c_survey check-eco-rev-c signoff-rev-c

# ==============================================================
# Rounds
# ==============================================================

# A round reads the database and parasitics of the one before it, the
# first one rev B's final views. A later round is added to REV_C_ROUNDS
# with a stamp and a rule of its own.
REV_C_ECO_FILES  := eco/rounds.tcl eco/queries.tcl $(FUNC_SDC) $(LIBRARY)

$(REV_C_STAMPS)/revc_round_1: $(REV_B_BUILD)/6_final.odb FORCE
	$(call stamp,$(REV_C_PERIOD_PS),$< $(REV_B_BUILD)/6_final.spef eco/revc_round_1.tcl $(REV_C_ECO_FILES))

$(REV_C_BUILD)/revc_round_1.odb: $(REV_C_STAMPS)/revc_round_1
	@mkdir -p $(REV_C_LOGS)
	$(REV_C_RUN) ECO_START=$(REV_B_BUILD)/6_final $(ROUTE_SLOT) 27 \
	    $(REV_C_TIMED) $(OPENROAD) eco/revc_round_1.tcl 2>&1 | tee $(REV_C_LOGS)/revc_round_1.log > /dev/null

# Failing endpoints by class on rev B's database, before the rounds
rev_c_survey: $(REV_C_BUILD)/reports/survey.txt

$(REV_C_BUILD)/reports/survey.txt: $(REV_B_BUILD)/6_final.odb eco/survey.tcl eco/queries.tcl $(FUNC_SDC) $(LIBRARY)
	@mkdir -p $(REV_C_LOGS)
	$(REV_C_RUN) ECO_START_BUILD=$(REV_B_BUILD) \
	    $(OPENROAD) eco/survey.tcl 2>&1 | tee $(REV_C_LOGS)/survey.log > /dev/null
	test -s $@

# ==============================================================
# Final views and reports
# ==============================================================

$(REV_C_STAMPS)/finish: $(REV_C_BUILD)/$(REV_C_LAST_ROUND).odb FORCE
	$(call stamp,$(REV_C_ROUNDS) $(REV_C_PERIOD_PS),$< eco/finish.tcl flow/scripts/stream_gds.py $(FUNC_SDC) $(LIBRARY))

$(REV_C_BUILD)/6_final.odb: $(REV_C_STAMPS)/finish
	@mkdir -p $(REV_C_LOGS)
	$(REV_C_RUN) ECO_LAST_ROUND=$(REV_C_LAST_ROUND) \
	    $(REV_C_TIMED) $(OPENROAD) eco/finish.tcl 2>&1 | tee $(REV_C_LOGS)/6_final.log > /dev/null
	test -s $(REV_C_BUILD)/6_final.gds

# Extracted timing of each mode and corner with core_clk at 909.1 ps
REV_C_TIMING     := $(foreach mode,func shift,$(foreach corner,slow fast,$(REV_C_BUILD)/reports/final_timing_$(mode)_$(corner)_909p1.txt))

rev_c: $(REV_C_BUILD)/reports/survey.txt $(REV_C_BUILD)/6_final.odb $(REV_C_TIMING)

$(REV_C_BUILD)/reports/final_timing_%_909p1.txt: $(REV_C_BUILD)/6_final.odb flow/scripts/report_final.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(REV_C_RUN) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) flow/scripts/report_final.tcl 2>&1 | tee $(REV_C_LOGS)/report_final_$*_909p1.log > /dev/null
	test -s $@

# ==============================================================
# Checks and sign-off
# ==============================================================

# Each round against 3% of its start, all rounds against 3% of rev A's
# instances, the frozen structures against rev B, and the SLVT share
check-eco-rev-c: $(REV_C_BUILD)/6_final.odb
	ECO_START_ODB=$(REV_B_BUILD)/6_final.odb ECO_BUILD=$(REV_C_BUILD) ECO_ROUNDS="$(REV_C_ROUNDS)" \
	    ECO_BUDGET_ODB=$(REV_A_BUILD)/6_final.odb $(OPENROAD) scripts/check_eco.tcl
	FINAL_ODB=$< $(OPENROAD) scripts/check_final.tcl

# Every step runs even when an earlier one fails, and the target fails
# at the end if any did
signoff-rev-c: $(REV_C_BUILD)/6_final.odb
	@failed=""; \
	run() { echo "== $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	run signoff run $(REV_C_CONFIG) -D rev_a=$(REV_A_BUILD) -D rev_b=$(REV_B_BUILD) -D rev_c=$(REV_C_BUILD) \
	    -j $(THREADS) $(SIGNOFF_ARGS); \
	run $(MAKE) --no-print-directory rev_c; \
	run $(MAKE) --no-print-directory check-eco-rev-c; \
	if [ -n "$$failed" ]; then echo -e "make signoff-rev-c: failed:$$failed"; exit 1; fi; \
	echo "make signoff-rev-c: every step passed"
