# Own checks

CHECKS_BUILD := build/checks
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
CHECKS_NAMES := reset-x scan-shift scan-false hierarchy-timing targets idle-power
CHECKS_PINNED ?= taskset -c 12-14

# Final files of each level, and the folder of the results
# A revision's release step names its own folders and keeps the base's
# results. The RTL that reset-x, the probe bench of check-targets and the
# recording of check-idle-power simulate is the checkout's, that is the base's.
CHECKS_BANK_FINAL ?= build/rxe_bank
CHECKS_TOP_FINAL ?= build/kagu_rxe
CHECKS_RESULTS ?= $(CHECKS_BUILD)
CHECKS_FILES := CHECK_BANK_FINAL=$(CHECKS_BANK_FINAL) CHECK_TOP_FINAL=$(CHECKS_TOP_FINAL) CHECK_RESULTS=$(CHECKS_RESULTS)

# Liberty of every flavour at the typical corner, and the LEF of each flavour
CHECKS_LIBERTY := $(foreach vt,LVT RVT SLVT, \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
CHECKS_LEF := $(foreach vt,L R SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: checks $(addprefix check-,$(CHECKS_NAMES))

# Run every check on both levels' final databases
# A check fails with the name of a final file that is missing or older than
# its level's 6_final.odb, and never falls back to an earlier stage.
checks: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_RESULTS)
	@passed=0; failed=0; \
	for name in $(CHECKS_NAMES); do \
	  echo "Running check-$$name on $(CHECKS_BANK_FINAL) and $(CHECKS_TOP_FINAL), log $(CHECKS_RESULTS)/$$name.log"; \
	  if $(MAKE) --no-print-directory check-$$name > $(CHECKS_RESULTS)/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -n 15 $(CHECKS_RESULTS)/$$name.log; \
	  fi; \
	  echo "$$verdict  check-$$name"; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Cell models for simulation
# Yosys builds the logic from the kit's Liberty. The clock gates, whose Liberty
# holds only a state table, have their own models in tests/cases, and cells
# with no signal pins (taps, fillers, decaps) get empty modules from the LEF.
$(CHECKS_CELLS): $(CHECKS_LIBERTY) $(CHECKS_LEF)
	@mkdir -p $(@D)
	@echo "Writing $@ from the kit's Liberty and LEF"
	@yosys -q -p '$(foreach file,$(CHECKS_LIBERTY),read_liberty -ignore_miss_func -ignore_redef $(file);) write_verilog -noattr $@.logic'
	@awk '/^MACRO/ { name = $$2 } /CLASS CORE (SPACER|WELLTAP)/ { print "module " name " ();\nendmodule\n" }' \
	  $(CHECKS_LEF) > $@.physical
	@cat $@.logic $@.physical > $@
	@rm $@.logic $@.physical

# No control output unknown after reset, on the RTL and on the final netlists
check-reset-x: $(CHECKS_CELLS)
	@status=0; \
	$(CHECKS_FILES) $(CHECKS_PINNED) python3 scripts/check_reset_x.py || status=1; \
	$(CHECKS_FILES) $(CHECKS_PINNED) python3 scripts/check_reset_x.py --final || status=1; \
	exit $$status

# Every chain of each level shifts intact
check-scan-shift: $(CHECKS_CELLS)
	$(CHECKS_FILES) $(CHECKS_PINNED) python3 scripts/check_scan_shift.py

# No cell reads a scan input with scan_en and test_mode low, the proof of the
# functional constraints' cut on the core chains' scan inputs
# (--free shows it failing with the scan controls left free)
check-scan-false: $(CHECKS_CELLS)
	$(CHECKS_FILES) $(CHECKS_PINNED) python3 scripts/check_scan_false.py

# Flat timing and clock skew across the hierarchy, one corner a session
check-hierarchy-timing:
	$(CHECKS_FILES) $(CHECKS_PINNED) python3 scripts/check_hierarchy_timing.py

# Utilization, aspect, channels, SLVT share and both latencies
check-targets:
	$(CHECKS_FILES) $(CHECKS_PINNED) openroad -python -no_splash -exit scripts/check_targets.py

# Idle over workload power of the standard cells
# The bench records the top's inputs on the RTL, and Icarus replays them on
# both levels' final netlists with the kit's own cell models.
check-idle-power:
	$(CHECKS_FILES) $(CHECKS_PINNED) python3 scripts/check_idle_power.py

# Ready select units against a base commit, outside CI and the final checks
# Both targets must fail with FAULT=tests/cases/faults/w_data_taken_unselected.patch.
READY_BASE ?= 3c43e5f

.PHONY: check-ready-select check-ready-traces

# Prove each unit equal to its base version, flip-flops matched by name
check-ready-select:
	$(CHECKS_PINNED) python3 scripts/check_ready_select.py --base $(READY_BASE) $(if $(FAULT),--fault $(FAULT))

# Compare every output in every cycle of every bench run with the base
# Set VERILATOR_LOCK to a lock file to run the two builds of the top under flock.
check-ready-traces:
	$(CHECKS_PINNED) python3 scripts/compare_traces.py --base $(READY_BASE) $(if $(FAULT),--fault $(FAULT))
