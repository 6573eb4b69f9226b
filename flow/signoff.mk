# ============================================================================
# signoff.mk : complete sign-off of every level
# ============================================================================

SIGNOFF_JOBS    ?= 3
SIGNOFF_THREADS ?= 5
SIGNOFF_FLAGS   ?=
SIGNOFF_LEVELS  := ecr_corr frontage_ecr frontage_ecr-eco frontage_ecr-ovr
SIGNOFF_CHECKS  := check-scan check-xprop check-flat-timing check-boundary-timing check-boundary-timing-bad \
                   check-floorplan check-em check-tm2 check-clock-slew check-eco-scan check-eco-flat-timing \
                   check-eco-boundary-timing check-eco-em check-eco-tm2 eco-equiv check-ovr-scan \
                   check-ovr-flat-timing check-ovr-boundary-timing check-ovr-em check-ovr-tm2 \
                   check-ovr-base-layers check-ovr-base-layers-bad check-ovr-read-skew \
                   check-ovr-read-skew-bad ovr-equiv check-sram-read check-eco-sram-read check-ovr-sram-read \
                   check-sram-read-bad check-ovr-read-hold-gates check-ovr-read-hold-gates-bad
SIGNOFF_LOG     := $(PYTHON) flow/signoff_log.py

.PHONY: signoff signoff-run signoff-checks release signoff-verdicts-bad release-ready-bad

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
# late change's ECO and the metal-only change on it being built meanwhile
# from the closed top, and then the closed top and both changes side by side (a top's levels check reads the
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
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff_$(level).log $(BUILD)/signoff_$(level).stamp)
	-@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-level-,$(SIGNOFF_LEVELS))

# One level's sign-off; its log holds the verdict that signoff-checks reads.
# The stamp beside it, which make release reads, holds the commit and the
# changed files at the start and end of the run, its flags, and hashes of
# its report.json and of its rows in runs/signoff.csv.
signoff-level-%:
	@rm -f $(BUILD)/signoff_$*.stamp
	@echo "signoff: $* started $$(date +%H:%M)"
	@-$(SIGNOFF_LOG) begin --flags="$(SIGNOFF_FLAGS)" > $(BUILD)/signoff_$*.stamp.part
	@signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(BUILD)/signoff_$*.log.part 2>&1; echo "exit status $$?" >> $(BUILD)/signoff_$*.log.part
	@mv $(BUILD)/signoff_$*.log.part $(BUILD)/signoff_$*.log
	@-$(SIGNOFF_LOG) end --level $* --report $(SIGNOFF_DIR)/$*/report.json >> $(BUILD)/signoff_$*.stamp.part \
	  && mv $(BUILD)/signoff_$*.stamp.part $(BUILD)/signoff_$*.stamp
	@echo "signoff: $* ended $$(date +%H:%M)"; tail -n 60 $(BUILD)/signoff_$*.log

# A top's levels check needs the partition's own run first, and the top's
# power adds the partition's from it, so both tops wait for the partition
signoff-level-frontage_ecr: signoff-level-ecr_corr
signoff-level-frontage_ecr-eco: eco-gds signoff-level-ecr_corr
signoff-level-frontage_ecr-ovr: ovr-gds ovr-synth signoff-level-ecr_corr

# Each check's verdict lines are printed, with its bad case's where it runs
# one. A log without a verdict line fails the check.
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  log=$(BUILD)/signoff_$$check.log; \
	  echo "signoff: $$check"; \
	  result=0; \
	  $(MAKE) --no-print-directory $$check > $$log 2>&1 || result=1; \
	  $(SIGNOFF_LOG) verdicts $$log || result=1; \
	  if [ $$result -ne 0 ]; then \
	    failed="$$failed $$check"; \
	    echo "signoff: $$check failed, last lines of $$log:"; tail -n 15 $$log; \
	  fi; \
	done; \
	$(call level_verdicts,signoff); \
	[ -z "$$failed" ] || echo "signoff: own checks failed:$$failed"; \
	[ -z "$$unsigned" ] || echo "signoff: not signed off:$$unsigned"; \
	[ -z "$$failed$$unsigned" ] || exit 1; \
	echo "signoff: every level reads SIGNOFF PASS and every own check passes"

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# The release bars on every level after a recorded make signoff: every
# check, nothing open, and the figures compared with runs/signoff.csv. Each
# run judges the layout as built and rebuilds nothing, and writes to
# build/release so that the sign-off folders that the own checks read stay
# as they are.
#
# No run starts unless every level's recorded run is current. It must have
# passed, and started and ended on a clean checkout of a commit that differs
# from the present one, also clean, in runs/signoff.csv alone. Its rows
# there, its report.json and every file that the report lists must be as
# the run left them.
RELEASE_READY = $(SIGNOFF_LOG) ready --build $(BUILD) --signoff-dir $(SIGNOFF_DIR)

