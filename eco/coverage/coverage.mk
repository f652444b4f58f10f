# Gate-level fault tests of release 1.3 and the test-coverage table at the macro pins
# Every netlist is a variable, so that the same targets run on 1.2's netlists during development. No target
# names a netlist as a prerequisite, so none of them can start a layout build. A missing netlist fails in the
# recipe.

COVERAGE_TOP_NETLIST ?= build/metal/top/final.v
COVERAGE_CORE_NETLIST ?= build/spare/core/final.v
COVERAGE_SIM ?= build/coverage
COVERAGE_JOBS ?= 6
COVERAGE_TIMEOUT ?= 1200
COVERAGE_SEED ?= 13
COVERAGE_SAMPLE ?= 1
COVERAGE_FRAMES ?= 4
COVERAGE_ONLY ?=
COVERAGE_MODE ?= own
COVERAGE_BIST_SOURCE ?= build/bist/src
PDK_ROOT ?= /opt/pdk

COVERAGE_PINS := python3 eco/coverage/macro_pins.py
COVERAGE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
COVERAGE_SRAMS = $(COVERAGE_KIT)/sg13g2_sram/verilog
COVERAGE_LIBRARY = --library $(COVERAGE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --library $(COVERAGE_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    --library $(COVERAGE_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v --library $(COVERAGE_CORE_NETLIST)
COVERAGE_MODELS = $(COVERAGE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(abspath $(COVERAGE_SIM))/models/sg13g2_stdcell.v \
    $(COVERAGE_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(COVERAGE_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(COVERAGE_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v
COVERAGE_PATTERN = $(COVERAGE_SIM)/pattern_$(COVERAGE_FRAMES)
COVERAGE_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)

# Cell models with flow/sim.mk's clock-to-Q delay, made by its own rule
$(COVERAGE_SIM)/models/sg13g2_stdcell.v:
	@$(MAKE) --no-print-directory -f flow/sim.mk SIM=$(COVERAGE_SIM)/models PDK_ROOT=$(PDK_ROOT) $@

$(COVERAGE_PATTERN)/pattern_stimulus.svh: eco/coverage/gen_pattern.py tests/cases/workload.in.hex model/cbe_model.py
	python3 eco/coverage/gen_pattern.py --directory $(@D) --frames $(COVERAGE_FRAMES)

COVERAGE_NEEDS := $(COVERAGE_SIM)/models/sg13g2_stdcell.v $(COVERAGE_PATTERN)/pattern_stimulus.svh

# Recipe steps. $(1) is a campaign folder holding sites.txt, and $(2) its top netlist.
coverage_netlists = for netlist in $(2) $(COVERAGE_CORE_NETLIST); do \
    test -f $$netlist || { echo "$@: no $$netlist"; exit 1; }; done; \
    python3 $(COVERAGE_BIST_SOURCE)/scripts/sim/netlist.py check $(2) $(COVERAGE_CORE_NETLIST)

# The 1.2 BIST bench as it is, with our include of the macros and the fault sites
define coverage_bist_bench
	@mkdir -p $(1)/bist
	@$(COVERAGE_PINS) include $(2) $(COVERAGE_LIBRARY) --sites $(1)/sites.txt --bench bist \
	    --output $(1)/bist/macro_bist.svh
	@/usr/bin/time -f "%e s" -o $(1)/bist/compile_time.txt iverilog -g2012 -o $(1)/bist/bench.vvp -s cbe_bist_tb \
	    -I $(1)/bist $(COVERAGE_BIST_SOURCE)/rtl/cbe_pkg.sv $(COVERAGE_BIST_SOURCE)/scripts/sim/cbe_bist_tb.sv \
	    $(COVERAGE_MODELS) $(2) $(COVERAGE_CORE_NETLIST) > $(1)/bist/compile.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(1)/bist/compile.log | tail -20; exit 1; }
endef

define coverage_pattern_bench
	@mkdir -p $(1)/pattern
	@$(COVERAGE_PINS) include $(2) $(COVERAGE_LIBRARY) --sites $(1)/sites.txt --bench pattern \
	    --output $(1)/pattern/pattern_macros.svh
	@/usr/bin/time -f "%e s" -o $(1)/pattern/compile_time.txt iverilog -g2012 -o $(1)/pattern/bench.vvp \
	    -s cbe_pattern_tb -I $(1)/pattern -I $(COVERAGE_PATTERN) rtl/cbe_pkg.sv eco/coverage/cbe_pattern_tb.sv \
	    $(COVERAGE_MODELS) $(2) $(COVERAGE_CORE_NETLIST) > $(1)/pattern/compile.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(1)/pattern/compile.log | tail -20; exit 1; }
endef

# Every run of $(1)/runs.txt in a recursive make, COVERAGE_JOBS at a time with its own job count. It gets
# none of our flags, but a dry run stays dry. A run that fails leaves its log for the judge.
coverage_runs = env MAKEFLAGS= $(MAKE) $(COVERAGE_DRY_RUN) --no-print-directory -k -j$(COVERAGE_JOBS) \
    -f eco/coverage/coverage.mk coverage-runs COVERAGE_FOLDER=$(1) COVERAGE_SIM=$(COVERAGE_SIM) \
    COVERAGE_FRAMES=$(COVERAGE_FRAMES) COVERAGE_TIMEOUT=$(COVERAGE_TIMEOUT) COVERAGE_MODE=$(COVERAGE_MODE) || true

ifdef COVERAGE_FOLDER
COVERAGE_RUNS := $(shell cat $(COVERAGE_FOLDER)/runs.txt)

.PHONY: coverage-runs
coverage-runs: $(foreach run,$(COVERAGE_RUNS),$(COVERAGE_FOLDER)/$(run)/sim.log)

# A run is bench_site_value. The bench's exit status goes to exit.txt, 124 for a time-out. timeout stays in
# make's process group, so that an interrupt stops the simulation too.
$(COVERAGE_FOLDER)/%/sim.log:
	@mkdir -p $(@D)
	@set -- $(subst _, ,$*); \
	    /usr/bin/time -f "%e s" -o $(@D)/time.txt timeout --foreground $(COVERAGE_TIMEOUT) \
	    vvp -n $(COVERAGE_FOLDER)/$$1/bench.vvp +fault=$${2#s} +fault_value=$$3 +pattern=$(COVERAGE_PATTERN) \
	    $(if $(filter own,$(COVERAGE_MODE)),+preload) > $(@D)/run.log 2>&1; \
	    echo $$? > $(@D)/exit.txt; \
	    echo "$*: $$(grep -h '^SIM-PATTERN\|^BIST command' $(@D)/run.log | cut -c1-100 || true) ($$(cat $(@D)/time.txt | tail -1))"
	@mv $(@D)/run.log $@
endif

# Compare strobe stuck at 0
# Every net from u_mbist.u_compare_read's output to the capture registers' strobe, held at 0 in a BIST run
# of its own, must make the BIST fail. $(1) target, $(2) folder, $(3) top netlist.
define coverage_strobe
.PHONY: $(1)
$(1): $(COVERAGE_NEEDS)
	@rm -rf $(2)
	@mkdir -p $(2)
	@$$(call coverage_netlists,$(2),$(3))
	@$(COVERAGE_PINS) strobe $(3) $$(COVERAGE_LIBRARY) --output $(2)/sites.txt
	$$(call coverage_bist_bench,$(2),$(3))
	@$(COVERAGE_PINS) runs $(2)/sites.txt --bench bist --output $(2)/runs.txt
	+@$$(call coverage_runs,$(2))
	@$(COVERAGE_PINS) strobe-table $(2)/sites.txt $(2) --output $(2)/strobe.txt
endef
$(eval $(call coverage_strobe,metal-strobe-faults,$(COVERAGE_SIM)/strobe,$(COVERAGE_TOP_NETLIST)))
$(eval $(call coverage_strobe,metal-strobe-faults-run-broken,$(COVERAGE_SIM)/strobe_broken,$(COVERAGE_SIM)/uncounted/top.v))

# The same target on a copy of the top in which compare_count always reads 2,560, so that bist_pass no longer
# needs the count. A stuck strobe root then reads a pass, and the target must fail.
.PHONY: metal-strobe-faults-broken
metal-strobe-faults-broken:
	@mkdir -p $(COVERAGE_SIM)/uncounted
	@test -f $(COVERAGE_TOP_NETLIST) || { echo "$@: no $(COVERAGE_TOP_NETLIST)"; exit 1; }
	@$(COVERAGE_PINS) uncount $(COVERAGE_TOP_NETLIST) $(COVERAGE_LIBRARY) --output $(COVERAGE_SIM)/uncounted/top.v
	+@if $(MAKE) --no-print-directory -f eco/coverage/coverage.mk metal-strobe-faults-run-broken; \
	    then echo "$@: the target passed without the count condition"; exit 1; \
	    elif grep -q '^STROBE-FAULTS FAIL:.* [1-9][0-9]* read a pass' $(COVERAGE_SIM)/strobe_broken/strobe.txt; \
	    then echo "$@: the target failed without the count condition, as it must"; \
	    else echo "$@: the target failed, but not because a run read a pass"; exit 1; fi

# BIST controls held at 1
# Every net of the A_BIST_EN, A_BIST_MEN, A_BIST_WEN and A_BIST_REN fan-outs, held at 1 in a BIST run of its
# own. The table records what the status says. The target fails only when a run was not judged.
.PHONY: metal-control-high
metal-control-high: $(COVERAGE_NEEDS)
	@rm -rf $(COVERAGE_SIM)/high
	@mkdir -p $(COVERAGE_SIM)/high
	@$(call coverage_netlists,$(COVERAGE_SIM)/high,$(COVERAGE_TOP_NETLIST))
	@$(COVERAGE_PINS) controls $(COVERAGE_TOP_NETLIST) $(COVERAGE_LIBRARY) --output $(COVERAGE_SIM)/high/sites.txt
	$(call coverage_bist_bench,$(COVERAGE_SIM)/high,$(COVERAGE_TOP_NETLIST))
	@$(COVERAGE_PINS) runs $(COVERAGE_SIM)/high/sites.txt --bench bist --output $(COVERAGE_SIM)/high/runs.txt
	+@$(call coverage_runs,$(COVERAGE_SIM)/high)
	@$(COVERAGE_PINS) high-table $(COVERAGE_SIM)/high/sites.txt $(COVERAGE_SIM)/high \
	    --output $(COVERAGE_SIM)/high/high.txt

# Functional pattern
# The fault-free run must pass. The broken run holds A_WEN of u_count_a.u_macro at 0, so that group A's
# lists never grow, and must fail.
COVERAGE_PATTERN_RUN = $(COVERAGE_SIM)/pattern_run
COVERAGE_BROKEN_PIN ?= A_WEN
COVERAGE_BROKEN_MACRO ?= u_count_a.u_macro

.PHONY: metal-pattern-bench metal-pattern metal-pattern-broken
metal-pattern-bench: $(COVERAGE_NEEDS)
	@rm -rf $(COVERAGE_PATTERN_RUN)
	@mkdir -p $(COVERAGE_PATTERN_RUN)
	@$(call coverage_netlists,$(COVERAGE_PATTERN_RUN),$(COVERAGE_TOP_NETLIST))
	@$(COVERAGE_PINS) sites $(COVERAGE_TOP_NETLIST) $(COVERAGE_LIBRARY) --seed 0 --sample 0 \
	    --output $(COVERAGE_PATTERN_RUN)/sites.txt > /dev/null
	$(call coverage_pattern_bench,$(COVERAGE_PATTERN_RUN),$(COVERAGE_TOP_NETLIST))

coverage_pattern_judged = grep '^SIM-PATTERN' $(COVERAGE_PATTERN_RUN)/$(1)/sim.log || echo "$@: no verdict"; \
    cat $(COVERAGE_PATTERN_RUN)/$(1)/time.txt

metal-pattern: metal-pattern-bench
	@mkdir -p $(COVERAGE_PATTERN_RUN)/pass
	@/usr/bin/time -f "%e s" -o $(COVERAGE_PATTERN_RUN)/pass/time.txt timeout --foreground $(COVERAGE_TIMEOUT) \
	    vvp -n $(COVERAGE_PATTERN_RUN)/pattern/bench.vvp +pattern=$(COVERAGE_PATTERN) \
	    > $(COVERAGE_PATTERN_RUN)/pass/sim.log 2>&1; $(call coverage_pattern_judged,pass)
	@grep -q '^SIM-PATTERN PASS' $(COVERAGE_PATTERN_RUN)/pass/sim.log

metal-pattern-broken: metal-pattern-bench
	@mkdir -p $(COVERAGE_PATTERN_RUN)/broken
	@site=$$($(COVERAGE_PINS) find $(COVERAGE_PATTERN_RUN)/sites.txt --pin $(COVERAGE_BROKEN_PIN) \
	    --macro '$(COVERAGE_BROKEN_MACRO)') || exit 1; \
	    /usr/bin/time -f "%e s" -o $(COVERAGE_PATTERN_RUN)/broken/time.txt timeout --foreground $(COVERAGE_TIMEOUT) \
	    vvp -n $(COVERAGE_PATTERN_RUN)/pattern/bench.vvp +pattern=$(COVERAGE_PATTERN) +fault=$$site +fault_value=0 \
	    > $(COVERAGE_PATTERN_RUN)/broken/sim.log 2>&1; $(call coverage_pattern_judged,broken)
	@grep -q '^planted fault: site' $(COVERAGE_PATTERN_RUN)/broken/sim.log \
	    && grep -q '^SIM-PATTERN FAIL' $(COVERAGE_PATTERN_RUN)/broken/sim.log \
	    && echo "$@: the pattern failed, as it must" || { echo "$@: the pattern did not fail"; exit 1; }

# Coverage table
# Rows: every net of the control fan-outs of both ports, and COVERAGE_SAMPLE bits of each bus of each macro
# drawn with COVERAGE_SEED, each held at 0 and at 1 in a memory BIST run and a functional pattern run.
# COVERAGE_ONLY, a regular expression on the pin, limits the runs for a trial; the table then shows the
# other rows as not judged and the target fails.
COVERAGE_TABLE = $(COVERAGE_SIM)/table
COVERAGE_DESCRIBE = The top is $(COVERAGE_TOP_NETLIST) and the partition $(COVERAGE_CORE_NETLIST). The functional \
    pattern is the first $(COVERAGE_FRAMES) frames of the workload case.

# With COVERAGE_KEEP=1 the runs of an earlier call stay when the stamp says that they came from the same
# netlists, scripts, benches and settings, so that a campaign goes on where it stopped or runs in pieces.
COVERAGE_KEEP ?=
coverage_stamp = { md5sum $(COVERAGE_TOP_NETLIST) $(COVERAGE_CORE_NETLIST) eco/coverage/macro_pins.py \
    eco/bist/sim/bist_nets.py eco/coverage/cbe_pattern_tb.sv $(COVERAGE_BIST_SOURCE)/scripts/sim/cbe_bist_tb.sv \
    $(COVERAGE_PATTERN)/beats.hex $(COVERAGE_PATTERN)/expected.hex | cut -d' ' -f1; \
    echo "seed $(COVERAGE_SEED) sample $(COVERAGE_SAMPLE) mode $(COVERAGE_MODE) frames $(COVERAGE_FRAMES)"; }

.PHONY: coverage
coverage: $(COVERAGE_NEEDS)
	@test -f $(COVERAGE_TOP_NETLIST) -a -f $(COVERAGE_CORE_NETLIST) || { echo "$@: a netlist is missing"; exit 1; }
	@if [ -n "$(COVERAGE_KEEP)" ] && $(coverage_stamp) | cmp -s - $(COVERAGE_TABLE)/stamp.txt; then \
	    echo "$@: keeping the runs in $(COVERAGE_TABLE)"; else rm -rf $(COVERAGE_TABLE); fi
	@mkdir -p $(COVERAGE_TABLE)
	@$(coverage_stamp) > $(COVERAGE_TABLE)/stamp.txt
	@$(call coverage_netlists,$(COVERAGE_TABLE),$(COVERAGE_TOP_NETLIST))
	@$(COVERAGE_PINS) sites $(COVERAGE_TOP_NETLIST) $(COVERAGE_LIBRARY) --seed $(COVERAGE_SEED) \
	    --sample $(COVERAGE_SAMPLE) --output $(COVERAGE_TABLE)/sites.txt
	$(call coverage_bist_bench,$(COVERAGE_TABLE),$(COVERAGE_TOP_NETLIST))
	$(call coverage_pattern_bench,$(COVERAGE_TABLE),$(COVERAGE_TOP_NETLIST))
	@$(COVERAGE_PINS) runs $(COVERAGE_TABLE)/sites.txt --bench bist --bench pattern --mode $(COVERAGE_MODE) \
	    $(if $(COVERAGE_ONLY),--only '$(COVERAGE_ONLY)') --output $(COVERAGE_TABLE)/runs.txt
	+@$(call coverage_runs,$(COVERAGE_TABLE))
	@$(COVERAGE_PINS) table $(COVERAGE_TABLE)/sites.txt $(COVERAGE_TABLE) --output $(COVERAGE_SIM)/table.rst \
	    --csv $(COVERAGE_SIM)/table.csv --mode $(COVERAGE_MODE) --describe "$(COVERAGE_DESCRIBE)"

# Our judges on fabricated logs and hand-made netlists, each of which must see the failure
.PHONY: coverage-test coverage-broken
coverage-test:
	python3 -m unittest discover -s eco/coverage -p 'test_*.py'

coverage-broken:
	@rm -rf $(COVERAGE_SIM)/judge_broken
	@python3 eco/coverage/test_macro_pins.py fabricate $(COVERAGE_SIM)/judge_broken
	@for judge in table strobe-table high-table; do \
	    if $(COVERAGE_PINS) $$judge $(COVERAGE_SIM)/judge_broken/sites.txt $(COVERAGE_SIM)/judge_broken \
	        --output $(COVERAGE_SIM)/judge_broken/$$judge.txt \
	        $$( [ $$judge = table ] && echo --csv $(COVERAGE_SIM)/judge_broken/table.csv ) \
	        > $(COVERAGE_SIM)/judge_broken/$$judge.log; \
	    then echo "$@: $$judge accepted the fabricated logs"; exit 1; \
	    else echo "$@: $$judge failed on the fabricated logs, as it must"; \
	        tail -1 $(COVERAGE_SIM)/judge_broken/$$judge.log; fi; \
	done

clean::
	rm -rf $(COVERAGE_SIM)
