# ==============================================================
# handoff.mk : integration views of each revision
# ==============================================================

# Each revision's routed build, core_clk period and sign-off
# configuration, and the folder of that configuration's sign-off
# result. One rule set below serves every revision: handoff-rev-a,
# handoff-rev-b, handoff-rev-c and handoff-rev-b1 call it with HANDOFF_BUILD,
# HANDOFF_PERIOD_PS, HANDOFF_CONFIG and HANDOFF_SIGNOFF set, and every
# view lands in HANDOFF_BUILD/handoff.
HANDOFF_BUILD_A   ?= build/$(DESIGN)
HANDOFF_BUILD_B   ?= $(or $(REV_B_BUILD),build/$(DESIGN)_revb)
HANDOFF_BUILD_C   ?= $(or $(REV_C_BUILD),build/$(DESIGN)_revc)
HANDOFF_BUILD_B1  ?= $(or $(REV_B1_BUILD),build/$(DESIGN)_revb1)
HANDOFF_PERIOD_A  := 1041.6
HANDOFF_PERIOD_B  := 1000
HANDOFF_PERIOD_C  := 909.1
HANDOFF_PERIOD_B1 := 1000
HANDOFF_CONFIG_A  ?= signoff/$(DESIGN).toml
HANDOFF_CONFIG_B  ?= signoff/$(DESIGN)_revb.toml
HANDOFF_CONFIG_C  ?= signoff/$(DESIGN)_revc.toml
HANDOFF_CONFIG_B1 ?= signoff/$(DESIGN)_revb1.toml

# signoff writes a configuration's result to build/signoff/NAME, NAME
# being the configuration's file name
handoff_result     = build/signoff/$(basename $(notdir $(1)))
HANDOFF_SIGNOFF_A ?= $(call handoff_result,$(HANDOFF_CONFIG_A))
HANDOFF_SIGNOFF_B ?= $(call handoff_result,$(HANDOFF_CONFIG_B))
HANDOFF_SIGNOFF_C ?= $(call handoff_result,$(HANDOFF_CONFIG_C))
HANDOFF_SIGNOFF_B1 ?= $(call handoff_result,$(HANDOFF_CONFIG_B1))

HANDOFF_BUILD     ?= $(HANDOFF_BUILD_A)
HANDOFF_PERIOD_PS ?= $(HANDOFF_PERIOD_A)
HANDOFF_CONFIG    ?= $(HANDOFF_CONFIG_A)
HANDOFF_SIGNOFF   ?= $(HANDOFF_SIGNOFF_A)

.PHONY: handoff handoff-rev-a handoff-rev-b handoff-rev-c handoff-rev-b1 handoff-views handoff-force

handoff: handoff-rev-a handoff-rev-b handoff-rev-c handoff-rev-b1

