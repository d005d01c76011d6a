# Bank place and route

BANK_BUILD := build/rxe_bank
BANK_NETLIST ?= $(BANK_BUILD)/1_synth.v
BANK_SDC ?=
BANK_FLOW := flow/common.tcl
# OpenROAD threads of every bank step. flow/common.tcl sets 4 for both levels,
# so the bank scripts set this count again after reading it.
BANK_THREADS ?= 8
BANK_OPENROAD := openroad -no_init -threads $(BANK_THREADS) -exit

# Run one OpenROAD step with its log, failing when the tool fails
# $(1) script, $(2) log name, $(3) environment settings
define bank_step
	@mkdir -p $(BANK_BUILD)/logs
	@echo "Running $(1), log $(BANK_BUILD)/logs/$(2).log"
	@( env BANK_NETLIST=$(BANK_NETLIST) BANK_SDC=$(BANK_SDC) BANK_THREADS=$(BANK_THREADS) $(3) \
	    $(BANK_OPENROAD) $(1); echo $$? > $(BANK_BUILD)/logs/$(2).status ) 2>&1 \
	  | tee $(BANK_BUILD)/logs/$(2).log
	@exit $$(cat $(BANK_BUILD)/logs/$(2).status)
endef

.PHONY: floorplan-bank place-bank place-detail-bank cts-bank groute-bank route-bank final-bank \
	views-bank picture-bank

floorplan-bank: $(BANK_BUILD)/2_floorplan.odb
place-bank: $(BANK_BUILD)/3_place.odb
place-detail-bank: $(BANK_BUILD)/3_place_detail.odb
cts-bank: $(BANK_BUILD)/4_cts.odb
groute-bank: $(BANK_BUILD)/5_1_global_route.odb
route-bank: $(BANK_BUILD)/5_route.odb
final-bank: $(BANK_BUILD)/6_final.odb

$(BANK_BUILD)/2_floorplan.odb: $(BANK_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(BANK_FLOW)
	$(call bank_step,flow/floorplan.tcl,2_floorplan)

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl
	$(call bank_step,flow/place.tcl,3_place,PLACE_STEP=global)

$(BANK_BUILD)/3_place_detail.odb: $(BANK_BUILD)/3_place.odb
	$(call bank_step,flow/place.tcl,3_place_detail,PLACE_STEP=detail)

# The tree and its repair read both corners in one session. The port paths
# are then read and mended one corner a session, as sign-off reads them: SS
# slacks on record, delay cells at FF, and a judging read of each corner.
$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/3_place_detail.odb flow/cts.tcl
	$(call bank_step,flow/cts.tcl,4_cts)
	@$(MAKE) --no-print-directory cts-port-bank

.PHONY: cts-port-bank
cts-port-bank:
	$(call bank_step,flow/cts.tcl,4_cts_port_read_ss,CTS_STEP=port_read CORNERS=ss)
	$(call bank_step,flow/cts.tcl,4_cts_port_hold_ff,CTS_STEP=port_hold CORNERS=ff)
	$(call bank_step,flow/cts.tcl,4_cts_judge_ss,CTS_STEP=port_read CORNERS=ss)
	$(call bank_step,flow/cts.tcl,4_cts_judge_ff,CTS_STEP=port_read CORNERS=ff)

$(BANK_BUILD)/5_1_global_route.odb: $(BANK_BUILD)/4_cts.odb flow/route.tcl
	$(call bank_step,flow/route.tcl,5_1_global_route)

$(BANK_BUILD)/5_route.odb: $(BANK_BUILD)/5_1_global_route.odb flow/droute.tcl
	$(call bank_step,flow/droute.tcl,5_route)

$(BANK_BUILD)/6_1_fill.odb: $(BANK_BUILD)/5_route.odb flow/finish.tcl
	$(call bank_step,flow/finish.tcl,6_1_fill)

# The timing ECO repairs what the extracted wires show, at every corner,
# and routes the bank again. Flavor swaps then mend what the new wires move.
# Where the router stops on a pin without access (DRT-1231), the step runs
# again with the nets around that pin routed afresh too, up to three times.
$(BANK_BUILD)/6_2_eco.odb: $(BANK_BUILD)/6_1_fill.odb flow/eco.tcl flow/eco_common.tcl flow/spef_keep.py
	@for attempt in 1 2 3; do \
	  $(MAKE) --no-print-directory bank-eco-try && exit 0; \
	  cp $(BANK_BUILD)/logs/6_2_eco.log $(BANK_BUILD)/logs/6_2_eco_try$$attempt.log; \
	  pins=$$(grep -o 'Pin [^ ]* does not have access point' $(BANK_BUILD)/logs/6_2_eco.log | cut -d' ' -f2); \
	  test -n "$$pins" || exit 1; \
	  echo "Pins without access: $$pins"; \
	  echo "$$pins" >> $(BANK_BUILD)/eco_access_pins.txt; \
	done; \
	exit 1

.PHONY: bank-eco-try
bank-eco-try:
	$(call bank_step,flow/eco.tcl,6_2_eco,CORNERS="ss tt ff")

$(BANK_BUILD)/6_final.odb: $(BANK_BUILD)/6_2_eco.odb flow/eco_swap.tcl flow/eco_common.tcl flow/stream.py
	$(call bank_step,flow/eco_swap.tcl,6_final,CORNERS="ss tt ff")

# Abstract views
# With a final database the views are the routed bank's. Before that, a
# floorplan-only LEF is written from 2_floorplan.odb, with no Liberty.
views-bank:
	@if [ -f $(BANK_BUILD)/6_final.odb ]; then \
	  for corner in ss tt ff; do \
	    $(MAKE) --no-print-directory bank-view CORNERS=$$corner VIEW_SOURCE=6_final || exit 1; \
	  done; \
	else \
	  $(MAKE) --no-print-directory $(BANK_BUILD)/2_floorplan.odb && \
	  $(MAKE) --no-print-directory bank-view CORNERS=ss VIEW_SOURCE=2_floorplan; \
	fi

.PHONY: bank-view
bank-view:
	$(call bank_step,flow/views.tcl,views_$(VIEW_SOURCE)_$(CORNERS),CORNERS=$(CORNERS) VIEW_SOURCE=$(VIEW_SOURCE) \
	  VIEW_BUILD=$(BANK_BUILD))

# Layout picture of the latest database
picture-bank:
	@latest=$$(ls -t $(BANK_BUILD)/6_final.odb $(BANK_BUILD)/5_route.odb $(BANK_BUILD)/4_cts.odb \
	  $(BANK_BUILD)/3_place_detail.odb $(BANK_BUILD)/3_place.odb $(BANK_BUILD)/2_floorplan.odb \
	  2>/dev/null | head -1); \
	echo "Drawing $$latest"; \
	echo "read_db $$latest; write_def $(BANK_BUILD)/picture.def" | openroad -no_init -exit > /dev/null && \
	klayout -zz -r flow/picture.py -rd def=$(BANK_BUILD)/picture.def -rd png=$(BANK_BUILD)/rxe_bank.png
