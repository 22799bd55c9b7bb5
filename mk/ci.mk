# ==============================================================
# ci.mk : continuous-integration targets
# ==============================================================

SIGNOFF_CONFIG  ?= signoff/$(DESIGN).toml
CI_FLOORPLAN    ?= build/$(DESIGN)/2_floorplan.odb
CI_PLACED       ?= build/$(DESIGN)/3_1_place_gp.odb
CI_OPENROAD     ?= openroad -no_init -no_splash -exit

.PHONY: ci ci-design ci-layout ci-model ci-signoff ci-checks ci-scan ci-early check-targets

# Two lines of steps run side by side: the design and bench checks, and
# the flow to global placement with the checks on its result. Within a
# line the steps run in this order and the first failure stops the rest
# of it; ci fails if either line fails. Each line's output is printed
# whole when it ends.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-design ci-layout

ci-design:
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory ci-signoff
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory ci-rev-b1

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-scan
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory check-targets

ci-model:
	python3 -m unittest model.test_model
	python3 model/gen_cases.py --check

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci-checks:
	bash tests/xcheck/run.sh
	bash tests/lanes/run.sh

# Chains are stitched at global placement, so CI shifts through them there.
ci-scan:
	NETLIST_ODB=$(CI_PLACED) bash tests/scan/run.sh

ci-early:
	@test -f $(CI_PLACED) || { echo "ci-early: $(CI_PLACED) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) --out build/signoff/$(DESIGN)_early

check-targets:
	@test -f $(CI_FLOORPLAN) || { echo "check-targets: $(CI_FLOORPLAN) is missing"; exit 1; }
	@test -f $(CI_PLACED) || { echo "check-targets: $(CI_PLACED) is missing"; exit 1; }
	FLOORPLAN_ODB=$(CI_FLOORPLAN) PLACED_ODB=$(CI_PLACED) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	    $(CI_OPENROAD) scripts/check_targets.tcl
