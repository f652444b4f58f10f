# cbe_top, the always-on top level, with the partition cbe_core as a hardened block. The partition's
# abstract and Liberty views come from the partition flow in $(TOP_CORE_DIR).

TOP ?= build/top
TOP_RTL ?= rtl
TOP_CORE_DIR ?= build/core
TOP_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TOP_CORE_VIEWS := $(TOP_CORE_DIR)/cbe_core.lef $(foreach corner,$(TOP_CORNERS),$(TOP_CORE_DIR)/cbe_core_$(corner).lib)
TOP_COMMON := flow/top/setup.tcl flow/geometry.tcl flow/common/corners.tcl flow/common/rc.tcl flow/top/rc.tcl flow/top/crossings.tcl
TOP_TIME := $(TOP)/reports/runtime.txt
TOP_ENV := env TOP_BUILD=$(TOP) TOP_RTL=$(TOP_RTL) CORE_VIEWS=$(TOP_CORE_DIR)

# The main Makefile defines these. They are repeated here so that the file also runs alone with make -f.
OPENROAD ?= openroad -no_init -threads 4 -exit
ROUTE_OPENROAD ?= openroad -no_init -threads 8 -exit
YOSYS ?= yosys -q
ifeq ($(origin run),undefined)
define run
	@mkdir -p $(dir $(3)) $(dir $(4))
	@echo "$(1)"
	@/usr/bin/time -a -o $(4) -f "$(1) %e s" $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef
endif

