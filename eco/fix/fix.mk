# Release 1.4: the sweep schedule's carry and the BIST acknowledge's reset value, fixed in the RTL and by a
# metal-only ECO with spares on the routed 1.3 top
# The RTL and bench are 1.2's patched copy with eco/fix/patches applied after 1.2's patches. The layout is
# release 1.3's metal ECO machinery (eco/metal/metal.mk) run again on the 1.3 top with eco/fix/edits, in
# build/fix. The partition is release 1.3's.

FIX ?= build/fix
FIX_SOURCE := $(FIX)/src
FIX_TOP := $(FIX)/top
FIX_PATCHES := $(BIST_PATCHES) $(sort $(wildcard eco/fix/patches/*.patch))
FIX_EDITS := $(sort $(wildcard eco/fix/edits/*.txt))

# Patched copy
$(FIX_SOURCE)/design.json: eco/bist/source.sh $(FIX_PATCHES) $(BIST_ORIGINALS)
	@mkdir -p $(FIX)/logs
	eco/bist/source.sh $(FIX_SOURCE) $(FIX_PATCHES) > $(FIX)/logs/source.log 2>&1 || { cat $(FIX)/logs/source.log; exit 1; }

.PHONY: fix-source
fix-source: $(FIX_SOURCE)/design.json

# Synthesis of the patched top, with release 1.0's script, for sign-off's equivalence check
$(FIX)/synth/rtl.sha256: $(FIX_SOURCE)/design.json
	@mkdir -p $(dir $@)
	@cat $(FIX_SOURCE)/rtl/*.sv | sha256sum | cmp -s - $@ || cat $(FIX_SOURCE)/rtl/*.sv | sha256sum > $@

$(FIX)/synth/synth.v: flow/top/synth.tcl $(FIX)/synth/rtl.sha256
	$(call run,fix synth,env TOP_RTL=$(FIX_SOURCE)/rtl TOP_BUILD=$(FIX)/synth $(YOSYS) -l $(FIX)/synth/logs/synth.log -c $<,$(FIX)/synth/logs/synth.out,$(FIX)/runtime.txt)

.PHONY: fix-synth
fix-synth: $(FIX)/synth/synth.v

# Metal-only ECO on the 1.3 top, and the 1.3 checks on its result
# Each fix-NAME target is metal-NAME with the folder, the start and the edits swapped for 1.4's, and the
# coverage benches pointed at the 1.4 netlist.
FIX_VARIABLES := METAL=$(FIX) METAL_BASE=$(METAL_TOP) METAL_EDITS='$(FIX_EDITS)' \
    COVERAGE_TOP_NETLIST=$(FIX_TOP)/final.v COVERAGE_SIM=$(FIX)/coverage
.PHONY: fix fix-top
fix: fix-top fix-synth fix-source
fix-top: metal-top
	+$(MAKE) --no-print-directory metal-top $(FIX_VARIABLES)

FIX_CHECKS := flat-timing clock-report utilization spares masks faults strobe-faults sim-scan sim-reset sim-power \
    sim-bist masks-broken control-high pattern pattern-broken
.PHONY: $(addprefix fix-,$(FIX_CHECKS))
$(addprefix fix-,$(FIX_CHECKS)): fix-%:
	+$(MAKE) --no-print-directory metal-$* $(FIX_VARIABLES)

clean::
	rm -rf $(FIX)

# Bad inputs, expected to fail: the spare check on the 1.4 top told of no spare in use, of an idle spare as
# in use, and of a cell that is no spare
FIX_SPARES_BROKEN := $(FIX)/spares_broken
.PHONY: fix-spares-broken
fix-spares-broken: $(FIX_TOP)/final.odb
	@mkdir -p $(FIX_SPARES_BROKEN)
	@: > $(FIX_SPARES_BROKEN)/none.txt
	@echo spare_00_nand2_0 > $(FIX_SPARES_BROKEN)/idle.txt
	@echo u_ring.bist_acknowledge_reg > $(FIX_SPARES_BROKEN)/other.txt
	@for case in none idle other; do \
	    if env SPARES_DB=$(FIX_TOP)/final.odb SPARES_REPORTS=$(FIX_SPARES_BROKEN)/$$case SPARES_LEVEL=top SPARES_SUPPLY=VDD_AON \
	        SPARES_DISTANCE=480 SPARES_PARTITION=u_core SPARES_IN_USE=$(FIX_SPARES_BROKEN)/$$case.txt \
	        $(OPENROAD) eco/spare/spares.tcl > $(FIX_SPARES_BROKEN)/$$case.log 2>&1; then \
	        echo "$@: the check passed with the list of $$case"; exit 1; fi; \
	    grep -q '^SPARES FAIL' $(FIX_SPARES_BROKEN)/$$case.log || { echo "$@: no verdict with the list of $$case"; exit 1; }; \
	    echo "list of $$case: $$(grep '^FAIL' $(FIX_SPARES_BROKEN)/$$case.log | head -1)"; \
	done
	@echo "$@: the check failed on all three lists, as it must"

# Bad input, expected to fail: the 1.4 bench on the 1.3 netlists. Sign-off's gatesim runs every bench run on
# the synthesised and the final netlist, and the frames and resets runs must fail on both, since the 1.3
# logic wraps the count before the sweep decision and starts a BIST again after rst_n.
FIX_BEFORE := $(FIX)/gatesim_before
.PHONY: fix-gatesim-before
fix-gatesim-before: signoff/cbe_top_metal.toml $(FIX_SOURCE)/design.json
	@mkdir -p $(FIX_BEFORE)
	sed 's#^design = .*#design = "$(FIX_SOURCE)/design.json"#' $< > $(FIX_BEFORE)/config.toml
	@if signoff run $(FIX_BEFORE)/config.toml --only gatesim --out $(FIX_BEFORE)/out > $(FIX_BEFORE)/signoff.log 2>&1 \
	    && ! grep -q '^FAIL  gatesim' $(FIX_BEFORE)/signoff.log; then \
	    echo "$@: the 1.4 bench passed on the 1.3 netlists"; exit 1; fi
	@grep -h '^FAIL  gatesim' $(FIX_BEFORE)/signoff.log
	@python3 eco/fix/failed_runs.py $(FIX_BEFORE)/out/report.json gatesim 'test=frames' 'test=resets,seed=3'
	@echo "$@: the 1.4 bench failed on the 1.3 netlists in the frames and resets runs alone, as it must"
