# Top place and route

TOP_BUILD := build/kagu_rxe
BANK_VIEWS ?= build/rxe_bank/views
BANK_GDS ?= build/rxe_bank/6_final.gds
TOP_THREADS ?= 6
TOP_DROUTE_ITERATIONS ?= 20
TOP_OPENROAD := openroad -no_init -threads $(TOP_THREADS) -exit

# Run one OpenROAD step with its log, failing when the tool fails
# $(1) script, $(2) log name, $(3) environment settings
define top_step
	@mkdir -p $(TOP_BUILD)/logs
	@echo "Running $(1), log $(TOP_BUILD)/logs/$(2).log"
	@( env BANK_VIEWS=$(BANK_VIEWS) BANK_GDS=$(BANK_GDS) TOP_THREADS=$(TOP_THREADS) TOP_DROUTE_ITERATIONS=$(TOP_DROUTE_ITERATIONS) $(3) $(TOP_OPENROAD) $(1); echo $$? > $(TOP_BUILD)/logs/$(2).status ) 2>&1 \
	  | tee $(TOP_BUILD)/logs/$(2).log
	@exit $$(cat $(TOP_BUILD)/logs/$(2).status)
endef

.PHONY: floorplan-top place-top cts-top route-top fill-top clock-eco-top eco-top eco2-top eco3-top final-top picture-top

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
place-top: $(TOP_BUILD)/3_place.odb
cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
fill-top: $(TOP_BUILD)/6_1_fill.odb
clock-eco-top: $(TOP_BUILD)/6_1_clock.odb
eco-top: $(TOP_BUILD)/6_2_eco.odb
eco2-top: $(TOP_BUILD)/6_3_eco.odb
eco3-top: $(TOP_BUILD)/6_4_eco.odb
final-top: $(TOP_BUILD)/6_final.odb

# The bank abstract comes from the bank's own flow
$(BANK_VIEWS)/rxe_bank.lef:
	$(MAKE) --no-print-directory views-bank

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(BANK_VIEWS)/rxe_bank.lef \
		flow/top_floorplan.tcl flow/top_pdn.tcl flow/common.tcl
	$(call top_step,flow/top_floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb flow/top_place.tcl
	$(call top_step,flow/top_place.tcl,3_place)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/top_cts.tcl
	$(call top_step,flow/top_cts.tcl,4_cts)

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/4_cts.odb flow/top_route.tcl
	$(call top_step,flow/top_route.tcl,5_1_global_route)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_global_route.odb flow/top_droute.tcl
	$(call top_step,flow/top_droute.tcl,5_route)

$(TOP_BUILD)/6_1_fill.odb: $(TOP_BUILD)/5_route.odb flow/top_finish.tcl
	$(call top_step,flow/top_finish.tcl,6_1_fill,FINISH_STEP=fill)

# The clock ECO aligns the regions' clock arrivals on the extracted wires by
# whole stages of each region's delay chain.
$(TOP_BUILD)/6_1_clock.odb: $(TOP_BUILD)/6_1_fill.odb flow/top_clock_eco.tcl flow/eco_common.tcl
	$(call top_step,flow/top_clock_eco.tcl,6_1_clock)

# The timing ECO repairs what the extracted wires show at SS and FF and
# routes the changed nets again, in up to three rounds: the first on the
# clock ECO's database and the fill step's extraction, each later one on the
# round before's routed database and its extraction. Each round is a placement step and a
# route step. Where the router stops on a pin without access (DRT-1231),
# the route step runs again with the nets around that pin routed afresh
# too, up to three times.
# $(1) round, $(2) source stage, $(3) target stage, $(4) file prefix
define top_eco_round
$$(TOP_BUILD)/$(3)_placed.odb: $$(TOP_BUILD)/$(2).odb flow/top_eco.tcl flow/eco_common.tcl flow/top_eco_common.tcl flow/spef_keep.py
	@rm -f $$(TOP_BUILD)/$(4)_access_pins.txt
	$$(call top_step,flow/top_eco.tcl,$(3)_placed,TOP_ECO_PLAN_ONLY= TOP_ECO_ROUND=$(1))

$$(TOP_BUILD)/$(3).odb: $$(TOP_BUILD)/$(3)_placed.odb flow/top_eco_route.tcl flow/eco_common.tcl flow/top_eco_common.tcl
	@for attempt in 1 2 3; do \
	  $$(MAKE) --no-print-directory top-eco-route-try-$(1) && exit 0; \
	  cp $$(TOP_BUILD)/logs/$(3).log $$(TOP_BUILD)/logs/$(3)_try$$$$attempt.log; \
	  pins=$$$$(grep -o 'Pin [^ ]* does not have access point' $$(TOP_BUILD)/logs/$(3).log | cut -d' ' -f2); \
	  test -n "$$$$pins" || exit 1; \
	  echo "Pins without access: $$$$pins"; \
	  echo "$$$$pins" >> $$(TOP_BUILD)/$(4)_access_pins.txt; \
	done; \
	exit 1

.PHONY: top-eco-route-try-$(1)
top-eco-route-try-$(1):
	$$(call top_step,flow/top_eco_route.tcl,$(3),TOP_ECO_ROUND=$(1))
endef
$(eval $(call top_eco_round,1,6_1_clock,6_2_eco,eco))
$(eval $(call top_eco_round,2,6_2_eco,6_3_eco,eco2))
$(eval $(call top_eco_round,3,6_3_eco,6_4_eco,eco3))

# Plan the ECO without its detailed route, which takes the memory of a
# whole top route, and write no database
.PHONY: eco-plan-top
eco-plan-top: $(TOP_BUILD)/6_1_clock.odb
	$(call top_step,flow/top_eco.tcl,6_2_eco_plan,TOP_ECO_PLAN_ONLY=1 TOP_ECO_ROUND=1)

# TOP_ECO_ROUNDS (1, 2 or 3) sets the round of the timing ECO that the final
# database starts from
TOP_ECO_ROUNDS ?= 3
TOP_ECO_LAST := $(if $(filter 1,$(TOP_ECO_ROUNDS)),6_2_eco,$(if $(filter 3,$(TOP_ECO_ROUNDS)),6_4_eco,6_3_eco))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/$(TOP_ECO_LAST).odb $(BANK_GDS) flow/top_finish.tcl flow/stream.py
	$(call top_step,flow/top_finish.tcl,6_final,FINISH_STEP=final FINISH_SOURCE=$(TOP_ECO_LAST))

# Layout picture of the latest database
picture-top:
	@latest=$$(ls -t $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/4_cts.odb \
	  $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/2_floorplan.odb 2>/dev/null | head -1); \
	echo "Drawing $$latest"; \
	echo "read_db $$latest; write_def $(TOP_BUILD)/picture.def" | openroad -no_init -exit > /dev/null && \
	klayout -zz -r flow/picture.py -rd def=$(TOP_BUILD)/picture.def -rd png=$(TOP_BUILD)/kagu_rxe.png \
	  -rd width=1600 -rd lefs="$(abspath $(BANK_VIEWS)/rxe_bank.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef"
