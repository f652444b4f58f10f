# Release 1.3: the metal-only ECO on the top's base database with spares
# The edits are lists in eco/metal/edits, applied in order by eco/metal/edit.tcl. The partition is the
# base's. METAL, METAL_BASE and METAL_EDITS may name another folder, start and edits, as release 1.4 does
# (eco/fix/fix.mk).

METAL ?= build/metal
METAL_TOP := $(METAL)/top
METAL_BASE ?= $(SPARE_TOP)
METAL_EDITS ?= $(sort $(wildcard eco/metal/edits/*.txt))
METAL_TOP_ENV := env TOP_BUILD=$(METAL_TOP) CORE_VIEWS=$(SPARE_CORE)

# The edits' lists as one, and the nets that they may reroute
$(METAL_TOP)/edits.txt: $(METAL_EDITS)
	@mkdir -p $(@D)
	cat $^ > $@

$(METAL_TOP)/edited.odb: eco/metal/edit.tcl eco/metal/trim.tcl $(METAL_TOP)/edits.txt $(METAL_BASE)/final.odb
	$(call run,metal top edit,env METAL_START=$(METAL_BASE)/final.odb METAL_EDITS=$(METAL_TOP)/edits.txt METAL_OUT=$@ \
	    METAL_REPORTS=$(METAL_TOP)/reports $(ROUTE_OPENROAD) $<,$(METAL_TOP)/logs/edit.log,$(METAL_TOP)/runtime.txt)

METAL_TOP_FINAL_SPEF := $(foreach corner,$(ECO_CORNERS),$(METAL_TOP)/final_$(corner).spef)
$(METAL_TOP)/final.odb $(METAL_TOP)/final.def $(METAL_TOP)/final.v $(METAL_TOP_FINAL_SPEF) &: eco/top_final.tcl flow/top/views.tcl $(METAL_TOP)/edited.odb
	$(call run,metal top final,$(METAL_TOP_ENV) ECO_DB=$(METAL_TOP)/edited.odb $(OPENROAD) $<,$(METAL_TOP)/logs/final.log,$(METAL_TOP)/runtime.txt)

$(METAL_TOP)/reports/round_final_before.txt: $(ECO_TOP_SCRIPTS) $(METAL_TOP)/final.odb $(METAL_TOP_FINAL_SPEF) $(SPARE_CORE_VIEWS)
	@rm -f $@
	$(call run,metal top timing,$(METAL_TOP_ENV) ECO_ROUND=final ECO_DB=$(METAL_TOP)/final.odb ECO_SPEF=$(METAL_TOP)/final \
	    ECO_REPORTS=$(METAL_TOP)/reports $(OPENROAD) eco/top_round.tcl,$(METAL_TOP)/logs/timing.log,$(METAL_TOP)/runtime.txt)
	@head -5 $@

$(METAL_TOP)/reports/pins.txt: scripts/check_pins.py $(METAL_TOP)/final.def
	@mkdir -p $(dir $@)
	python3 $< $(METAL_TOP)/final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; cat $@

$(METAL_TOP)/final.gds: flow/common/stream.py $(METAL_TOP)/final.def $(SPARE_TOP_MACRO_LEFS) $(SPARE_TOP_MACRO_GDS)
	$(call spare_top_stream,metal top,$(METAL_TOP))

$(METAL_TOP)/reports/final.png: eco/spare/spares_image.py $(METAL_TOP)/final.def $(SPARE_TOP_MACRO_LEFS)
	$(call spare_top_image,metal top,$(METAL_TOP))

# Masks
# Every net whose routing changed must be one that an edit rerouted or trimmed, and no cell may change. The
# nets come from the edit's own report.
$(METAL_TOP)/reports/masks.txt: eco/metal/masks.py $(METAL_BASE)/final.def $(METAL_TOP)/final.def $(METAL_TOP)/edited.odb
	sed -n 's/^\(rerouted\|trimmed\): //p' $(METAL_TOP)/reports/edit.txt | tr -d '{}' | tr ' ' '\n' > $(METAL_TOP)/reports/edited_nets.txt
	python3 $< $(METAL_BASE)/final.def $(METAL_TOP)/final.def --lef $(PLATFORM)/lef/sg13g2_tech.lef --cells-fixed \
	    --nets $(METAL_TOP)/reports/edited_nets.txt --output $@ > /dev/null || { cat $@; exit 1; }
	@cat $@

# The spares on the release top. Those in use are the spares that an edit connects, and the rest keep the
# spare contract.
$(METAL_TOP)/reports/spares_in_use.txt: $(METAL_TOP)/edits.txt
	@mkdir -p $(@D)
	awk '$$1 == "connect" && $$2 ~ /^spare_/ { print $$2 }' $< | sort -u > $@

$(METAL_TOP)/reports/spares.csv: eco/spare/spares.tcl $(METAL_TOP)/final.odb $(METAL_TOP)/reports/spares_in_use.txt
	$(call spare_check,$(METAL_TOP)/final.odb,$(METAL_TOP)/reports,top,VDD_AON,480,$(METAL_TOP)/reports/spares_in_use.txt)
	@grep '^SPARES ' $(METAL_TOP)/reports/spares.log

.PHONY: metal metal-top metal-masks metal-spares
metal-spares: $(METAL_TOP)/reports/spares.csv
metal: metal-top
metal-top: $(METAL_TOP)/reports/pins.txt $(METAL_TOP)/final.gds $(METAL_TOP)/reports/round_final_before.txt \
    $(METAL_TOP)/reports/masks.txt
metal-masks: $(METAL_TOP)/reports/masks.txt

clean::
	rm -rf $(METAL)

# Our own checks on the 1.3 databases
# They are eco/checks.mk's and 1.2's, with the top's and partition's files and the results' folder swapped
# for ours. The inner make does not see the 1.3 files as prerequisites, so the old report goes first.
METAL_STA_VARIABLES := $(subst $(ECO_CHECKS_STA),$(METAL)/sta,$(subst $(ECO_CORE)/,$(SPARE_CORE)/,$(subst \
    $(ECO_TOP)/,$(METAL_TOP)/,$(ECO_CHECKS_STA_VARIABLES))))
.PHONY: metal-flat-timing metal-clock-report metal-utilization
metal-clock-report metal-utilization: metal-%:
	@rm -f $(METAL)/sta/final/$(subst -,_,$*).txt
	+$(ECO_CHECKS_MAKE) $* $(METAL_STA_VARIABLES)

# Flat timing reads the netlists without their spares (eco/metal/no_spares.py). The spare flops have no
# clock by design, and the 1.0 script fails on any unclocked register, as it did on the full netlists.
METAL_FLAT_NETLISTS := $(METAL)/sta/netlists/core.v $(METAL)/sta/netlists/top.v
$(METAL)/sta/netlists/core.v: eco/metal/no_spares.py $(SPARE_CORE)/final.v
	@mkdir -p $(@D)
	python3 $< $(SPARE_CORE)/final.v $@

$(METAL)/sta/netlists/top.v: eco/metal/no_spares.py $(METAL_TOP)/final.v
	@mkdir -p $(@D)
	python3 $< $(METAL_TOP)/final.v $@

metal-flat-timing: $(METAL_FLAT_NETLISTS)
	@rm -f $(METAL)/sta/final/flat_timing.txt
	+$(ECO_CHECKS_MAKE) flat-timing $(METAL_STA_VARIABLES) CORE_NETLIST=$(METAL)/sta/netlists/core.v \
	    TOP_NETLIST=$(METAL)/sta/netlists/top.v

# The gate-level benches of release 1.2 on the 1.3 netlists. The scan flush counts the scan flops without
# the spares, which are on no chain (eco/metal/sim_netlist.py).
METAL_SIM_VARIABLES := BIST_TOP_NETLIST=$(METAL_TOP)/final.v BIST_CORE_NETLIST=$(SPARE_CORE)/final.v BIST_SIM=$(METAL)/sim
.PHONY: metal-sim-scan metal-sim-reset metal-sim-power metal-sim-bist metal-faults
metal-sim-reset metal-sim-power metal-sim-bist: metal-sim-%:
	+$(MAKE) --no-print-directory bist-sim-$* $(METAL_SIM_VARIABLES)

metal-sim-scan:
	+$(MAKE) --no-print-directory bist-sim-scan $(METAL_SIM_VARIABLES) SIM_TOOL='python3 $(CURDIR)/eco/metal/sim_netlist.py'

# The stuck-net campaign of release 1.2 on the 1.3 netlists
metal-faults:
	+$(MAKE) --no-print-directory bist-faults $(METAL_SIM_VARIABLES)

# Bad input, expected to fail: the spares' scan count on release 1.2's netlists, which hold no spares
.PHONY: metal-sim-count-broken
metal-sim-count-broken:
	@! python3 eco/metal/sim_netlist.py count $(BIST_TOP)/final.v $(ECO_CORE)/final.v \
	    && echo "$@: the count failed on netlists without spares, as it must"

# Bad input, expected to fail: the mask comparison told that only the first edited net may change
.PHONY: metal-masks-broken
metal-masks-broken: $(METAL_TOP)/reports/masks.txt
	head -1 $(METAL_TOP)/reports/edited_nets.txt > $(METAL_TOP)/reports/edited_nets_broken.txt
	@if python3 eco/metal/masks.py $(METAL_BASE)/final.def $(METAL_TOP)/final.def --lef $(PLATFORM)/lef/sg13g2_tech.lef \
	    --cells-fixed --nets $(METAL_TOP)/reports/edited_nets_broken.txt > $(METAL_TOP)/reports/masks_broken.txt; then \
	    echo "$@: the comparison passed"; exit 1; fi
	@tail -3 $(METAL_TOP)/reports/masks_broken.txt
	@echo "$@: the comparison failed, as it must"
