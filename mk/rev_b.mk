# ==============================================================
# rev_b.mk : rev B timing ECO on rev A's routed database
# ==============================================================

REV_A_BUILD    ?= build/$(DESIGN)
REV_B_BUILD    ?= build/$(DESIGN)_revb
REV_B_CONFIG   ?= signoff/$(DESIGN)_revb.toml
ECO_ROUNDS     := revb_round_1
ECO_LAST_ROUND := $(lastword $(ECO_ROUNDS))
REV_B_LOGS     := $(REV_B_BUILD)/logs
REV_B_STAMPS   := $(REV_B_BUILD)/stamps
REV_B_TIMED     = /usr/bin/time -f "%e s, %M kB" -o $(REV_B_LOGS)/$(basename $(@F)).time

.PHONY: rev_b check-eco signoff-rev-b

# ==============================================================
# Content stamps
# ==============================================================

# A round reruns when rev A's database, its parasitics or the scripts
# change, or when another rev A build is named
$(REV_B_STAMPS)/revb_round_1: $(REV_A_BUILD)/6_final.odb FORCE
	$(call stamp,$(abspath $(REV_A_BUILD)),$< $(REV_A_BUILD)/6_final.spef eco/revb_round_1.tcl eco/queries.tcl $(FUNC_SDC) $(LIBRARY))

$(REV_B_STAMPS)/finish: $(REV_B_BUILD)/$(ECO_LAST_ROUND).odb FORCE
	$(call stamp,$(ECO_ROUNDS),$< eco/finish.tcl flow/scripts/stream_gds.py $(FUNC_SDC) $(LIBRARY))

# ==============================================================
# Rounds and views
# ==============================================================

# Extracted timing of each mode and corner with core_clk at 1.000 ns
REV_B_TIMING   := $(foreach mode,func shift,$(foreach corner,slow fast,$(REV_B_BUILD)/reports/final_timing_$(mode)_$(corner)_1000.txt))

rev_b: $(REV_B_BUILD)/6_final.odb $(REV_B_TIMING)

$(REV_B_BUILD)/revb_round_1.odb: $(REV_B_STAMPS)/revb_round_1
	@mkdir -p $(REV_B_LOGS)
	REV_A_BUILD=$(REV_A_BUILD) BUILD_DIR=$(REV_B_BUILD) CORE_PERIOD_PS=1000 \
	    $(REV_B_TIMED) $(OPENROAD) eco/revb_round_1.tcl 2>&1 | tee $(REV_B_LOGS)/revb_round_1.log > /dev/null

# The database, DEF, netlist, SDC, parasitics and GDS of rev B
$(REV_B_BUILD)/6_final.odb: $(REV_B_STAMPS)/finish
	@mkdir -p $(REV_B_LOGS)
	ECO_LAST_ROUND=$(ECO_LAST_ROUND) BUILD_DIR=$(REV_B_BUILD) CORE_PERIOD_PS=1000 \
	    $(REV_B_TIMED) $(OPENROAD) eco/finish.tcl 2>&1 | tee $(REV_B_LOGS)/6_final.log > /dev/null
	test -s $(REV_B_BUILD)/6_final.gds

$(REV_B_BUILD)/reports/final_timing_%_1000.txt: $(REV_B_BUILD)/6_final.odb flow/scripts/report_final.tcl $(FUNC_SDC) $(SHIFT_SDC)
	BUILD_DIR=$(REV_B_BUILD) CORE_PERIOD_PS=1000 \
	    TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) flow/scripts/report_final.tcl 2>&1 | tee $(REV_B_LOGS)/report_final_$*_1000.log > /dev/null
	test -s $@

# ==============================================================
# Checks and sign-off
# ==============================================================

# Instances changed against the 3% limit, the frozen structures, and
# the SLVT share of rev B
check-eco: $(REV_B_BUILD)/6_final.odb
	ECO_START_ODB=$(REV_A_BUILD)/6_final.odb ECO_BUILD=$(REV_B_BUILD) ECO_ROUNDS="$(ECO_ROUNDS)" \
	    $(OPENROAD) scripts/check_eco.tcl
	FINAL_ODB=$< $(OPENROAD) scripts/check_final.tcl

# Every step runs even when an earlier one fails, and the target fails
# at the end if any did
signoff-rev-b: $(REV_B_BUILD)/6_final.odb
	@failed=""; \
	run() { echo "== $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	run signoff run $(REV_B_CONFIG) -D rev_a=$(REV_A_BUILD) -D rev_b=$(REV_B_BUILD) -j $(THREADS) $(SIGNOFF_ARGS); \
	run $(MAKE) --no-print-directory rev_b; \
	run $(MAKE) --no-print-directory check-eco; \
	if [ -n "$$failed" ]; then echo -e "make signoff-rev-b: failed:$$failed"; exit 1; fi; \
	echo "make signoff-rev-b: every step passed"
