# ============================================================================
# signoff.mk : complete sign-off of every level
# ============================================================================

SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS   ?=
SIGNOFF_LEVELS  := ecr_corr frontage_ecr
SIGNOFF_CHECKS  := check-scan check-xprop check-flat-timing check-floorplan check-em check-tm2 \
                   check-clock-slew

.PHONY: signoff signoff-run signoff-checks

# Every level is rebuilt to GDS first, then judged, the partition first. Every
# sign-off run and every own check runs even after one has failed, and the
# target fails at the end if any did. SIGNOFF_FLAGS=--record writes the
# figures to runs/signoff.csv.
signoff: all
	$(MAKE) --no-print-directory signoff-run signoff-checks

signoff-run:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff_$$level.log 2>&1; status=$$?; \
	  tail -n 60 $(BUILD)/signoff_$$level.log; \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff_$$level.log || failed="$$failed $$level"; \
	  [ $$status -eq 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: every level reads SIGNOFF PASS"

signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/signoff_$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 15 $(BUILD)/signoff_$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: own checks failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check passes"
