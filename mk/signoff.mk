# Release build and sign-off

RELEASE_LOGS := build/release
RELEASE_SIGNOFF := signoff run -j 8
RELEASE_STEPS := bank-build bank-signoff top-build top-signoff own-checks \
  rev1-bank-build rev1-bank-signoff rev1-top-build rev1-top-signoff rev1-checks \
  rev2-top-build rev2-top-signoff rev2-checks

.PHONY: signoff $(addprefix release-,$(RELEASE_STEPS))

# Build every level of the base and of both revisions to GDS, then judge it
# A step that fails does not stop the ones after it, so that one run lists
# every miss. The bank's views and sign-off report are what the top reads,
# and each revision's ECO starts from the base's final databases, so the
# steps run in this order.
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

# Judge one configuration
# Only SIGNOFF PASS counts, so an open or partial verdict fails the step.
# $(1) configuration name
define release_signoff
	$(RELEASE_SIGNOFF) signoff/$(1).toml | tee $(RELEASE_LOGS)/$(1).verdict
	@tail -n 1 $(RELEASE_LOGS)/$(1).verdict | grep -q 'SIGNOFF PASS'
endef

# Base
release-bank-build:
	$(MAKE) --no-print-directory synth-bank final-bank
	$(MAKE) --no-print-directory views-bank picture-bank

release-bank-signoff:
	$(call release_signoff,rxe_bank)

release-top-build:
	$(MAKE) --no-print-directory synth-top final-top picture-top

release-top-signoff:
	$(call release_signoff,kagu_rxe)

release-own-checks:
	$(MAKE) --no-print-directory checks

# NACK distance revision
# The revised bank's views are written from its final database into its own
# folder, because the revision's top is patched and judged with them.
release-rev1-bank-build:
	$(MAKE) --no-print-directory eco-rev1-bank
	for corner in ss tt ff; do \
	  $(MAKE) --no-print-directory bank-view BANK_BUILD=$(ECO_BANK_rev1) CORNERS=$$corner VIEW_SOURCE=6_final || exit 1; \
	done

release-rev1-bank-signoff:
	$(call release_signoff,rxe_bank.rev1)

release-rev1-top-build:
	$(MAKE) --no-print-directory eco-rev1-top

release-rev1-top-signoff:
	$(call release_signoff,kagu_rxe.rev1)

release-rev1-checks:
	$(MAKE) --no-print-directory checks CHECKS_BANK_FINAL=$(ECO_BANK_rev1) CHECKS_TOP_FINAL=build/rev1/kagu_rxe \
	  CHECKS_RESULTS=$(CHECKS_BUILD)/rev1

# Completion priority revision, on the base's bank
release-rev2-top-build:
	$(MAKE) --no-print-directory eco-rev2-top

release-rev2-top-signoff:
	$(call release_signoff,kagu_rxe.rev2)

release-rev2-checks:
	$(MAKE) --no-print-directory checks CHECKS_BANK_FINAL=$(ECO_BANK_rev2) CHECKS_TOP_FINAL=build/rev2/kagu_rxe \
	  CHECKS_RESULTS=$(CHECKS_BUILD)/rev2
