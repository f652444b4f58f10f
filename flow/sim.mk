# Gate-level simulations of both netlists: scan flush, four-state reset and power cycle. Each *-broken target
# runs the same bench on a netlist with one planted fault and must fail.

SIM ?= build/sim
CORE_NETLIST ?= build/core/final.v
TOP_NETLIST ?= build/top/final.v
PDK_ROOT ?= /opt/pdk
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAMS := $(SIM_KIT)/sg13g2_sram/verilog
SIM_TOOL := python3 scripts/sim/netlist.py

# Cell models with a clock-to-Q delay
# The kit's registers switch in zero time, so a register behind a clock gate or clock buffer sees its
# neighbour's new value at the same edge and scan shifts lose bits. We give every Q and Q_N 0.1 ns in a
# copy under build/ (nothing of the kit enters the repository).
$(SIM)/sg13g2_stdcell.v: $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
	    -e 's/buf (Q_N, int_fwire_IQN);/buf #(0.1) (Q_N, int_fwire_IQN);/' $< > $@
	grep -q 'buf #(0.1) (Q, int_fwire_IQ)' $@

SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM)/sg13g2_stdcell.v \
    $(SIM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SIM_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SIM_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v

# One run: $(1) name, $(2) bench, $(3) top netlist, $(4) partition netlist, $(5) plusargs.
# The kit's specify blocks give one Icarus "sorry" a cell, which we keep out of the terminal.
define sim_run
	@mkdir -p $(SIM)/$(1)
	@echo "$(1): $(3) $(4)"
	@for netlist in $(3) $(4); do test -f $$netlist || { echo "$(1): no $$netlist"; exit 1; }; done
	@$(SIM_TOOL) check $(3) $(4)
	@$(SIM_TOOL) probes $(3) $(SIM)/$(1)/macro_probes.svh
	@$(SIM_TOOL) state $(4) $(SIM)/$(1)/partition_state.svh
	@iverilog -g2012 -o $(SIM)/$(1)/bench.vvp -s $(basename $(notdir $(2))) -I $(SIM)/$(1) \
	    rtl/cbe_pkg.sv $(2) $(SIM_MODELS) $(3) $(4) > $(SIM)/$(1)/compile.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(SIM)/$(1)/compile.log | tail -20; exit 1; }
	@/usr/bin/time -f "$(1) %e s" -o $(SIM)/$(1)/runtime.txt vvp -n $(SIM)/$(1)/bench.vvp $(5) \
	    > $(SIM)/$(1)/sim.log 2>&1; tail -20 $(SIM)/$(1)/sim.log | grep -v '^SIM-\|finish called'; \
	    grep '^SIM-' $(SIM)/$(1)/sim.log || echo "$(1): no verdict, see $(SIM)/$(1)/sim.log"; cat $(SIM)/$(1)/runtime.txt
	@grep -q '^SIM-[A-Z]* PASS' $(SIM)/$(1)/sim.log
endef

.PHONY: sim sim-scan sim-reset sim-power sim-scan-broken sim-reset-broken sim-power-broken sim-power-write-broken \
    sim-place-netlists
sim: sim-scan sim-reset sim-power

# Scan flush
sim-scan: $(SIM)/sg13g2_stdcell.v
	$(call sim_run,scan,scripts/sim/cbe_scan_tb.sv,$(TOP_NETLIST),$(CORE_NETLIST),\
	    +scan_flops=$$($(SIM_TOOL) count $(TOP_NETLIST) $(CORE_NETLIST)))

sim-scan-broken: $(SIM)/sg13g2_stdcell.v
	@mkdir -p $(SIM)/scan_broken
	$(SIM_TOOL) break scan $(CORE_NETLIST) $(SIM)/scan_broken/core.v
	$(call sim_run,scan_broken,scripts/sim/cbe_scan_tb.sv,$(TOP_NETLIST),$(SIM)/scan_broken/core.v,\
	    +scan_flops=$$($(SIM_TOOL) count $(TOP_NETLIST) $(CORE_NETLIST)))

# Four-state reset
sim-reset: $(SIM)/sg13g2_stdcell.v
	$(call sim_run,reset,scripts/sim/cbe_reset_tb.sv,$(TOP_NETLIST),$(CORE_NETLIST),)

# The output FIFO's first valid flag, which only a written byte would set
SIM_RESET_FAULT ?= \u_output.entry_full[0]_reg
sim-reset-broken: $(SIM)/sg13g2_stdcell.v
	@mkdir -p $(SIM)/reset_broken
	$(SIM_TOOL) break reset $(CORE_NETLIST) $(SIM)/reset_broken/core.v --instance '$(SIM_RESET_FAULT)'
	$(call sim_run,reset_broken,scripts/sim/cbe_reset_tb.sv,$(TOP_NETLIST),$(SIM)/reset_broken/core.v,)

