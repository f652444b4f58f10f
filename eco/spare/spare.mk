# Release 1.3, base layers: spare cells in the routed partition of release 1.1 and the routed top of 1.2
# The partition's views for the top are written again from its database with spares, and the top's
# timing and stream read them.

SPARE ?= build/spare
SPARE_CORE := $(SPARE)/core
SPARE_TOP := $(SPARE)/top
SPARE_SCRIPTS := eco/spare/insert.tcl eco/spare/plan.tcl eco/common.tcl

# Partition
$(SPARE_CORE)/spared.odb: $(SPARE_SCRIPTS) $(ECO_CORE)/final.odb
	$(call run,spare partition insertion,env SPARE_LEVEL=core SPARE_START=$(ECO_CORE)/final.odb SPARE_OUT=$@ \
	    SPARE_REPORTS=$(SPARE_CORE)/reports $(ROUTE_OPENROAD) $<,$(SPARE_CORE)/logs/insert.log,$(SPARE_CORE)/runtime.txt)

$(SPARE_CORE)/final.odb $(SPARE_CORE)/final.def $(SPARE_CORE)/final.v &: eco/write_views.tcl $(SPARE_CORE)/spared.odb
	$(call run,spare partition final,env ECO_DB=$(SPARE_CORE)/spared.odb ECO_STEM=$(SPARE_CORE)/final $(OPENROAD) $<,$(SPARE_CORE)/logs/final.log,$(SPARE_CORE)/runtime.txt)

SPARE_CORE_FINAL_SPEF := $(foreach corner,$(ECO_CORNERS),$(SPARE_CORE)/final_$(corner).spef)
$(SPARE_CORE_FINAL_SPEF) &: eco/extract.tcl flow/top/views.tcl $(SPARE_CORE)/final.odb
	$(call run,spare partition extraction,env ECO_DB=$(SPARE_CORE)/final.odb ECO_SPEF=$(SPARE_CORE)/final $(ECO_EXTRACT),$(SPARE_CORE)/logs/final_extract.log,$(SPARE_CORE)/runtime.txt)

$(SPARE_CORE)/reports/round_final_before.txt: $(ECO_CORE_SCRIPTS) $(SPARE_CORE)/final.odb $(SPARE_CORE_FINAL_SPEF)
	@rm -f $@
	$(call run,spare partition timing,env ECO_ROUND=final ECO_DB=$(SPARE_CORE)/final.odb ECO_SPEF=$(SPARE_CORE)/final \
	    ECO_REPORTS=$(SPARE_CORE)/reports $(OPENROAD) eco/core_round.tcl,$(SPARE_CORE)/logs/timing.log,$(SPARE_CORE)/runtime.txt)
	@head -5 $@

$(SPARE_CORE)/reports/pins.txt: scripts/check_pins.py $(SPARE_CORE)/final.def
	@mkdir -p $(dir $@)
	python3 $< $(SPARE_CORE)/final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; cat $@

$(SPARE_CORE)/final.gds: flow/common/stream.py $(SPARE_CORE)/final.def
	$(call run,spare partition gds,klayout -zz -r $< -rd design=cbe_core -rd def_file=$(SPARE_CORE)/final.def -rd gds_file=$@ \
	    -rd tech_lef=$(PLATFORM)/lef/sg13g2_tech.lef -rd lefs="$(PLATFORM)/lef/sg13g2_stdcell.lef" \
	    -rd gds_files="$(PLATFORM)/gds/sg13g2_stdcell.gds" -rd layer_map=$(PLATFORM)/sg13g2.map,$(SPARE_CORE)/logs/gds.log,$(SPARE_CORE)/runtime.txt)

# Views for the top, one session a corner; the slow session also writes the LEF.
SPARE_CORE_VIEW_INPUTS := eco/core_views.tcl $(SPARE_CORE)/final.odb constraints/cbe_core_func.sdc
$(SPARE_CORE)/cbe_core_slow_1p08V_125C.lib $(SPARE_CORE)/cbe_core.lef &: $(SPARE_CORE_VIEW_INPUTS) $(SPARE_CORE)/final_slow_1p08V_125C.spef
	$(call run,spare partition views slow_1p08V_125C,env ECO_CORNER=slow_1p08V_125C ECO_WRITE_LEF=1 ECO_BUILD=$(SPARE_CORE) \
	    $(OPENROAD) $<,$(SPARE_CORE)/logs/views_slow_1p08V_125C.log,$(SPARE_CORE)/runtime.txt)