handoff-rev-a:
	@for file in 6_final.odb 6_final.gds; do \
	    test -s $(HANDOFF_BUILD_A)/$$file || { echo "handoff: $(HANDOFF_BUILD_A) has no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_BUILD_A) HANDOFF_PERIOD_PS=$(HANDOFF_PERIOD_A) \
	    HANDOFF_CONFIG=$(HANDOFF_CONFIG_A) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_A)

handoff-rev-b:
	@for file in 6_final.odb 6_final.gds; do \
	    test -s $(HANDOFF_BUILD_B)/$$file || { echo "handoff: $(HANDOFF_BUILD_B) has no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_BUILD_B) HANDOFF_PERIOD_PS=$(HANDOFF_PERIOD_B) \
	    HANDOFF_CONFIG=$(HANDOFF_CONFIG_B) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_B)

handoff-rev-c:
	@for file in 6_final.odb 6_final.gds; do \
	    test -s $(HANDOFF_BUILD_C)/$$file || { echo "handoff: $(HANDOFF_BUILD_C) has no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_BUILD_C) HANDOFF_PERIOD_PS=$(HANDOFF_PERIOD_C) \
	    HANDOFF_CONFIG=$(HANDOFF_CONFIG_C) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_C)

handoff-rev-b1:
	@for file in 6_final.odb 6_final.gds; do \
	    test -s $(HANDOFF_BUILD_B1)/$$file || { echo "handoff: $(HANDOFF_BUILD_B1) has no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_BUILD_B1) HANDOFF_PERIOD_PS=$(HANDOFF_PERIOD_B1) \
	    HANDOFF_CONFIG=$(HANDOFF_CONFIG_B1) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_B1)

# ==============================================================
# Views
# ==============================================================

# The final database is taken as it stands. Named by its absolute
# path, it matches none of the flow's rules, so a hand-off never
# rebuilds it.
HANDOFF_FINAL     = $(abspath $(HANDOFF_BUILD))/6_final
HANDOFF_DIR       = $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS      = $(HANDOFF_BUILD)/logs
HANDOFF_REPORTS   = $(HANDOFF_BUILD)/reports
HANDOFF_STAMP     = $(HANDOFF_BUILD)/stamps/handoff_period
HANDOFF_IR_STAMP  = $(HANDOFF_BUILD)/stamps/handoff_signoff
HANDOFF_MODEL_SDC = flow/constraints/$(DESIGN)_model.sdc
HANDOFF_RUN       = BUILD_DIR=$(HANDOFF_BUILD) CORE_PERIOD_PS=$(HANDOFF_PERIOD_PS) $(OPENROAD)

# Liberty corners by file code, the corners of the timing reports, and
# the modes and corners whose models are compared with the block
HANDOFF_LIB_CODES := ss tt ff
HANDOFF_CORNERS   := slow fast
HANDOFF_COMPARED  := func_ss func_ff shift_ss shift_ff
handoff_corner     = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))
handoff_mode       = $(word 1,$(subst _, ,$(1)))
handoff_code       = $(word 2,$(subst _, ,$(1)))

HANDOFF_LAYOUT    = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).odb
HANDOFF_SESSION   = $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                    $(HANDOFF_DIR)/$(DESIGN)_pwr.v $(HANDOFF_DIR)/$(DESIGN).spef
HANDOFF_SDCS      = $(foreach mode,func shift,$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_LIBS      = $(foreach mode,func shift,$(foreach code,$(HANDOFF_LIB_CODES),\
                        $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(code)_max.lib $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(code)_min.lib))
HANDOFF_TIMING    = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/timing_$(mode)_$(corner).txt))
HANDOFF_VIEWS     = $(HANDOFF_LAYOUT) $(HANDOFF_SESSION) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_TIMING) \
                    $(HANDOFF_DIR)/ir.txt $(HANDOFF_DIR)/compare.txt

