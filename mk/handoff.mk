# Hand-off views

HANDOFF_VARIANTS ?= base
HANDOFF_THREADS ?= 2
HANDOFF_FREE_GB ?= 14
HANDOFF_WAIT_MINUTES ?= 60
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: handoff handoff-variant

# Write each variant in turn
# Each variant runs in a make of its own with one job, because the top's
# sessions take several GB each and must not run side by side.
handoff:
	@for variant in $(HANDOFF_VARIANTS); do \
	  echo "Writing the hand-off of $$variant"; \
	  $(MAKE) --no-print-directory -j1 handoff-variant HANDOFF_VARIANT=$$variant || exit 1; \
	done

# Folders of one variant
# The base is built in build/, each revision in build/VARIANT/ with the same
# layout. The completion priority revision changes only the top, so its bank
# is the base's. Point HANDOFF_BANK and HANDOFF_TOP at another run's folders
# to hand off that run.
HANDOFF_VARIANT ?= base
HANDOFF_RUN ?= $(if $(filter base,$(HANDOFF_VARIANT)),build,build/$(HANDOFF_VARIANT))
HANDOFF_BANK ?= $(if $(filter rev2,$(HANDOFF_VARIANT)),build,$(HANDOFF_RUN))/rxe_bank
HANDOFF_TOP ?= $(HANDOFF_RUN)/kagu_rxe
HANDOFF_OUT ?= build/handoff/$(HANDOFF_VARIANT)
HANDOFF_WORK := build/handoff/work/$(HANDOFF_VARIANT)

HANDOFF_LEVELS := rxe_bank kagu_rxe
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS_FLOW := flow/views.tcl flow/common.tcl

# Hand-off files of one level
# $(1) level
handoff_files = $(addprefix $(HANDOFF_OUT)/$(1)/$(1), .gds .v .spef .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))

HANDOFF_TARGETS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff-variant: $(HANDOFF_TARGETS) $(HANDOFF_OUT)/manifest.txt
	@echo "Hand-off of $(HANDOFF_VARIANT) in $(HANDOFF_OUT)"

# Record the run folders
# The file changes only when a folder does, so that a hand-off from another
# run is written afresh even where its files are older than the last one.
HANDOFF_SOURCES := $(HANDOFF_WORK)/sources.txt

$(HANDOFF_SOURCES): FORCE
	@mkdir -p $(@D)
	@printf 'bank %s\ntop %s\n' "$(abspath $(HANDOFF_BANK))" "$(abspath $(HANDOFF_TOP))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Run folders: $(HANDOFF_BANK), $(HANDOFF_TOP)"; fi

.PHONY: FORCE
FORCE:

# Copy one file into the hand-off
# $(1) source, $(2) hand-off file
define handoff_copy
$(2): $(1) $(HANDOFF_SOURCES)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Layout, netlist and parasitics of each level
# The flow extracts one SPEF with the kit's rules, and the timer reads it at
# every corner. The rules hold a single extraction corner, checked below.
$(foreach suffix,gds v spef,$(eval $(call handoff_copy,$(HANDOFF_BANK)/6_final.$(suffix),$(HANDOFF_OUT)/rxe_bank/rxe_bank.$(suffix))))
$(foreach suffix,gds v spef,$(eval $(call handoff_copy,$(HANDOFF_TOP)/6_final.$(suffix),$(HANDOFF_OUT)/kagu_rxe/kagu_rxe.$(suffix))))

$(HANDOFF_OUT)/rxe_bank/rxe_bank.spef $(HANDOFF_OUT)/kagu_rxe/kagu_rxe.spef: | handoff-rules

.PHONY: handoff-rules
handoff-rules:
	@models=$$(grep -c '^DensityModel' $(HANDOFF_RULES)); \
	if [ "$$models" != 1 ]; then \
	  echo "$(HANDOFF_RULES) holds $$models extraction corners, so one SPEF cannot stand for every corner"; \
	  exit 1; \
	fi; \
	echo "Extraction rules: one corner in $(HANDOFF_RULES), one SPEF for $(HANDOFF_CORNERS)"

# Bank abstract and timing views
# They are the views that the top was built and signed off with, so they are
# copied, and a view older than the bank's final database is refused.
HANDOFF_BANK_VIEWS := $(addprefix $(HANDOFF_BANK)/views/rxe_bank,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

.PHONY: handoff-bank-views
handoff-bank-views:
	@for view in $(HANDOFF_BANK_VIEWS); do \
	  test $$view -nt $(HANDOFF_BANK)/6_final.odb || \
	    { echo "$$view is missing or older than $(HANDOFF_BANK)/6_final.odb: run make views-bank"; exit 1; }; \
	done; \
	echo "Bank views: $(HANDOFF_BANK)/views, newer than the bank's final database"

$(HANDOFF_OUT)/rxe_bank/rxe_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/rxe_bank/rxe_bank_$(corner).lib): \
  | handoff-bank-views

$(eval $(call handoff_copy,$(HANDOFF_BANK)/views/rxe_bank.lef,$(HANDOFF_OUT)/rxe_bank/rxe_bank.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_BANK)/views/rxe_bank_$(corner).lib,$(HANDOFF_OUT)/rxe_bank/rxe_bank_$(corner).lib)))