# Power cycle
# The stimulus and the model's masks for every cut point the bench may see are written at build time.
SIM_POWER_DATA := $(SIM)/power_stimulus
SIM_POWER_ARGS ?=
$(SIM_POWER_DATA)/power_stimulus.svh: model/gen_power.py model/gen_cases.py model/cbe_model.py rtl/cbe_pkg.sv
	python3 model/gen_power.py --directory $(SIM_POWER_DATA)

# One power run: $(1) name, $(2) top netlist, $(3) partition netlist
define sim_power_run
	@mkdir -p $(SIM)/$(1)
	cp $(SIM_POWER_DATA)/power_stimulus.svh $(SIM)/$(1)/
	$(SIM_TOOL) inputs $(2) $(SIM)/$(1)/macro_inputs.svh
	$(SIM_TOOL) nets $(3) $(SIM)/$(1)/partition_nets.svh
	$(call sim_run,$(1),scripts/sim/cbe_power_tb.sv,$(2),$(3),+power_data=$(SIM_POWER_DATA) $(SIM_POWER_ARGS))
endef

sim-power: $(SIM)/sg13g2_stdcell.v $(SIM_POWER_DATA)/power_stimulus.svh
	$(call sim_power_run,power,$(TOP_NETLIST),$(CORE_NETLIST))

# The clamp on m_axis_mask_tvalid
SIM_CLAMP_FAULT ?= \u_clamp_mask.g_bit[0].u_gate
sim-power-broken: $(SIM)/sg13g2_stdcell.v $(SIM_POWER_DATA)/power_stimulus.svh
	@mkdir -p $(SIM)/power_broken
	$(SIM_TOOL) break clamp $(TOP_NETLIST) $(SIM)/power_broken/top.v --instance '$(SIM_CLAMP_FAULT)'
	$(call sim_power_run,power_broken,$(SIM)/power_broken/top.v,$(CORE_NETLIST))

# A write while off: count macro A enabled for writing while isolated, with address and data 0, so the list of
# cell 0 is emptied
SIM_WRITE_FAULT ?= \u_count_a.u_macro
sim-power-write-broken: $(SIM)/sg13g2_stdcell.v $(SIM_POWER_DATA)/power_stimulus.svh
	@mkdir -p $(SIM)/power_write_broken
	$(SIM_TOOL) break write $(TOP_NETLIST) $(SIM)/power_write_broken/top.v --instance '$(SIM_WRITE_FAULT)'
	$(call sim_power_run,power_write_broken,$(SIM)/power_write_broken/top.v,$(CORE_NETLIST))

# Memory BIST, commanded and read back over the ring
.PHONY: sim-bist sim-bist-broken
sim-bist: $(SIM)/sg13g2_stdcell.v
	@mkdir -p $(SIM)/bist
	@$(SIM_TOOL) bist $(TOP_NETLIST) $(SIM)/bist/macro_bist.svh
	$(call sim_run,bist,scripts/sim/cbe_bist_tb.sv,$(TOP_NETLIST),$(CORE_NETLIST),)

# Bit 17 of codeword macro A2's read data, held at 0. SIM_BIST_FAULT_NET holds a net of the top at 0 instead.
SIM_BIST_FAULT ?= \u_code_a[2].u_macro
SIM_BIST_FAULT_BIT ?= 17
SIM_BIST_FAULT_NET ?=
sim-bist-broken: $(SIM)/sg13g2_stdcell.v
	@mkdir -p $(SIM)/bist_broken
	$(SIM_TOOL) bist $(TOP_NETLIST) $(SIM)/bist_broken/macro_bist.svh $(if $(SIM_BIST_FAULT_NET),\
	    --net '$(SIM_BIST_FAULT_NET)',--instance '$(SIM_BIST_FAULT)' --bit $(SIM_BIST_FAULT_BIT))
	$(call sim_run,bist_broken,scripts/sim/cbe_bist_tb.sv,$(TOP_NETLIST),$(CORE_NETLIST),)

# Netlists of the placed databases, to run the benches before the final netlists exist:
# make sim CORE_NETLIST=build/sim/core_place.v TOP_NETLIST=build/sim/top_place.v
sim-place-netlists:
	@mkdir -p $(SIM)
	env SIM_DATABASE=build/core/4_place.odb SIM_NETLIST=$(SIM)/core_place.v \
	    openroad -no_init -threads 4 -exit scripts/sim/write_netlist.tcl > $(SIM)/core_place.log 2>&1
	env SIM_DATABASE=build/top/place.odb SIM_NETLIST=$(SIM)/top_place.v \
	    openroad -no_init -threads 4 -exit scripts/sim/write_netlist.tcl > $(SIM)/top_place.log 2>&1

clean::
	rm -rf $(SIM)
