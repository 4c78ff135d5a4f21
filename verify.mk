# Amudarya-TBC verification targets

SIGNOFF_CONFIG = signoff/amudarya.toml
SIGNOFF_OUT = build/signoff_runs
SIGNOFF_CORES = 6

.PHONY: vectors check-model unit bench mutants coverage signoff ci

# Regenerate the bench vectors from the model
vectors:
	python3 model/generate.py --out tests/cases

# Check the model against its own cases
check-model:
	python3 model/check_model.py

# Run the unit benches
unit: unit-fast
	bash tests/unit/infra/run.sh

# Run lock, design and testbench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/coverage

# Build the final layout, run every check on it and then the project's own scripts
# The sign-off run records its figures in runs/signoff.csv. An OPEN verdict exits 0, so only a failure
# or a failing script stops the target, after every script has run. The strict antenna check runs on
# about one core for two hours, so it starts beside the sign-off step and its log is printed last.
SIGNOFF_SCRIPTS = check-tree check-em check-strap-drc check-scan-shift check-reset check-pinout handoff
FINAL_TREE = TREE_DB=$(FLOW_BUILD)/6_final.odb TREE_ENV=CHECK_SPEF=$(FLOW_BUILD)/9_late.spef
signoff: final
	@failed=0; mkdir -p $(ANTENNA_OUT); \
	$(MAKE) --no-print-directory check-antenna > $(ANTENNA_OUT)/signoff.log 2>&1 & antenna_job=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record || failed=1; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step $(FINAL_TREE) || { failed=1; echo "signoff: $$step FAILED"; }; \
	done; \
	echo "signoff: check-antenna"; \
	if wait $$antenna_job; then cat $(ANTENNA_OUT)/signoff.log; \
	else cat $(ANTENNA_OUT)/signoff.log; failed=1; echo "signoff: check-antenna FAILED"; fi; \
	test $$failed -eq 0

# Continuous integration
# Open items in signoff/pending leave the verdict OPEN, which exits 0, so only a failure stops a step.
# The sign-off step runs beside the others, whose flow stage is the other long one, and its log is
# printed when it ends.
CI_STEPS = check-model unit-fast check-reset check-antenna-fault check-antenna-report check-strap-drc-fault ci-flow early
CI_LOG = build/ci
# The flow steps run at 6 threads beside the sign-off step's 6
CI_CORES = 6

.PHONY: ci ci-signoff unit-fast
ci:
	@mkdir -p $(CI_LOG); passed=0; failed=0; \
	echo "ci: ci-signoff, beside the other steps"; \
	$(MAKE) --no-print-directory ci-signoff > $(CI_LOG)/ci-signoff.log 2>&1 & signoff_job=$$!; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step NUM_CORES=$(CI_CORES); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	if wait $$signoff_job; then passed=$$((passed + 1)); signoff_state=""; \
	else failed=$$((failed + 1)); signoff_state=" FAILED"; fi; \
	echo "ci: ci-signoff$$signoff_state"; cat $(CI_LOG)/ci-signoff.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci

unit-fast:
	sh tests/unit/run.sh