$(SPARE_CORE)/cbe_core_%.lib: $(SPARE_CORE_VIEW_INPUTS) $(SPARE_CORE)/final_%.spef
	$(call run,spare partition views $*,env ECO_CORNER=$* ECO_WRITE_LEF=0 ECO_BUILD=$(SPARE_CORE) \
	    $(OPENROAD) $<,$(SPARE_CORE)/logs/views_$*.log,$(SPARE_CORE)/runtime.txt)

SPARE_CORE_VIEWS := $(SPARE_CORE)/cbe_core.lef $(foreach corner,$(ECO_CORNERS),$(SPARE_CORE)/cbe_core_$(corner).lib)

$(SPARE_CORE)/reports/final.png: eco/spare/spares_image.py $(SPARE_CORE)/final.def
	$(call run,spare partition image,klayout -zz -r $< -rd def=$(SPARE_CORE)/final.def \
	    -rd lefs="$(abspath $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef)" \
	    -rd pattern='spare_*' -rd image=$@,$(SPARE_CORE)/logs/image.log,$(SPARE_CORE)/runtime.txt)

# Top
# The top keeps the partition's place and outline, so only its abstract's copy and stream change.
$(SPARE_TOP)/cbe_core.lef: flow/top/core_abstract.py $(SPARE_CORE)/cbe_core.lef $(SPARE_CORE)/final.gds
	$(call run,spare top partition abstract,klayout -b -r $< -rd lef_in=$(SPARE_CORE)/cbe_core.lef \
	    -rd gds=$(SPARE_CORE)/final.gds -rd lef_out=$@,$(SPARE_TOP)/logs/core_abstract.log,$(SPARE_TOP)/runtime.txt)

SPARE_TOP_ENV := env TOP_BUILD=$(SPARE_TOP) CORE_VIEWS=$(SPARE_CORE)
$(SPARE_TOP)/spared.odb: $(SPARE_SCRIPTS) $(BIST_TOP)/final.odb
	$(call run,spare top insertion,env SPARE_LEVEL=top SPARE_START=$(BIST_TOP)/final.odb SPARE_OUT=$@ \
	    SPARE_REPORTS=$(SPARE_TOP)/reports $(ROUTE_OPENROAD) $<,$(SPARE_TOP)/logs/insert.log,$(SPARE_TOP)/runtime.txt)

SPARE_TOP_FINAL_SPEF := $(foreach corner,$(ECO_CORNERS),$(SPARE_TOP)/final_$(corner).spef)
$(SPARE_TOP)/final.odb $(SPARE_TOP)/final.def $(SPARE_TOP)/final.v $(SPARE_TOP_FINAL_SPEF) &: eco/top_final.tcl flow/top/views.tcl $(SPARE_TOP)/spared.odb
	$(call run,spare top final,$(SPARE_TOP_ENV) ECO_DB=$(SPARE_TOP)/spared.odb $(OPENROAD) $<,$(SPARE_TOP)/logs/final.log,$(SPARE_TOP)/runtime.txt)

$(SPARE_TOP)/reports/round_final_before.txt: $(ECO_TOP_SCRIPTS) $(SPARE_TOP)/final.odb $(SPARE_TOP_FINAL_SPEF) $(SPARE_CORE_VIEWS)
	@rm -f $@
	$(call run,spare top timing,$(SPARE_TOP_ENV) ECO_ROUND=final ECO_DB=$(SPARE_TOP)/final.odb ECO_SPEF=$(SPARE_TOP)/final \
	    ECO_REPORTS=$(SPARE_TOP)/reports $(OPENROAD) eco/top_round.tcl,$(SPARE_TOP)/logs/timing.log,$(SPARE_TOP)/runtime.txt)
	@head -5 $@

$(SPARE_TOP)/reports/pins.txt: scripts/check_pins.py $(SPARE_TOP)/final.def
	@mkdir -p $(dir $@)
	python3 $< $(SPARE_TOP)/final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; cat $@

