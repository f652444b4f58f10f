# Release 1.2, the functional ECO of the memory BIST on the routed 1.1 top
# The RTL and test changes are patches that make applies to a copy in build/bist/src. The partition is
# that of release 1.1.

BIST ?= build/bist
BIST_SOURCE := $(BIST)/src
BIST_PATCHES := $(sort $(wildcard eco/bist/patches/*.patch))
BIST_ORIGINALS := $(wildcard rtl/*.sv tb/*.sv scripts/sim/*) design.json

# Patched copy
$(BIST_SOURCE)/design.json: eco/bist/source.sh $(BIST_PATCHES) $(BIST_ORIGINALS)
	@mkdir -p $(BIST)/logs
	eco/bist/source.sh $(BIST_SOURCE) $(BIST_PATCHES) > $(BIST)/logs/source.log 2>&1 || { cat $(BIST)/logs/source.log; exit 1; }

.PHONY: bist-source
bist-source: $(BIST_SOURCE)/design.json

# Synthesis of the patched top, with release 1.0's script
$(BIST)/synth/synth.v: flow/top/synth.tcl $(BIST_SOURCE)/design.json
	$(call run,bist synth,env TOP_RTL=$(BIST_SOURCE)/rtl TOP_BUILD=$(BIST)/synth $(YOSYS) -l $(BIST)/synth/logs/synth.log -c $<,$(BIST)/synth/logs/synth.out,$(BIST)/runtime.txt)

.PHONY: bist-synth
bist-synth: $(BIST)/synth/synth.v

clean::
	rm -rf $(BIST)
