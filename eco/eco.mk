# Release 1.1, the timing ECO on the routed databases of release 1.0
# Each level is timed on parasitics extracted as sign-off extracts them, at every corner, with the kit's
# cell views, and repaired by sizing and buffering in up to three rounds. The partition comes first, and
# its views for the top are written from its ECO database.

ECO ?= build/eco
ECO_CORE := $(ECO)/core
ECO_TOP := $(ECO)/top
ECO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_EXTRACT := $(OPENROAD) eco/extract.tcl

# Partition parasitics of release 1.0
ECO_CORE_START_SPEF := $(foreach corner,$(ECO_CORNERS),$(ECO_CORE)/start_$(corner).spef)
$(ECO_CORE_START_SPEF) &: eco/extract.tcl flow/top/views.tcl $(CORE)/final.odb
	$(call run,eco partition extraction,env ECO_DB=$(CORE)/final.odb ECO_SPEF=$(ECO_CORE)/start $(ECO_EXTRACT),$(ECO_CORE)/logs/start_extract.log,$(ECO_CORE)/runtime.txt)

# Up to three rounds: $(1) level, $(2) folder, $(3) start database, $(4) start parasitics, $(5) script,
# $(6) environment
define eco_rounds
	@mkdir -p $(2)/logs $(2)/reports
	@rm -f $(2)/round_*.odb $(2)/round_*.spef $(2)/reports/round_*
	@database=$(3); spef=$(4); \
	for round in 1 2 3; do \
	    echo "eco $(1) round $$round"; \
	    output=$(2)/round_$$round.odb; \
	    /usr/bin/time -a -o $(2)/runtime.txt -f "eco $(1) round $$round %e s" $(6) ECO_ROUND=$$round \
	        ECO_DB=$$database ECO_SPEF=$$spef ECO_OUT=$$output ECO_REPORTS=$(2)/reports $(ROUTE_OPENROAD) $(5) \
	        > $(2)/logs/round_$$round.log 2>&1 || { tail -30 $(2)/logs/round_$$round.log; exit 1; }; \
	    [ -f $$output ] || break; \
	    env ECO_DB=$$output ECO_SPEF=$(2)/round_$$round $(ECO_EXTRACT) \
	        > $(2)/logs/round_extract_$$round.log 2>&1 || { tail -30 $(2)/logs/round_extract_$$round.log; exit 1; }; \
	    database=$$output; spef=$(2)/round_$$round; \
	done; \
	cp $$database $@
endef

# Partition rounds
# Each round is judged on the extraction of the round before it. A round that changes nothing writes no
# database, and the last database written is the stage's result.
ECO_CORE_SCRIPTS := eco/core_round.tcl eco/common.tcl eco/extract.tcl flow/core/keep_tree.tcl \
    constraints/cbe_core_func.sdc flow/common/corners.tcl flow/common/rc.tcl
$(ECO_CORE)/eco.odb: $(ECO_CORE_SCRIPTS) $(CORE)/final.odb $(ECO_CORE_START_SPEF)
	$(call eco_rounds,partition,$(ECO_CORE),$(CORE)/final.odb,$(ECO_CORE)/start,eco/core_round.tcl,env)

# Final database, netlist and parasitics, and the timing they give
ECO_CORE_FINAL_SPEF := $(foreach corner,$(ECO_CORNERS),$(ECO_CORE)/final_$(corner).spef)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: eco/write_views.tcl $(ECO_CORE)/eco.odb
	$(call run,eco partition final,env ECO_DB=$(ECO_CORE)/eco.odb ECO_STEM=$(ECO_CORE)/final $(OPENROAD) $<,$(ECO_CORE)/logs/final.log,$(ECO_CORE)/runtime.txt)

$(ECO_CORE_FINAL_SPEF) &: eco/extract.tcl flow/top/views.tcl $(ECO_CORE)/final.odb
	$(call run,eco partition final extraction,env ECO_DB=$(ECO_CORE)/final.odb ECO_SPEF=$(ECO_CORE)/final $(ECO_EXTRACT),$(ECO_CORE)/logs/final_extract.log,$(ECO_CORE)/runtime.txt)

