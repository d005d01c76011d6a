# Continuous integration

CI_LOGS := build/ci
CI_SIGNOFF := signoff run -j 8
# Coverage joined at RTL freeze and takes under a minute a level
CI_CHECKS := lock,design,bench,mutants,coverage
CI_STEPS := designs bank-signoff top-signoff bank-place bank-early bank-placed bank-floorplan top-synth top-early

.PHONY: test $(addprefix ci-,$(CI_STEPS))

# Run every step, report each one and close with the totals
test:
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "Running $$step, log $(CI_LOGS)/$$step.log"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -n 25 $(CI_LOGS)/$$step.log; \
	  fi; \
	  echo "$$verdict  $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Design descriptions and benches of both levels
ci-designs:
	python3 scripts/check_designs.py

ci-bank-signoff:
	$(CI_SIGNOFF) signoff/rxe_bank.toml --only $(CI_CHECKS)

ci-top-signoff:
	$(CI_SIGNOFF) signoff/kagu_rxe.toml --only $(CI_CHECKS)

# Bank flow through global placement
ci-bank-place:
	$(MAKE) --no-print-directory place-bank

# Bank constraints and taps on the placed database
ci-bank-early:
	$(CI_SIGNOFF) signoff/rxe_bank.toml --early build/rxe_bank/3_place.odb

# Unmatched constraints, unconstrained endpoints, macros and supplies
ci-bank-placed:
	CHECK_DB=build/rxe_bank/3_place.odb CHECK_SDC=constraints/rxe_bank.flow.sdc \
	  openroad -no_init -no_splash -threads 2 -exit scripts/check_placed.tcl

# Floorplan and scan targets
ci-bank-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py build/rxe_bank/3_place.odb

# Top constraints on its netlist
ci-top-synth:
	$(MAKE) --no-print-directory synth-top

ci-top-early: ci-top-synth
	$(CI_SIGNOFF) signoff/kagu_rxe.toml --early build/kagu_rxe/1_synth.v