$(TOP)/synth.v: flow/top/synth.tcl $(wildcard $(TOP_RTL)/*.sv)
	$(call run,top synth,$(TOP_ENV) $(YOSYS) -l $(TOP)/logs/synth.log -c $<,$(TOP)/logs/synth.out,$(TOP_TIME))

# The partition's abstract with its blockages clipped to its outline, so that its pins can be reached.
# The metal that really lies outside the outline comes from the partition's GDS.
$(TOP)/cbe_core.lef: flow/top/core_abstract.py $(TOP_CORE_DIR)/cbe_core.lef $(TOP_CORE_DIR)/final.gds
	$(call run,top partition abstract,klayout -b -r $< -rd lef_in=$(TOP_CORE_DIR)/cbe_core.lef \
	    -rd gds=$(TOP_CORE_DIR)/final.gds -rd lef_out=$@,$(TOP)/logs/core_abstract.log,$(TOP_TIME))

$(TOP)/floorplan.odb: flow/top/floorplan.tcl $(TOP)/synth.v $(TOP)/cbe_core.lef $(TOP_CORE_VIEWS) $(TOP_COMMON)
	$(call run,top floorplan,$(TOP_ENV) $(OPENROAD) $<,$(TOP)/logs/floorplan.log,$(TOP_TIME))

$(TOP)/scan.odb: flow/top/scan.tcl $(TOP)/floorplan.odb constraints/cbe_top_func.sdc $(TOP_COMMON)
	$(call run,top scan,$(TOP_ENV) $(OPENROAD) $<,$(TOP)/logs/scan.log,$(TOP_TIME))

$(TOP)/pdn.odb: flow/top/pdn.tcl flow/top/feed_points.tcl $(TOP)/scan.odb $(TOP_COMMON)
	$(call run,top pdn,$(TOP_ENV) $(OPENROAD) $<,$(TOP)/logs/pdn.log,$(TOP_TIME))

# Placement also writes the timing report, the IR-drop estimate and the layout picture.
$(TOP)/place.odb: flow/top/place.tcl flow/top/trees.tcl $(TOP)/pdn.odb flow/top/feed_points.tcl flow/top/layout_image.py \
    constraints/cbe_top_func.sdc $(TOP_COMMON)
	$(call run,top placement,$(TOP_ENV) $(OPENROAD) $<,$(TOP)/logs/place.log,$(TOP_TIME))

TOP_TIMING := flow/top/timing_report.tcl constraints/cbe_top_func.sdc

$(TOP)/cts.odb: flow/top/cts.tcl $(TOP)/place.odb $(TOP_TIMING) $(TOP_COMMON)
	$(call run,top clock tree,$(TOP_ENV) $(OPENROAD) $<,$(TOP)/logs/cts.log,$(TOP_TIME))

$(TOP)/global_route.odb: flow/top/global_route.tcl $(TOP)/cts.odb $(TOP_TIMING) $(TOP_COMMON)
	$(call run,top global route,$(TOP_ENV) $(OPENROAD) $<,$(TOP)/logs/global_route.log,$(TOP_TIME))

# Detailed routing writes the pre-ECO database and its parasitics, which the ECO reads.
TOP_ROUTE_SPEF := $(foreach corner,$(TOP_CORNERS),$(TOP)/route_$(corner).spef)
$(TOP)/route.odb $(TOP_ROUTE_SPEF) &: flow/top/detail_route.tcl flow/top/views.tcl $(TOP)/global_route.odb \
    $(TOP_TIMING) $(TOP_COMMON)
	$(call run,top detailed route,$(TOP_ENV) $(ROUTE_OPENROAD) $<,$(TOP)/logs/detail_route.log,$(TOP_TIME))

# The ECO's output is the final layout.
TOP_FINAL_SPEF := $(foreach corner,$(TOP_CORNERS),$(TOP)/final_$(corner).spef)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP_FINAL_SPEF) &: flow/top/eco.tcl flow/top/views.tcl flow/core/keep_tree.tcl scripts/check_pins.py \
    $(TOP)/route.odb $(TOP_ROUTE_SPEF) $(TOP_TIMING) $(TOP_COMMON)
	$(call run,top eco,$(TOP_ENV) $(ROUTE_OPENROAD) $<,$(TOP)/logs/eco.log,$(TOP_TIME))

# GDS
# The partition's GDS is a prerequisite, so make builds it first. A development build can set
# TOP_CORE_GDS empty, and the stream then leaves the partition's cell empty and says so.
TOP_CORE_GDS ?= $(TOP_CORE_DIR)/final.gds
TOP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACRO_LEFS := $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(TOP_CORE_DIR)/cbe_core.lef
TOP_MACRO_GDS := $(TOP_SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
    $(TOP_SRAM_DIR)/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds $(TOP_CORE_GDS)
TOP_EMPTY_CELLS := $(if $(TOP_CORE_GDS),,cbe_core)
$(TOP)/final.gds: flow/common/stream.py $(TOP)/final.def $(TOP_MACRO_LEFS) $(TOP_MACRO_GDS)
	$(if $(TOP_CORE_GDS),,@echo "top gds: no partition GDS, so this is a development build")
	$(call run,top gds,klayout -b -r $< -rd design=cbe_top -rd def_file=$(TOP)/final.def \
	    -rd tech_lef=$(PLATFORM)/lef/sg13g2_tech.lef \
	    -rd lefs="$(PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS)" \
	    -rd gds_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(TOP_MACRO_GDS)" \
	    -rd layer_map=$(PLATFORM)/sg13g2.map -rd empty_cells="$(TOP_EMPTY_CELLS)" \
	    -rd allow_empty='RM_IHPSG13_1P_BITKIT_.*' -rd gds_file=$@,$(TOP)/logs/gds.log,$(TOP_TIME))

# Every port reached by its net's wiring
$(TOP)/reports/pins.txt: scripts/check_pins.py $(TOP)/final.def
	@mkdir -p $(dir $@)
	python3 $< $(TOP)/final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; cat $@

# Picture of the routed top, from the final DEF
$(TOP)/reports/final.png: flow/top/layout_image.py $(TOP)/final.def $(TOP_MACRO_LEFS)
	$(call run,top image,klayout -zz -r $< -rd def=$(TOP)/final.def \
	    -rd lefs="$(abspath $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS))" \
	    -rd image=$@,$(TOP)/logs/image.log,$(TOP_TIME))

.PHONY: top top-synth top-floorplan top-scan top-pdn top-place top-cts top-global-route top-route top-eco \
    top-gds top-image top-pins
top: top-pins top-gds top-image
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-image: $(TOP)/reports/final.png
top-pins: $(TOP)/reports/pins.txt

clean::
	rm -rf $(TOP)