$(ECO_CORE)/reports/round_final_before.txt: $(ECO_CORE_SCRIPTS) $(ECO_CORE)/final.odb $(ECO_CORE_FINAL_SPEF)
	@rm -f $@
	$(call run,eco partition timing,env ECO_ROUND=final ECO_DB=$(ECO_CORE)/final.odb ECO_SPEF=$(ECO_CORE)/final \
	    ECO_REPORTS=$(ECO_CORE)/reports $(OPENROAD) eco/core_round.tcl,$(ECO_CORE)/logs/timing.log,$(ECO_CORE)/runtime.txt)
	@head -5 $@

$(ECO_CORE)/reports/pins.txt: scripts/check_pins.py $(ECO_CORE)/final.def
	@mkdir -p $(dir $@)
	python3 $< $(ECO_CORE)/final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; cat $@

$(ECO_CORE)/final.gds: flow/common/stream.py $(ECO_CORE)/final.def
	$(call run,eco partition gds,klayout -zz -r $< -rd design=cbe_core -rd def_file=$(ECO_CORE)/final.def -rd gds_file=$@ \
	    -rd tech_lef=$(PLATFORM)/lef/sg13g2_tech.lef -rd lefs="$(PLATFORM)/lef/sg13g2_stdcell.lef" \
	    -rd gds_files="$(PLATFORM)/gds/sg13g2_stdcell.gds" -rd layer_map=$(PLATFORM)/sg13g2.map,$(ECO_CORE)/logs/gds.log,$(ECO_CORE)/runtime.txt)

# Partition views for the top, one session a corner; the slow session also writes the LEF.
ECO_CORE_VIEW_INPUTS := eco/core_views.tcl $(ECO_CORE)/final.odb constraints/cbe_core_func.sdc
$(ECO_CORE)/cbe_core_slow_1p08V_125C.lib $(ECO_CORE)/cbe_core.lef &: $(ECO_CORE_VIEW_INPUTS) $(ECO_CORE)/final_slow_1p08V_125C.spef
	$(call run,eco partition views slow_1p08V_125C,env ECO_CORNER=slow_1p08V_125C ECO_WRITE_LEF=1 ECO_BUILD=$(ECO_CORE) \
	    $(OPENROAD) $<,$(ECO_CORE)/logs/views_slow_1p08V_125C.log,$(ECO_CORE)/runtime.txt)

$(ECO_CORE)/cbe_core_%.lib: $(ECO_CORE_VIEW_INPUTS) $(ECO_CORE)/final_%.spef
	$(call run,eco partition views $*,env ECO_CORNER=$* ECO_WRITE_LEF=0 ECO_BUILD=$(ECO_CORE) \
	    $(OPENROAD) $<,$(ECO_CORE)/logs/views_$*.log,$(ECO_CORE)/runtime.txt)

ECO_CORE_VIEWS := $(ECO_CORE)/cbe_core.lef $(foreach corner,$(ECO_CORNERS),$(ECO_CORE)/cbe_core_$(corner).lib)

.PHONY: eco eco-core eco-top
eco: eco-core eco-top
eco-core: $(ECO_CORE)/reports/pins.txt $(ECO_CORE)/final.gds $(ECO_CORE)/reports/round_final_before.txt $(ECO_CORE_VIEWS)

# Top
# The top is laid out on a copy of the partition's ECO abstract whose blockages end at the outline, as
# in release 1.0, and its rounds time the partition through the ECO's views.
$(ECO_TOP)/cbe_core.lef: flow/top/core_abstract.py $(ECO_CORE)/cbe_core.lef $(ECO_CORE)/final.gds
	$(call run,eco top partition abstract,klayout -b -r $< -rd lef_in=$(ECO_CORE)/cbe_core.lef \
	    -rd gds=$(ECO_CORE)/final.gds -rd lef_out=$@,$(ECO_TOP)/logs/core_abstract.log,$(ECO_TOP)/runtime.txt)

