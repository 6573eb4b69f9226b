# ============================================================================
# signoff.mk : complete sign-off of every level
# ============================================================================

SIGNOFF_JOBS    ?= 3
SIGNOFF_THREADS ?= 5
SIGNOFF_FLAGS   ?=
SIGNOFF_LEVELS  := ecr_corr frontage_ecr frontage_ecr-eco
SIGNOFF_CHECKS  := check-scan check-xprop check-flat-timing check-floorplan check-em check-tm2 \
                   check-clock-slew check-eco-scan check-eco-flat-timing check-eco-em check-eco-tm2 \
                   eco-equiv

.PHONY: signoff signoff-run signoff-checks release

# Shell text that reads each level's log of a kind (signoff or release),
# prints the verdicts that pass and leaves the levels that do not in
# $$unsigned: a level passes only with SIGNOFF PASS and exit status 0
level_verdicts = unsigned=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  log=$(BUILD)/$(1)_$$level.log; \
	  if [ -f $$log ] && grep -q "^SIGNOFF PASS" $$log && grep -q "^exit status 0$$" $$log; then \
	    echo "$(1): $$level: $$(grep '^SIGNOFF PASS' $$log)"; \
	  else \
	    unsigned="$$unsigned $$level"; \
	  fi; \
	done

# Every level is rebuilt to GDS first. Then the partition is judged, the
# late change's ECO being built meanwhile from the closed top, and then the
# closed top and the ECO side by side (a top's levels check reads the
# partition's own run, and its power adds the partition's). The own checks
# run last, since they read what sign-off wrote. Every sign-off run and every own check runs even
# after one has failed, and signoff-checks fails at the end if any did.
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv. The two
# steps are separate commands because, named in one sub-make under make -j,
# the own checks started beside the sign-off runs and built the ECO twice.
signoff: all
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory signoff-checks

signoff-run:
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff_$(level).log)
	-@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-level-,$(SIGNOFF_LEVELS))

# One level's sign-off; its log holds the verdict that signoff-checks reads
signoff-level-%:
	@echo "signoff: $* started $$(date +%H:%M)"
	@signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(BUILD)/signoff_$*.log.part 2>&1; echo "exit status $$?" >> $(BUILD)/signoff_$*.log.part
	@mv $(BUILD)/signoff_$*.log.part $(BUILD)/signoff_$*.log
	@echo "signoff: $* ended $$(date +%H:%M)"; tail -n 60 $(BUILD)/signoff_$*.log

# A top's levels check needs the partition's own run first, and the top's
# power adds the partition's from it, so both tops wait for the partition
signoff-level-frontage_ecr: signoff-level-ecr_corr
signoff-level-frontage_ecr-eco: eco-gds signoff-level-ecr_corr

signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/signoff_$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 15 $(BUILD)/signoff_$$check.log; \
	done; \
	$(call level_verdicts,signoff); \
	[ -z "$$failed" ] || echo "signoff: own checks failed:$$failed"; \
	[ -z "$$unsigned" ] || echo "signoff: not signed off:$$unsigned"; \
	[ -z "$$failed$$unsigned" ] || exit 1; \
	echo "signoff: every level reads SIGNOFF PASS and every own check passes"

# The release bars on every level, side by side, after make signoff: every
# check, nothing open, and the figures compared with runs/signoff.csv, which
# a recorded run must have written first. Each run writes to build/release
# so that the sign-off folders that the own checks read stay as they are.
release:
	-@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix release-level-,$(SIGNOFF_LEVELS))
	@$(call level_verdicts,release); \
	[ -z "$$unsigned" ] || { echo "release: not passed:$$unsigned"; exit 1; }; \
	echo "release: every level passes the release bars"

release-level-frontage_ecr release-level-frontage_ecr-eco: release-level-ecr_corr

release-level-%:
	@rm -f $(BUILD)/release_$*.log
	@echo "release: $* started $$(date +%H:%M)"
	@signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/release/$* \
	  > $(BUILD)/release_$*.log.part 2>&1; echo "exit status $$?" >> $(BUILD)/release_$*.log.part
	@mv $(BUILD)/release_$*.log.part $(BUILD)/release_$*.log
	@echo "release: $* ended $$(date +%H:%M)"; tail -n 60 $(BUILD)/release_$*.log
