# Synthesis

SYNTH_YOSYS := env TMPDIR=/tmp yosys -c flow/synth.tcl
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: synth synth-bank synth-top FORCE
FORCE:

synth: synth-bank synth-top
	@cat build/rxe_bank/synth_cells.txt build/kagu_rxe/synth_cells.txt

synth-bank: build/rxe_bank/1_synth.v
synth-top: build/kagu_rxe/1_synth.v

# Track the inputs by content
# The stamp is rewritten only when the script, the design description, an
# RTL file or the Yosys version changes, so a fresh checkout of the same
# sources does not synthesize again. The description's bench list is left
# out, because a new bench run must not rebuild the layout.
synth_fields = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d.pop("bench", None); print(json.dumps(d, sort_keys=True))' $(1)

build/%/synth.inputs: FORCE
	@mkdir -p $(@D)
	@{ yosys -V; $(call synth_fields,$(SYNTH_DESIGN_$*)); cat $(SYNTH_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Synthesis inputs of $* changed"; fi

SYNTH_DESIGN_rxe_bank = designs/rxe_bank.json
SYNTH_DESIGN_kagu_rxe = design.json
SYNTH_INPUTS_rxe_bank = flow/synth.tcl $(call design_files,designs/rxe_bank.json)
SYNTH_INPUTS_kagu_rxe = flow/synth.tcl $(call design_files,design.json)

# Bank
build/rxe_bank/1_synth.v: build/rxe_bank/synth.inputs
	@echo "Synthesizing rxe_bank, log build/rxe_bank/synth.log"
	@rm -f $@
	@SYNTH_DESIGN=designs/rxe_bank.json SYNTH_RESULTS=build/rxe_bank \
	  $(SYNTH_YOSYS) -q -l build/rxe_bank/synth.log || { rm -f $@; exit 1; }

# Top, with the hardened banks as black boxes
build/kagu_rxe/1_synth.v: build/kagu_rxe/synth.inputs
	@echo "Synthesizing kagu_rxe, log build/kagu_rxe/synth.log"
	@rm -f $@
	@SYNTH_DESIGN=design.json SYNTH_RESULTS=build/kagu_rxe SYNTH_BLACKBOXES=rxe_bank \
	  $(SYNTH_YOSYS) -q -l build/kagu_rxe/synth.log || { rm -f $@; exit 1; }
