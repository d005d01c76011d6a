# Release build and sign-off

RELEASE_LOGS := build/release
RELEASE_SIGNOFF := signoff run -j 8
RELEASE_STEPS := bank-build bank-signoff top-build top-signoff own-checks

.PHONY: signoff $(addprefix release-,$(RELEASE_STEPS))

# Build every level to GDS, then judge it
# A step that fails does not stop the ones after it, so that one run lists
# every miss. The bank's views and sign-off report are what the top reads.
signoff:
	@mkdir -p $(RELEASE_LOGS)
	@passed=0; failed=0; \
	for step in $(RELEASE_STEPS); do \
	  echo "Running $$step, log $(RELEASE_LOGS)/$$step.log"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory release-$$step > $(RELEASE_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  tail -n 3 $(RELEASE_LOGS)/$$step.log; \
	  echo "$$verdict  $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

release-bank-build:
	$(MAKE) --no-print-directory synth-bank final-bank
	$(MAKE) --no-print-directory views-bank picture-bank

# Only SIGNOFF PASS counts, so an open or partial verdict fails the step
release-bank-signoff:
	$(RELEASE_SIGNOFF) signoff/rxe_bank.toml | tee $(RELEASE_LOGS)/rxe_bank.verdict
	@tail -n 1 $(RELEASE_LOGS)/rxe_bank.verdict | grep -q 'SIGNOFF PASS'

release-top-build:
	$(MAKE) --no-print-directory synth-top final-top picture-top

release-top-signoff:
	$(RELEASE_SIGNOFF) signoff/kagu_rxe.toml | tee $(RELEASE_LOGS)/kagu_rxe.verdict
	@tail -n 1 $(RELEASE_LOGS)/kagu_rxe.verdict | grep -q 'SIGNOFF PASS'

release-own-checks:
	$(MAKE) --no-print-directory checks
