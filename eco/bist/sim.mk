# Gate-level tests of release 1.2 on the 1.2 top and the 1.1 partition
# The benches and netlist.py come from the patched copy in BIST_SOURCE. Nothing here names a netlist as a
# prerequisite, so that no target of ours can start a layout build. A missing netlist fails in the recipe.

BIST ?= build/bist
BIST_SOURCE ?= $(BIST)/src
BIST_SIM ?= $(BIST)/sim
BIST_TOP_NETLIST ?= $(BIST)/top/final.v
BIST_CORE_NETLIST ?= build/eco/core/final.v
BIST_BEFORE_TOP_NETLIST ?= build/eco/top/final.v
BIST_SIM_JOBS ?= 8
BIST_FAULT_TIMEOUT ?= 600
PDK_ROOT ?= /opt/pdk

BIST_NETS := python3 eco/bist/sim/bist_nets.py
BIST_SIM_TOOL = python3 $(BIST_SOURCE)/scripts/sim/netlist.py
BIST_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BIST_SRAMS = $(BIST_KIT)/sg13g2_sram/verilog
BIST_LIBRARY = --library $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --library $(BIST_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v --library $(BIST_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
    --library $(BIST_CORE_NETLIST)

# flow/sim.mk in a recursive make: $(1) its target, $(2) its SIM folder under BIST_SIM, $(3) more variables.
# It runs in a folder of links, so that its relative paths reach the patched rtl/ and scripts/sim/ of the
# copy and the checkout's model/ and tests/.
BIST_VIEW = $(BIST_SIM)/view
bist_flow = $(MAKE) --no-print-directory -C $(BIST_VIEW) -f $(CURDIR)/flow/sim.mk SHELL=$(SHELL) \
    SIM=$(abspath $(BIST_SIM)/$(2)) CORE_NETLIST=$(abspath $(BIST_CORE_NETLIST)) \
    TOP_NETLIST=$(abspath $(BIST_TOP_NETLIST)) $(3) $(1)

# The links are made in a dry run too, since the recursive make needs its folder then as well.
$(BIST_VIEW)/links: $(BIST_SOURCE)/design.json
	+@mkdir -p $(@D)
	+@for folder in rtl tb scripts; do ln -sfn $(abspath $(BIST_SOURCE))/$$folder $(@D)/$$folder; done
	+@for folder in model tests; do ln -sfn $(CURDIR)/$$folder $(@D)/$$folder; done
	+@touch $@

# Cell models, and the power bench's stimulus, made once ahead of the runs that share them
$(BIST_SIM)/%/sg13g2_stdcell.v: | $(BIST_VIEW)/links
	+@$(call bist_flow,$(abspath $@),$*)

$(BIST_SIM)/flow/power_stimulus/power_stimulus.svh: $(BIST_VIEW)/links
	+@$(call bist_flow,$(abspath $@),flow)

# The existing benches
BIST_FLOW_NEEDS := $(BIST_VIEW)/links $(BIST_SIM)/flow/sg13g2_stdcell.v
BIST_POWER_NEEDS := $(BIST_FLOW_NEEDS) $(BIST_SIM)/flow/power_stimulus/power_stimulus.svh

.PHONY: bist-sim bist-sim-broken bist-sim-bist bist-sim-scan bist-sim-reset bist-sim-power
bist-sim: bist-sim-scan bist-sim-reset bist-sim-bist bist-sim-power

bist-sim-bist bist-sim-scan bist-sim-reset: bist-sim-%: $(BIST_FLOW_NEEDS)
	+@$(call bist_flow,sim-$*,flow)

bist-sim-power: $(BIST_POWER_NEEDS)
	+@$(call bist_flow,sim-power,flow)

# Planted faults
# Each target passes when its bench ran and failed with its own FAIL line. The 1.0 targets of flow/sim.mk
# exit non-zero instead, and a setup failure looks the same there. A dry run judges nothing.
BIST_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)
bist_failed = $(if $(BIST_DRY_RUN),true,$(bist_judged))
bist_judged = grep -q '^SIM-$(1) FAIL' $(BIST_SIM)/$(2)/sim.log 2>/dev/null \
    && echo "$@: the bench failed, as it must" || { echo "$@: the bench did not fail, see $(BIST_SIM)/$(2)"; exit 1; }

.PHONY: bist-sim-scan-broken bist-sim-reset-broken bist-sim-power-broken bist-sim-power-write-broken
bist-sim-broken: bist-sim-scan-broken bist-sim-reset-broken bist-sim-bist-broken bist-sim-power-broken \
    bist-sim-power-write-broken

bist-sim-scan-broken: $(BIST_FLOW_NEEDS)
	+@$(call bist_flow,sim-scan-broken,flow); $(call bist_failed,SCAN,flow/scan_broken)

bist-sim-reset-broken: $(BIST_FLOW_NEEDS)
	+@$(call bist_flow,sim-reset-broken,flow); $(call bist_failed,RESET,flow/reset_broken)

bist-sim-power-broken bist-sim-power-write-broken: bist-sim-%: $(BIST_POWER_NEEDS)
	+@$(call bist_flow,sim-$*,flow); $(call bist_failed,POWER,flow/$(subst -,_,$*))

# One bit of one macro's A_DOUT held at 0: $(1) name, $(2) macro, $(3) bit. The status must name that
# macro alone, which the bench checks and reports.
define bist_dout_fault
.PHONY: bist-sim-bist-broken-$(1)
bist-sim-bist-broken-$(1): $(BIST_VIEW)/links $(BIST_SIM)/bist_broken_$(1)/sg13g2_stdcell.v
	+@$$(call bist_flow,sim-bist-broken,bist_broken_$(1),SIM_BIST_FAULT='$(2)' SIM_BIST_FAULT_BIT=$(3)); \
	    $$(call bist_failed,BIST,bist_broken_$(1)/bist_broken) && \
	    $$(call bist_named,$(subst \,,$(2)),bist_broken_$(1)/bist_broken)
endef
bist_named = $(if $(BIST_DRY_RUN),true,grep -qF 'the status names the planted macro $(1) and no other' \
    $(BIST_SIM)/$(2)/sim.log && echo "$@: the status names $(1) alone" \
    || { echo "$@: the status does not name $(1) alone"; exit 1; })
$(eval $(call bist_dout_fault,code_a2,\u_code_a[2].u_macro,17))
$(eval $(call bist_dout_fault,code_b1,\u_code_b[1].u_macro,60))
$(eval $(call bist_dout_fault,count_b,\u_count_b.u_macro,3))

.PHONY: bist-sim-bist-broken
bist-sim-bist-broken: bist-sim-bist-broken-code_a2 bist-sim-bist-broken-code_b1 bist-sim-bist-broken-count_b

# Stuck BIST controls
# Every net between a register and the macros' A_BIST_EN, A_BIST_MEN, A_BIST_WEN and A_BIST_REN, and the
# root of A_BIST_DIN, is held at 0 in a run of its own. A recursive make runs them BIST_SIM_JOBS at a time,
# with its own job count, and the table judges each by the bench's SIM-BIST-FAULT line.
# The recursive make gets none of our flags, so that it keeps its own job count, but a dry run stays dry.
# $(1) target, $(2) folder, $(3) top netlist, $(4) table options
define bist_campaign
.PHONY: $(1)
$(1): $(BIST_SOURCE)/design.json $(BIST_SIM)/faults_models/sg13g2_stdcell.v
	@rm -rf $(2)
	@mkdir -p $(2)
	@for netlist in $(3) $(BIST_CORE_NETLIST); do test -f $$$$netlist || { echo "$$@: no $$$$netlist"; exit 1; }; done
	@$(BIST_SIM_TOOL) check $(3) $(BIST_CORE_NETLIST)
	@$(BIST_NETS) fanout $(3) $(BIST_LIBRARY) --output $(2)/runs.txt
	+@env MAKEFLAGS= $$(MAKE) $$(BIST_DRY_RUN) --no-print-directory -k -j$(BIST_SIM_JOBS) -f eco/bist/sim.mk \
	    bist-fault-runs BIST_FAULT_FOLDER=$(2) BIST_FAULT_TOP=$(3) BIST_CORE_NETLIST=$(BIST_CORE_NETLIST) \
	    BIST_SOURCE=$(BIST_SOURCE) BIST_SIM=$(BIST_SIM) BIST_FAULT_TIMEOUT=$(BIST_FAULT_TIMEOUT) || true
	@$(BIST_NETS) table $(2)/runs.txt $(2) --output $(2)/table.txt $(4)
endef
$(eval $(call bist_campaign,bist-faults,$(BIST_SIM)/faults,$(BIST_TOP_NETLIST),))
$(eval $(call bist_campaign,bist-faults-before,$(BIST_SIM)/faults_before,$(BIST_BEFORE_TOP_NETLIST),--before))

# One run a net, in the recursive make above
ifdef BIST_FAULT_FOLDER
BIST_FAULT_RUNS := $(shell sed -n 's/^\([a-z][a-z_0-9]*\)\t.*/\1/p' $(BIST_FAULT_FOLDER)/runs.txt)
BIST_FAULT_MODELS = $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BIST_SIM)/faults_models/sg13g2_stdcell.v \
    $(BIST_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(BIST_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(BIST_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v

.PHONY: bist-fault-runs
bist-fault-runs: $(foreach run,$(BIST_FAULT_RUNS),$(BIST_FAULT_FOLDER)/$(run)/sim.log)

# A run that times out or crashes leaves a log without the verdict line, which the table counts.
$(BIST_FAULT_FOLDER)/%/sim.log:
	@mkdir -p $(@D)
	@awk -F '\t' -v run=$* '$$1 == run { print $$5 > "$(@D)/net.txt"; print $$6 > "$(@D)/expected.txt" }' \
	    $(BIST_FAULT_FOLDER)/runs.txt
	@$(BIST_SIM_TOOL) bist $(BIST_FAULT_TOP) $(@D)/macro_bist.svh --net "$$(cat $(@D)/net.txt)" \
	    --expect "$$(cat $(@D)/expected.txt)" > $(@D)/fault.txt
	@/usr/bin/time -f "$* %e s" -o $(@D)/compile_time.txt iverilog -g2012 -o $(@D)/bench.vvp -s cbe_bist_tb \
	    -I $(@D) $(BIST_SOURCE)/rtl/cbe_pkg.sv $(BIST_SOURCE)/scripts/sim/cbe_bist_tb.sv $(BIST_FAULT_MODELS) \
	    $(BIST_FAULT_TOP) $(BIST_CORE_NETLIST) > $(@D)/compile.log 2>&1 \
	    || { echo "$*: compile failed, see $(@D)/compile.log"; exit 1; }
	@timeout $(BIST_FAULT_TIMEOUT) /usr/bin/time -f "$* %e s" -o $(@D)/sim_time.txt vvp -n $(@D)/bench.vvp \
	    > $(@D)/run.log 2>&1; grep '^SIM-BIST-FAULT' $(@D)/run.log | sed 's/^/$*: /' || echo "$*: no verdict"
	@mv $(@D)/run.log $@
endif

# Compare path
# No net of the BIST pin fan-outs may be in the fan-in of the compare path. The -before target runs the
# check on release 1.1's top, where it must fail, and passes when it does.
BIST_COMPARE_NETLIST ?= $(BIST_TOP_NETLIST)

.PHONY: bist-compare-check bist-compare-check-before
bist-compare-check:
	@mkdir -p $(BIST_SIM)
	@$(BIST_NETS) compare $(BIST_COMPARE_NETLIST) $(BIST_LIBRARY) > $(BIST_SIM)/compare_check.txt; \
	    status=$$?; cat $(BIST_SIM)/compare_check.txt; exit $$status

bist-compare-check-before:
	@mkdir -p $(BIST_SIM)
	@$(BIST_NETS) compare $(BIST_BEFORE_TOP_NETLIST) $(BIST_LIBRARY) > $(BIST_SIM)/compare_check_before.txt; \
	    status=$$?; cat $(BIST_SIM)/compare_check_before.txt; \
	    if [ $$status -eq 1 ] && grep -q '^BIST-COMPARE FAIL' $(BIST_SIM)/compare_check_before.txt; then \
	        echo "$@: the check failed on $(BIST_BEFORE_TOP_NETLIST), as it must"; \
	    else echo "$@: the check did not fail on $(BIST_BEFORE_TOP_NETLIST)"; exit 1; fi

# The two commands of bist_nets.py on hand-made netlists
.PHONY: bist-nets-test
bist-nets-test:
	python3 -m unittest discover -s eco/bist/sim -p 'test_*.py'

clean::
	rm -rf $(BIST_SIM)