# A file in the hand-off folder that is no view, such as one that an
# earlier rule set wrote, is removed, so that nothing stale is handed on
handoff-views: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@for file in $(HANDOFF_DIR)/*; do \
	    case " $(HANDOFF_VIEWS) " in *" $$file "*) ;; *) echo "handoff: removing $$file, which is no view"; rm -f $$file ;; esac; \
	done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), core_clk $(HANDOFF_PERIOD_PS) ps"

# The period and the sign-off result are stamped, and each stamp is
# rewritten only when it changes, so that a new period redoes the views
# that depend on it alone
handoff-force:

$(HANDOFF_STAMP): handoff-force
	@mkdir -p $(@D) $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@echo "$(HANDOFF_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_IR_STAMP): handoff-force
	@mkdir -p $(@D) $(HANDOFF_DIR)
	@echo "$(HANDOFF_PERIOD_PS) $(HANDOFF_CONFIG) $(abspath $(HANDOFF_SIGNOFF))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ==============================================================
# Layout
# ==============================================================

# Copies rather than links, so that a later run in the build folder
# leaves the delivered files as they are
$(HANDOFF_LAYOUT): $(HANDOFF_DIR)/$(DESIGN).%: $(HANDOFF_FINAL).%
	@mkdir -p $(@D)
	cp -f $< $@
	test -s $@

# Abstract, both netlists and the parasitics, in one session
$(HANDOFF_SESSION) &: $(HANDOFF_FINAL).odb flow/scripts/handoff_views.tcl $(LIBRARY)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(HANDOFF_RUN) flow/scripts/handoff_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff_views.log > /dev/null
	@for view in $(HANDOFF_SESSION); do test -s $$view || { echo "handoff: $$view is empty"; exit 1; }; done
	@grep -q "PIN VDD" $(HANDOFF_DIR)/$(DESIGN).lef || { echo "handoff: the abstract has no VDD pin"; exit 1; }
	@grep -q "PIN VSS" $(HANDOFF_DIR)/$(DESIGN).lef || { echo "handoff: the abstract has no VSS pin"; exit 1; }

# ==============================================================
# Constraints and timing models
# ==============================================================

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_STAMP) \
        flow/scripts/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) $(LIBRARY)
	HANDOFF_MODE=$* $(HANDOFF_RUN) flow/scripts/handoff_sdc.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/handoff_sdc_$*.log > /dev/null
	test -s $@
	@if grep -n "^[[:space:]]*source" $@; then echo "handoff: $@ still sources a file"; exit 1; fi

# The max and min models of one mode and corner, whose stem is
# MODE_CODE such as func_ss, in one session with that corner alone
$(HANDOFF_DIR)/$(DESIGN)_%_max.lib $(HANDOFF_DIR)/$(DESIGN)_%_min.lib: $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_STAMP) \
        flow/scripts/handoff_liberty.tcl $(HANDOFF_MODEL_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(LIBRARY)
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$(call handoff_code,$*)) \
	    $(HANDOFF_RUN) flow/scripts/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff_liberty_$*.log > /dev/null
	test -s $(HANDOFF_DIR)/$(DESIGN)_$*_max.lib
	test -s $(HANDOFF_DIR)/$(DESIGN)_$*_min.lib

# ==============================================================
# Timing reports
# ==============================================================

# Timing of each mode and corner, read from the hand-off SDC
$(HANDOFF_DIR)/timing_%.txt: $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_SDCS) flow/scripts/handoff_timing.tcl $(LIBRARY)
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(HANDOFF_RUN) flow/scripts/handoff_timing.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff_timing_$*.log > /dev/null
	test -s $@

# ==============================================================
# IR drop
# ==============================================================

# The block's static IR drop is the sign-off's, read from the result of
# the revision's own configuration. The report fails when that result
# is missing, is another configuration's, another database's or another
# period's, or lacks a figure. A missing result is left to the script
# to name, rather than to make.
$(HANDOFF_DIR)/ir.txt: $(HANDOFF_IR_STAMP) $(HANDOFF_FINAL).odb $(wildcard $(HANDOFF_SIGNOFF)/report.json) \
        $(wildcard $(HANDOFF_CONFIG)) flow/scripts/handoff_ir.py
	@rm -f $@
	python3 flow/scripts/handoff_ir.py $(HANDOFF_CONFIG) $(HANDOFF_SIGNOFF) $(HANDOFF_FINAL).odb $(HANDOFF_PERIOD_PS) $@
	test -s $@

# ==============================================================
# Model comparison
# ==============================================================

# Each compared mode and corner in two sessions: the max and min models
# in a wrapper, then the block's own STA, each writing the same figures
# of every port
$(HANDOFF_REPORTS)/compare_%_model.txt: $(HANDOFF_DIR)/$(DESIGN)_%_max.lib $(HANDOFF_DIR)/$(DESIGN)_%_min.lib \
        $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_STAMP) flow/scripts/handoff_compare.tcl $(LIBRARY)
	@mkdir -p $(@D)
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$(call handoff_code,$*)) \
	    HANDOFF_COMPARE_SIDE=model $(HANDOFF_RUN) flow/scripts/handoff_compare.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/handoff_compare_$*_model.log > /dev/null
	test -s $@

$(HANDOFF_REPORTS)/compare_%_block.txt: $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_STAMP) \
        flow/scripts/handoff_compare.tcl $(HANDOFF_MODEL_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(LIBRARY)
	@mkdir -p $(@D)
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$(call handoff_code,$*)) \
	    HANDOFF_COMPARE_SIDE=block $(HANDOFF_RUN) flow/scripts/handoff_compare.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/handoff_compare_$*_block.log > /dev/null
	test -s $@

# The comparison's own test. A copy of the func SS min model whose
# earliest m_axis_tvalid is 5 ps late must fail the comparison on that
# figure alone, before any comparison counts.
HANDOFF_TEST      = $(HANDOFF_REPORTS)/compare_test
HANDOFF_TEST_LIB  = $(DESIGN)_func_ss

$(HANDOFF_TEST).txt: $(HANDOFF_DIR)/$(HANDOFF_TEST_LIB)_max.lib $(HANDOFF_DIR)/$(HANDOFF_TEST_LIB)_min.lib \
        $(HANDOFF_REPORTS)/compare_func_ss_block.txt $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
        flow/scripts/handoff_compare.tcl flow/scripts/handoff_compare.py $(LIBRARY)
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	cp -f $(HANDOFF_DIR)/$(HANDOFF_TEST_LIB)_max.lib $(HANDOFF_TEST)/
	python3 flow/scripts/handoff_compare.py shift $(HANDOFF_DIR)/$(HANDOFF_TEST_LIB)_min.lib \
	    $(HANDOFF_TEST)/$(HANDOFF_TEST_LIB)_min.lib m_axis_tvalid core_clk 5
	HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_COMPARE_SIDE=model HANDOFF_COMPARE_MODELS=$(HANDOFF_TEST) \
	    HANDOFF_COMPARE_FIGURES=$(HANDOFF_TEST)/figures.txt $(HANDOFF_RUN) flow/scripts/handoff_compare.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/handoff_compare_test.log > /dev/null
	@if python3 flow/scripts/handoff_compare.py check $(HANDOFF_TEST)/compare.txt \
	        func:ss:$(HANDOFF_TEST)/figures.txt:$(HANDOFF_REPORTS)/compare_func_ss_block.txt > $(HANDOFF_TEST)/check.log 2>&1; then \
	    echo "handoff: the comparison passed a model whose m_axis_tvalid is 5 ps late"; exit 1; \
	fi
	@grep -q "^handoff_compare: func ss m_axis_tvalid core_clk out_min: .*OVER$$" $(HANDOFF_TEST)/check.log \
	    && grep -q "^handoff_compare: 1 figures fail" $(HANDOFF_TEST)/check.log \
	    || { cat $(HANDOFF_TEST)/check.log; echo "handoff: the comparison's test failed on something else than the shifted arc"; exit 1; }
	cp -f $(HANDOFF_TEST)/check.log $@

# Every port in both modes at SS and FF, per interface, against a
# bound; the report fails on a difference over the bound that it does
# not explain
$(HANDOFF_DIR)/compare.txt: $(foreach run,$(HANDOFF_COMPARED),$(HANDOFF_REPORTS)/compare_$(run)_model.txt \
        $(HANDOFF_REPORTS)/compare_$(run)_block.txt) $(HANDOFF_TEST).txt flow/scripts/handoff_compare.py
	python3 flow/scripts/handoff_compare.py check $@ $(foreach run,$(HANDOFF_COMPARED),\
	    $(call handoff_mode,$(run)):$(call handoff_code,$(run)):$(HANDOFF_REPORTS)/compare_$(run)_model.txt:$(HANDOFF_REPORTS)/compare_$(run)_block.txt)
	test -s $@