ECO_TOP_ENV := env TOP_BUILD=$(ECO_TOP) CORE_VIEWS=$(ECO_CORE)
ECO_TOP_SCRIPTS := eco/top_round.tcl eco/common.tcl eco/extract.tcl flow/core/keep_tree.tcl flow/top/setup.tcl \
    flow/top/rc.tcl flow/top/crossings.tcl constraints/cbe_top_func.sdc flow/common/corners.tcl flow/common/rc.tcl
ECO_TOP_START_SPEF := $(foreach corner,$(ECO_CORNERS),$(TOP)/final_$(corner).spef)
$(ECO_TOP)/eco.odb: $(ECO_TOP_SCRIPTS) $(TOP)/final.odb $(ECO_TOP_START_SPEF) $(ECO_CORE_VIEWS)
	$(call eco_rounds,top,$(ECO_TOP),$(TOP)/final.odb,$(TOP)/final,eco/top_round.tcl,$(ECO_TOP_ENV))

# Final database, DEF, netlist and parasitics, and the timing they give
ECO_TOP_FINAL_SPEF := $(foreach corner,$(ECO_CORNERS),$(ECO_TOP)/final_$(corner).spef)
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP_FINAL_SPEF) &: eco/top_final.tcl flow/top/views.tcl $(ECO_TOP)/eco.odb
	$(call run,eco top final,$(ECO_TOP_ENV) ECO_DB=$(ECO_TOP)/eco.odb $(OPENROAD) $<,$(ECO_TOP)/logs/final.log,$(ECO_TOP)/runtime.txt)

$(ECO_TOP)/reports/round_final_before.txt: $(ECO_TOP_SCRIPTS) $(ECO_TOP)/final.odb $(ECO_TOP_FINAL_SPEF) $(ECO_CORE_VIEWS)
	@rm -f $@
	$(call run,eco top timing,$(ECO_TOP_ENV) ECO_ROUND=final ECO_DB=$(ECO_TOP)/final.odb ECO_SPEF=$(ECO_TOP)/final \
	    ECO_REPORTS=$(ECO_TOP)/reports $(OPENROAD) eco/top_round.tcl,$(ECO_TOP)/logs/timing.log,$(ECO_TOP)/runtime.txt)
	@head -5 $@

$(ECO_TOP)/reports/pins.txt: scripts/check_pins.py $(ECO_TOP)/final.def
	@mkdir -p $(dir $@)
	python3 $< $(ECO_TOP)/final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; cat $@

ECO_TOP_MACRO_LEFS := $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(ECO_CORE)/cbe_core.lef
ECO_TOP_MACRO_GDS := $(TOP_SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
    $(TOP_SRAM_DIR)/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds $(ECO_CORE)/final.gds
$(ECO_TOP)/final.gds: flow/common/stream.py $(ECO_TOP)/final.def $(ECO_TOP_MACRO_LEFS) $(ECO_TOP_MACRO_GDS)
	$(call run,eco top gds,klayout -b -r $< -rd design=cbe_top -rd def_file=$(ECO_TOP)/final.def \
	    -rd tech_lef=$(PLATFORM)/lef/sg13g2_tech.lef \
	    -rd lefs="$(PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_TOP_MACRO_LEFS)" \
	    -rd gds_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ECO_TOP_MACRO_GDS)" \
	    -rd layer_map=$(PLATFORM)/sg13g2.map -rd empty_cells="" \
	    -rd allow_empty='RM_IHPSG13_1P_BITKIT_.*' -rd gds_file=$@,$(ECO_TOP)/logs/gds.log,$(ECO_TOP)/runtime.txt)

$(ECO_TOP)/reports/final.png: flow/top/layout_image.py $(ECO_TOP)/final.def $(ECO_TOP_MACRO_LEFS)
	$(call run,eco top image,klayout -zz -r $< -rd def=$(ECO_TOP)/final.def \
	    -rd lefs="$(abspath $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_TOP_MACRO_LEFS))" \
	    -rd image=$@,$(ECO_TOP)/logs/image.log,$(ECO_TOP)/runtime.txt)

eco-top: $(ECO_TOP)/reports/pins.txt $(ECO_TOP)/final.gds $(ECO_TOP)/reports/round_final_before.txt \
    $(ECO_TOP)/cbe_core.lef $(ECO_TOP)/reports/final.png

clean::
	rm -rf $(ECO)
