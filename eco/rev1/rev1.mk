# NACK distance revision

REV1_TREE := build/rev1

.PHONY: rev1-sources rev1-synth

# Copy the sources and apply the revision's patches
rev1-sources:
	eco/rev1/apply.sh $(REV1_TREE)

# Synthesize both levels of the copy with its own flow files
rev1-synth: rev1-sources
	$(MAKE) -C $(REV1_TREE) synth-bank synth-top
