# ==============================================================
# ci.mk : continuous-integration targets
# ==============================================================

SIGNOFF_CONFIG  ?= signoff/$(DESIGN).toml
CI_FLOORPLAN    ?= build/$(DESIGN)/2_floorplan.odb
CI_PLACED       ?= build/$(DESIGN)/3_1_place_gp.odb
CI_OPENROAD     ?= openroad -no_init -no_splash -exit

.PHONY: ci ci-model ci-signoff ci-checks ci-scan ci-early check-targets

# Steps run in this order whatever -j says, and the first failure stops
# the rest.
ci:
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory ci-signoff
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-scan
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory check-targets
	$(MAKE) --no-print-directory ci-rev-b1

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
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED)

check-targets:
	@test -f $(CI_FLOORPLAN) || { echo "check-targets: $(CI_FLOORPLAN) is missing"; exit 1; }
	@test -f $(CI_PLACED) || { echo "check-targets: $(CI_PLACED) is missing"; exit 1; }
	FLOORPLAN_ODB=$(CI_FLOORPLAN) PLACED_ODB=$(CI_PLACED) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	    $(CI_OPENROAD) scripts/check_targets.tcl
