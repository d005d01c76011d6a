# Kagu-RXE build

.PHONY: all help
all: help

help:
	@echo "Targets: test, model, synth-bank, synth-top, place-bank, cts-bank, route-bank,"
	@echo "final-bank, views-bank, place-top, cts-top, route-top, final-top, checks,"
	@echo "signoff (every level of the base and both revisions to GDS, sign-off and own checks), handoff"

include $(sort $(wildcard mk/*.mk))
