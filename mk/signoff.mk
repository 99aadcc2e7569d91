# -----------------------------------------------------------------------------
# signoff.mk  Full rebuild and sign-off of every level
# -----------------------------------------------------------------------------

SIGNOFF_RUN_JOBS ?= 8
# Jobs of one level's run: SIGNOFF_RUN_JOBS_<level>, where given.
signoff_jobs = $(or $(SIGNOFF_RUN_JOBS_$(1)),$(SIGNOFF_RUN_JOBS))
# Added to every level's run: SIGNOFF_RUN_FLAGS=--release gives the release
# bars in the same runs.
SIGNOFF_RUN_FLAGS ?=

.PHONY: signoff signoff-levels signoff-scripts

# =============================================================================
# Sign-off runs
# =============================================================================
# Each level runs whole into build/signoff/LEVEL. A partition's run starts
# once its own final stage is done, so that under make -j2 it goes on while
# the top is built; the top's run follows its partitions' runs, since its
# check of its partitions reads their verdicts there. Every run goes ahead
# (a run's recipe does not fail), and the target fails at the end if any of
# them did not pass.
signoff-run-%: $(BUILD)/%/final.done FORCE
	@signoff run signoff/$*.toml -j $(call signoff_jobs,$*) $(SIGNOFF_RUN_FLAGS) \
	  > $(BUILD)/signoff_$*.log 2>&1; \
	tail -n 1 $(BUILD)/signoff_$*.log

signoff-run-jamuna_kvq: $(addprefix signoff-run-,$(PARTITIONS))

signoff-levels: $(addprefix signoff-run-,$(LEVELS))
	@failed=""; \
	for level in $(LEVELS); do \
	  tail -n 1 $(BUILD)/signoff_$$level.log | grep -q "SIGNOFF PASS" || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "NOT SIGNED OFF:$$failed"; exit 1; fi

# =============================================================================
# Own scripts
# =============================================================================
signoff-scripts:
	@failed=""; \
	for target in checks flat-timing scan-flush xcheck; do \
	  $(MAKE) --no-print-directory $$target SIM_STAGE=6_final CHECK_STAGE=6_final || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN SCRIPTS FAIL:$$failed"; exit 1; fi; \
	echo "OWN SCRIPTS PASS"

# Both halves run, even when the first fails.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# =============================================================================
# Worst paths
# =============================================================================
# The worst setup and hold path of each mode and corner from each level's
# last sign-off run, as excerpts in runs/ (scripts/worst_paths.py).
.PHONY: worst-paths
worst-paths:
	@for level in $(LEVELS); do \
	  python3 scripts/worst_paths.py $$level $(BUILD)/signoff/$$level runs/worst_paths_$$level.txt || exit 1; \
	done
