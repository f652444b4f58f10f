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
# It follows the content of the patched RTL alone, so that a new bench patch leaves the layout alone.
$(BIST)/synth/rtl.sha256: $(BIST_SOURCE)/design.json
	@mkdir -p $(dir $@)
	@cat $(BIST_SOURCE)/rtl/*.sv | sha256sum | cmp -s - $@ || cat $(BIST_SOURCE)/rtl/*.sv | sha256sum > $@

$(BIST)/synth/synth.v: flow/top/synth.tcl $(BIST)/synth/rtl.sha256
	$(call run,bist synth,env TOP_RTL=$(BIST_SOURCE)/rtl TOP_BUILD=$(BIST)/synth $(YOSYS) -l $(BIST)/synth/logs/synth.log -c $<,$(BIST)/synth/logs/synth.out,$(BIST)/runtime.txt)

.PHONY: bist-synth
bist-synth: $(BIST)/synth/synth.v

clean::
	rm -rf $(BIST)

# Cones of the changed registers
BIST_TOP := $(BIST)/top
BIST_START := $(ECO)/top
# Registers without an RTL name are found in release 1.0's synthesis, from which the database comes.
$(BIST_TOP)/cones.tcl: eco/bist/cones.py eco/bist/changed_registers.txt $(BIST)/synth/synth.v $(TOP)/synth.v
	@mkdir -p $(dir $@)
	python3 $< $(BIST)/synth/synth.v eco/bist/changed_registers.txt $@ --reference $(TOP)/synth.v

# Patch on the routed 1.1 top
# The partition and its views are release 1.1's, as is the top's start database.
BIST_TOP_ENV := env TOP_BUILD=$(BIST_TOP) CORE_VIEWS=$(ECO_CORE)
BIST_PATCH_INPUTS := eco/bist/patch.tcl eco/bist/new_registers.txt eco/common.tcl flow/core/keep_tree.tcl \
    flow/top/setup.tcl flow/top/rc.tcl flow/top/crossings.tcl $(BIST_TOP)/cones.tcl $(BIST_START)/final.odb $(ECO_CORE_VIEWS)
$(BIST_TOP)/patched.odb: $(BIST_PATCH_INPUTS)
	$(call run,bist top patch,$(BIST_TOP_ENV) BIST_START=$(BIST_START)/final.odb BIST_CONES=$(BIST_TOP)/cones.tcl \
	    BIST_REGISTERS=eco/bist/new_registers.txt BIST_OUT=$@ $(ROUTE_OPENROAD) $<,$(BIST_TOP)/logs/patch.log,$(BIST_TOP)/runtime.txt)

BIST_PATCHED_SPEF := $(foreach corner,$(ECO_CORNERS),$(BIST_TOP)/patched_$(corner).spef)
$(BIST_PATCHED_SPEF) &: eco/extract.tcl flow/top/views.tcl $(BIST_TOP)/patched.odb
	$(call run,bist top patch extraction,env ECO_DB=$(BIST_TOP)/patched.odb ECO_SPEF=$(BIST_TOP)/patched $(ECO_EXTRACT),$(BIST_TOP)/logs/patched_extract.log,$(BIST_TOP)/runtime.txt)

# Repair rounds, as in release 1.1
$(BIST_TOP)/eco.odb: $(ECO_TOP_SCRIPTS) $(BIST_TOP)/patched.odb $(BIST_PATCHED_SPEF) $(ECO_CORE_VIEWS)
	$(call eco_rounds,bist top,$(BIST_TOP),$(BIST_TOP)/patched.odb,$(BIST_TOP)/patched,eco/top_round.tcl,$(BIST_TOP_ENV))

# Final database, DEF, netlist and parasitics, and the timing they give
BIST_TOP_FINAL_SPEF := $(foreach corner,$(ECO_CORNERS),$(BIST_TOP)/final_$(corner).spef)
$(BIST_TOP)/final.odb $(BIST_TOP)/final.def $(BIST_TOP)/final.v $(BIST_TOP_FINAL_SPEF) &: eco/top_final.tcl flow/top/views.tcl $(BIST_TOP)/eco.odb
	$(call run,bist top final,$(BIST_TOP_ENV) ECO_DB=$(BIST_TOP)/eco.odb $(OPENROAD) $<,$(BIST_TOP)/logs/final.log,$(BIST_TOP)/runtime.txt)

$(BIST_TOP)/reports/round_final_before.txt: $(ECO_TOP_SCRIPTS) $(BIST_TOP)/final.odb $(BIST_TOP_FINAL_SPEF) $(ECO_CORE_VIEWS)
	@rm -f $@
	$(call run,bist top timing,$(BIST_TOP_ENV) ECO_ROUND=final ECO_DB=$(BIST_TOP)/final.odb ECO_SPEF=$(BIST_TOP)/final \
	    ECO_REPORTS=$(BIST_TOP)/reports $(OPENROAD) eco/top_round.tcl,$(BIST_TOP)/logs/timing.log,$(BIST_TOP)/runtime.txt)
	@head -5 $@

$(BIST_TOP)/reports/pins.txt: scripts/check_pins.py $(BIST_TOP)/final.def
	@mkdir -p $(dir $@)
	python3 $< $(BIST_TOP)/final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; cat $@

$(BIST_TOP)/final.gds: flow/common/stream.py $(BIST_TOP)/final.def $(ECO_TOP_MACRO_LEFS) $(ECO_TOP_MACRO_GDS)
	$(call run,bist top gds,klayout -b -r $< -rd design=cbe_top -rd def_file=$(BIST_TOP)/final.def \
	    -rd tech_lef=$(PLATFORM)/lef/sg13g2_tech.lef \
	    -rd lefs="$(PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_TOP_MACRO_LEFS)" \
	    -rd gds_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ECO_TOP_MACRO_GDS)" \
	    -rd layer_map=$(PLATFORM)/sg13g2.map -rd empty_cells="" \
	    -rd allow_empty='RM_IHPSG13_1P_BITKIT_.*' -rd gds_file=$@,$(BIST_TOP)/logs/gds.log,$(BIST_TOP)/runtime.txt)

$(BIST_TOP)/reports/final.png: flow/top/layout_image.py $(BIST_TOP)/final.def $(ECO_TOP_MACRO_LEFS)
	$(call run,bist top image,klayout -zz -r $< -rd def=$(BIST_TOP)/final.def \
	    -rd lefs="$(abspath $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_TOP_MACRO_LEFS))" \
	    -rd image=$@,$(BIST_TOP)/logs/image.log,$(BIST_TOP)/runtime.txt)

.PHONY: bist bist-top
bist: bist-top
bist-top: $(BIST_TOP)/reports/pins.txt $(BIST_TOP)/final.gds $(BIST_TOP)/reports/round_final_before.txt \
    $(BIST_TOP)/reports/final.png

# Our own checks on the 1.2 top and the 1.1 partition
# They are eco/checks.mk's, with the top's files and the results' folder swapped for ours.
BIST_STA_VARIABLES := $(subst $(ECO_CHECKS_STA),$(BIST)/sta,$(subst $(ECO_TOP)/,$(BIST_TOP)/,$(ECO_CHECKS_STA_VARIABLES)))
.PHONY: bist-flat-timing bist-clock-report bist-utilization
# The inner make does not see the 1.2 files as prerequisites, so the old report goes first; a first run
# on a new top printed the report of the top before it.
bist-flat-timing bist-clock-report bist-utilization: bist-%:
	@rm -f $(BIST)/sta/final/$(subst -,_,$*).txt
	+$(ECO_CHECKS_MAKE) $* $(BIST_STA_VARIABLES)

# Proofs for two mutant survivors that no port can show
# Each proof runs with covers that show the states it rules out are near ones the design does reach. sby
# runs in eco/bist/proofs, since it finds the files of its [files] section from the folder it runs in.
BIST_PROOF_RUNS := $(foreach proof,queue_hold capture_gate,$(foreach task,prove cover,$(BIST)/proofs/$(proof)_$(task)/status))
$(BIST)/proofs/%/status: eco/bist/proofs/*.sby eco/bist/proofs/*.sv $(BIST_SOURCE)/design.json
	@mkdir -p $(BIST)/proofs
	@echo "bist proof $*"
	@cd eco/bist/proofs && timeout 1800 sby -f -d $(abspath $(BIST)/proofs/$*) $(subst _prove,,$(subst _cover,,$*)).sby \
	    $(lastword $(subst _, ,$*)) > $(abspath $(BIST)/proofs/$*.log) 2>&1 || { tail -5 $(abspath $(BIST)/proofs/$*.log); exit 1; }
	@grep 'DONE (PASS' $(BIST)/proofs/$*.log

.PHONY: bist-proofs
bist-proofs: $(BIST_PROOF_RUNS)

# Bad input, expected to fail: the hold proof's property on the input stage with the mutant that the bench
# now catches, found by a bounded run
.PHONY: bist-proofs-broken
bist-proofs-broken: eco/bist/proofs/queue_hold_broken.sby eco/bist/proofs/ready_first_broken.patch
	@mkdir -p $(BIST)/proofs/broken
	@cp rtl/cbe_input.sv $(BIST)/proofs/broken/cbe_input.sv
	@sed 1d eco/bist/proofs/ready_first_broken.patch | patch -s -d $(BIST)/proofs/broken -p2
	@cd eco/bist/proofs && timeout 1800 sby -f -d $(abspath $(BIST)/proofs/queue_hold_broken) queue_hold_broken.sby prove \
	    > $(abspath $(BIST)/proofs/queue_hold_broken.log) 2>&1; grep 'DONE' $(abspath $(BIST)/proofs/queue_hold_broken.log)
	@grep -q 'DONE (FAIL' $(BIST)/proofs/queue_hold_broken.log