SPARE_TOP_MACRO_LEFS := $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(SPARE_CORE)/cbe_core.lef
SPARE_TOP_MACRO_GDS := $(TOP_SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
    $(TOP_SRAM_DIR)/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds $(SPARE_CORE)/final.gds

# $(1) stage, $(2) folder
define spare_top_stream
	$(call run,$(1) gds,klayout -b -r flow/common/stream.py -rd design=cbe_top -rd def_file=$(2)/final.def \
	    -rd tech_lef=$(PLATFORM)/lef/sg13g2_tech.lef \
	    -rd lefs="$(PLATFORM)/lef/sg13g2_stdcell.lef $(SPARE_TOP_MACRO_LEFS)" \
	    -rd gds_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SPARE_TOP_MACRO_GDS)" \
	    -rd layer_map=$(PLATFORM)/sg13g2.map -rd empty_cells="" \
	    -rd allow_empty='RM_IHPSG13_1P_BITKIT_.*' -rd gds_file=$(2)/final.gds,$(2)/logs/gds.log,$(2)/runtime.txt)
endef

define spare_top_image
	$(call run,$(1) image,klayout -zz -r eco/spare/spares_image.py -rd def=$(2)/final.def \
	    -rd lefs="$(abspath $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SPARE_TOP_MACRO_LEFS))" \
	    -rd pattern='spare_*' -rd image=$(2)/reports/final.png,$(2)/logs/image.log,$(2)/runtime.txt)
endef

$(SPARE_TOP)/final.gds: flow/common/stream.py $(SPARE_TOP)/final.def $(SPARE_TOP_MACRO_LEFS) $(SPARE_TOP_MACRO_GDS)
	$(call spare_top_stream,spare top,$(SPARE_TOP))

$(SPARE_TOP)/reports/final.png: eco/spare/spares_image.py $(SPARE_TOP)/final.def $(SPARE_TOP_MACRO_LEFS)
	$(call spare_top_image,spare top,$(SPARE_TOP))

# Routing that insertion changed, against the start databases
$(SPARE_CORE)/reports/masks.txt: eco/metal/masks.py $(ECO_CORE)/final.def $(SPARE_CORE)/final.def
	python3 $< $(ECO_CORE)/final.def $(SPARE_CORE)/final.def --lef $(PLATFORM)/lef/sg13g2_tech.lef --output $@ > /dev/null \
	    || { cat $@; exit 1; }
	@tail -3 $@

$(SPARE_TOP)/reports/masks.txt: eco/metal/masks.py $(BIST_TOP)/final.def $(SPARE_TOP)/final.def
	python3 $< $(BIST_TOP)/final.def $(SPARE_TOP)/final.def --lef $(PLATFORM)/lef/sg13g2_tech.lef --output $@ > /dev/null \
	    || { cat $@; exit 1; }
	@tail -3 $@

.PHONY: spare spare-core spare-top
spare: spare-core spare-top
spare-core: $(SPARE_CORE)/reports/pins.txt $(SPARE_CORE)/final.gds $(SPARE_CORE)/reports/round_final_before.txt \
    $(SPARE_CORE_VIEWS) $(SPARE_CORE)/reports/masks.txt
spare-top: $(SPARE_TOP)/reports/pins.txt $(SPARE_TOP)/final.gds $(SPARE_TOP)/reports/round_final_before.txt \
    $(SPARE_TOP)/cbe_core.lef $(SPARE_TOP)/reports/masks.txt

# Spare tables and checks, by eco/spare/spares.tcl: $(1) database, $(2) reports folder, $(3) level,
# $(4) supply, $(5) bound in um, as the specification gives them under Spare cells, and $(6) the list of
# spares in use, if any
spare_check = $(call run,spare check $(3) $(1),env SPARES_DB=$(1) SPARES_REPORTS=$(2) SPARES_LEVEL=$(3) \
    SPARES_SUPPLY=$(4) SPARES_DISTANCE=$(5) SPARES_PARTITION=u_core SPARES_IN_USE=$(6) \
    $(OPENROAD) eco/spare/spares.tcl,$(2)/spares.log,$(2)/spares_runtime.txt)

$(SPARE_CORE)/reports/spares.csv: eco/spare/spares.tcl $(SPARE_CORE)/final.odb
	$(call spare_check,$(SPARE_CORE)/final.odb,$(SPARE_CORE)/reports,core,VDD_SW,170)
	@grep '^SPARES ' $(SPARE_CORE)/reports/spares.log

$(SPARE_TOP)/reports/spares.csv: eco/spare/spares.tcl $(SPARE_TOP)/final.odb
	$(call spare_check,$(SPARE_TOP)/final.odb,$(SPARE_TOP)/reports,top,VDD_AON,480)
	@grep '^SPARES ' $(SPARE_TOP)/reports/spares.log

.PHONY: spare-check
spare-check: $(SPARE_CORE)/reports/spares.csv $(SPARE_TOP)/reports/spares.csv

clean::
	rm -rf $(SPARE)

# The committed copies of the spare tables, with the line that names their generator
.PHONY: spare-records
spare-records: $(SPARE_CORE)/reports/spares.csv $(SPARE_TOP)/reports/spares.csv
	@mkdir -p runs/spares
	for level in core top; do \
	    { echo "# Written by eco/spare/spares.tcl from build/spare/$$level/final.odb (make spare-check spare-records)"; \
	      cat $(SPARE)/$$level/reports/spares.csv; } > runs/spares/$$level.csv; \
	    cp $(SPARE)/$$level/reports/spares.rst runs/spares/$$level.rst; \
	done