release:
	@$(RELEASE_READY) $(SIGNOFF_LEVELS) || { echo "release: no release run was started"; exit 1; }
	-@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix release-level-,$(SIGNOFF_LEVELS))
	@$(call level_verdicts,release); \
	stale=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  cmp -s $(BUILD)/release_$$level.stamp $(BUILD)/signoff_$$level.stamp || stale="$$stale $$level"; \
	done; \
	[ -z "$$unsigned" ] || { echo "release: not passed:$$unsigned"; exit 1; }; \
	[ -z "$$stale" ] || { echo "release: not of the current recorded sign-off:$$stale"; exit 1; }; \
	echo "release: every level passes the release bars"

release-level-frontage_ecr release-level-frontage_ecr-eco release-level-frontage_ecr-ovr: release-level-ecr_corr

# A level whose release passed on the current recorded run is not run
# again, so a repeated make release only reads the verdicts. Remove its
# release_LEVEL.stamp to run it anyway. That stamp is a copy of the
# sign-off run's, made only if the recorded run is still current once the
# release run has ended.
release-level-%:
	@$(RELEASE_READY) --quiet $*
	@if cmp -s $(BUILD)/release_$*.stamp $(BUILD)/signoff_$*.stamp \
	    && grep -q "^SIGNOFF PASS" $(BUILD)/release_$*.log && grep -q "^exit status 0$$" $(BUILD)/release_$*.log; then \
	  echo "release: $* passed already on the current recorded sign-off ($(BUILD)/release_$*.log)"; \
	else \
	  rm -f $(BUILD)/release_$*.log $(BUILD)/release_$*.stamp; \
	  echo "release: $* started $$(date +%H:%M)"; \
	  signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/release/$* \
	    > $(BUILD)/release_$*.log.part 2>&1; echo "exit status $$?" >> $(BUILD)/release_$*.log.part; \
	  mv $(BUILD)/release_$*.log.part $(BUILD)/release_$*.log; \
	  $(RELEASE_READY) --quiet $* && cp $(BUILD)/signoff_$*.stamp $(BUILD)/release_$*.stamp; \
	  echo "release: $* ended $$(date +%H:%M)"; tail -n 60 $(BUILD)/release_$*.log; \
	fi

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

SIGNOFF_BAD := $(BUILD)/signoff_bad

# An own check's log that a crash cut short holds no verdict line
signoff-verdicts-bad:
	mkdir -p $(SIGNOFF_BAD)
	printf '%s\n' "python3 tests/flat_timing/run.py --top build/signoff/frontage_ecr" \
	  "Traceback (most recent call last):" "KeyError: 'slow'" > $(SIGNOFF_BAD)/crashed.log
	! $(SIGNOFF_LOG) verdicts $(SIGNOFF_BAD)/crashed.log

# Three records of the partition that make release must refuse: none at
# all, a passed and recorded run of the repository's first commit, and the
# same run after a file that it read has changed
RELEASE_BAD = $(SIGNOFF_BAD)/release

release-ready-bad:
	rm -rf $(RELEASE_BAD)
	mkdir -p $(RELEASE_BAD)/signoff/ecr_corr
	! $(SIGNOFF_LOG) ready ecr_corr --build $(RELEASE_BAD) --signoff-dir $(RELEASE_BAD)/signoff \
	  > $(RELEASE_BAD)/missing.txt
	grep "ecr_corr: no sign-off log" $(RELEASE_BAD)/missing.txt

	printf 'SIGNOFF PASS ecr_corr: 1 passed\nexit status 0\n' > $(RELEASE_BAD)/signoff_ecr_corr.log
	echo layout > $(RELEASE_BAD)/final.gds
	printf '{"name": "ecr_corr", "inputs": {"%s": "%s"}}\n' $(abspath $(RELEASE_BAD))/final.gds \
	  $$(sha256sum < $(RELEASE_BAD)/final.gds | cut -d ' ' -f 1) > $(RELEASE_BAD)/signoff/ecr_corr/report.json
	first=$$(git rev-list --max-parents=0 HEAD); \
	{ $(SIGNOFF_LOG) begin --flags=--record && \
	  $(SIGNOFF_LOG) end --level ecr_corr --report $(RELEASE_BAD)/signoff/ecr_corr/report.json; } | \
	  sed -e "s/^\(end_\)\?commit: .*/\1commit: $$first/" -e "s/^\(end_\)\?changed: .*/\1changed: none/" \
	  > $(RELEASE_BAD)/signoff_ecr_corr.stamp
	! $(SIGNOFF_LOG) ready ecr_corr --build $(RELEASE_BAD) --signoff-dir $(RELEASE_BAD)/signoff \
	  > $(RELEASE_BAD)/older.txt
	grep "ecr_corr: the run is older than the checkout" $(RELEASE_BAD)/older.txt

	echo moved >> $(RELEASE_BAD)/final.gds
	! $(SIGNOFF_LOG) ready ecr_corr --build $(RELEASE_BAD) --signoff-dir $(RELEASE_BAD)/signoff \
	  > $(RELEASE_BAD)/layout.txt
	grep "final.gds changed since the run read it" $(RELEASE_BAD)/layout.txt