# Run one OpenROAD session of the hand-off with its log
# Each session waits until HANDOFF_FREE_GB of memory is available, and gives
# up after HANDOFF_WAIT_MINUTES.
# $(1) log name, $(2) environment settings
define handoff_step
	@mkdir -p $(HANDOFF_WORK)/logs
	@waited=0; \
	while [ $$(free -g | awk '/^Mem:/ { print $$7 }') -lt $(HANDOFF_FREE_GB) ]; do \
	  if [ $$waited -ge $(HANDOFF_WAIT_MINUTES) ]; then \
	    echo "less than $(HANDOFF_FREE_GB) GB available after $$waited minutes, $(1) not started"; exit 1; \
	  fi; \
	  echo "Waiting for $(HANDOFF_FREE_GB) GB of memory before $(1)"; \
	  sleep 60; waited=$$((waited + 1)); \
	done
	@echo "Running flow/views.tcl for $(1), log $(HANDOFF_WORK)/logs/$(1).log"
	@start=$$(date +%s); \
	( env VIEW_THREADS=$(HANDOFF_THREADS) $(2) openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/views.tcl; \
	  echo $$? > $(HANDOFF_WORK)/logs/$(1).status ) > $(HANDOFF_WORK)/logs/$(1).log 2>&1; \
	status=$$(cat $(HANDOFF_WORK)/logs/$(1).status); \
	grep '^Wrote' $(HANDOFF_WORK)/logs/$(1).log; \
	echo "$(1): status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(HANDOFF_WORK)/logs/$(1).log; fi; \
	exit $$status
endef

# Top abstract and timing views
# The top is one block at chip level, so it gets the bank's treatment: a
# timing model from constraints without driving cells, one corner a session,
# and the abstract LEF from the SS session.
$(HANDOFF_WORK)/kagu_rxe/kagu_rxe_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef \
		$(HANDOFF_BANK)/views/rxe_bank_%.lib constraints/kagu_rxe.func.sdc $(HANDOFF_VIEWS_FLOW) $(HANDOFF_SOURCES) \
		| handoff-bank-views
	$(call handoff_step,kagu_rxe_$*,VIEW_DESIGN=kagu_rxe VIEW_BUILD=$(HANDOFF_TOP) VIEW_DIR=$(HANDOFF_WORK)/kagu_rxe \
	  BANK_VIEWS=$(HANDOFF_BANK)/views CORNERS=$*)

$(HANDOFF_WORK)/kagu_rxe/kagu_rxe.lef: $(HANDOFF_WORK)/kagu_rxe/kagu_rxe_ss.lib
	@test -f $@ || { echo "the SS session wrote no $@"; exit 1; }

$(eval $(call handoff_copy,$(HANDOFF_WORK)/kagu_rxe/kagu_rxe.lef,$(HANDOFF_OUT)/kagu_rxe/kagu_rxe.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_WORK)/kagu_rxe/kagu_rxe_$(corner).lib,$(HANDOFF_OUT)/kagu_rxe/kagu_rxe_$(corner).lib)))

# Constraints of each mode and corner
# The committed SDC counts port budgets from the mean clock arrival with the
# sign-off command's SDC procedures, which chip integration does not have. Each
# mode is read on the final layout one corner a session, as sign-off reads it,
# and written out with the budgets bound to the register nearest that mean.
# $(1) level, $(2) mode, $(3) corner, $(4) run folder, $(5) prerequisites, $(6) environment settings
define handoff_sdc
$(HANDOFF_WORK)/$(1)/$(1).$(2).$(3).sdc: $(4)/6_final.odb $(4)/6_final.spef constraints/$(1).$(2).sdc \
		$(5) $(HANDOFF_VIEWS_FLOW) $(HANDOFF_SOURCES) | handoff-bank-views
	$$(call handoff_step,$(1)_$(2)_$(3),VIEW_DESIGN=$(1) VIEW_BUILD=$(4) VIEW_DIR=$(HANDOFF_WORK)/$(1) \
	  VIEW_MODE=$(2) CORNERS=$(3) $(6))

$$(eval $$(call handoff_copy,$(HANDOFF_WORK)/$(1)/$(1).$(2).$(3).sdc,$(HANDOFF_OUT)/$(1)/$(1).$(2).$(3).sdc))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,rxe_bank,$(mode),$(corner),$(HANDOFF_BANK),,))\
  $(eval $(call handoff_sdc,kagu_rxe,$(mode),$(corner),$(HANDOFF_TOP),$(HANDOFF_BANK)/views/rxe_bank_$(corner).lib,BANK_VIEWS=$(HANDOFF_BANK)/views))))

# List what was handed off
# Each file with its size and checksum, the run folders and the commit.
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_TARGETS)
	@echo "Writing $@"
	@{ \
	  echo "# Hand-off of $(HANDOFF_VARIANT), written by make handoff"; \
	  echo "# Commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- 2>/dev/null || echo ', with local changes')"; \
	  echo "# Bank run $(abspath $(HANDOFF_BANK))"; \
	  echo "# Top run $(abspath $(HANDOFF_TOP))"; \
	  echo "# Each SPEF is one extraction with the kit's only rules set and stands for the $(HANDOFF_CORNERS) corners."; \
	  cd $(HANDOFF_OUT) && for file in $(patsubst $(HANDOFF_OUT)/%,%,$(HANDOFF_TARGETS)); do \
	    printf '%-28s %12s %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16); \
	  done; \
	} > $@
	@cat $@
