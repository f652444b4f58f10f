# Our own checks on the ECO databases of release 1.1
# Each target runs its 1.0 counterpart of flow/sta.mk or flow/sim.mk in a recursive make, with the
# inputs pointed at the ECO's results. With ECO_CORE and ECO_TOP at their defaults, make builds the ECO
# first. Pointed at other folders, a target only reads them, as the stand-ins of flow/sta.mk do.

ECO_CHECKS_HOME := $(or $(ECO),build/eco)
ECO_CORE ?= $(ECO_CHECKS_HOME)/core
ECO_TOP ?= $(ECO_CHECKS_HOME)/top
ECO_CHECKS_STA ?= $(ECO_CHECKS_HOME)/sta
ECO_CHECKS_SIM ?= $(ECO_CHECKS_HOME)/sim
ECO_CHECKS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# What each check reads
ECO_CHECKS_NETLISTS := $(ECO_CORE)/final.v $(ECO_TOP)/final.v
ECO_CHECKS_PARASITICS := $(ECO_CHECKS_NETLISTS) \
    $(foreach corner,$(ECO_CHECKS_CORNERS),$(ECO_CORE)/final_$(corner).spef $(ECO_TOP)/final_$(corner).spef)
ECO_CHECKS_LIBERTY := $(foreach corner,$(ECO_CHECKS_CORNERS),$(ECO_CORE)/cbe_core_$(corner).lib)
ECO_CHECKS_DATABASES := $(ECO_CORE)/final.odb $(ECO_TOP)/final.odb
ECO_CHECKS_INPUTS := $(ECO_CHECKS_PARASITICS) $(ECO_CHECKS_LIBERTY) $(ECO_CHECKS_DATABASES)

# Only files in the ECO's own folders are prerequisites here, so that its rules run first. The recursive
# make only reads what it times: with the ECO's files as prerequisites there, it ran the top's ECO rounds
# again although nothing they read had changed.
ECO_CHECKS_BUILT := $(filter $(ECO_CHECKS_HOME)/core $(ECO_CHECKS_HOME)/top,$(ECO_CORE) $(ECO_TOP))
eco_checks_needs = $(filter $(addsuffix /%,$(ECO_CHECKS_BUILT)),$(1))

# The recursive make and the variables of flow/sta.mk and flow/sim.mk. The recursive make also reads
# eco/eco.mk, whose rules write to ECO_CORE and ECO_TOP, so it gets their defaults back: a folder that a
# check only reads must never be a target of the ECO's rules there.
ECO_CHECKS_MAKE = $(MAKE) --no-print-directory ECO_CORE=$(ECO_CHECKS_HOME)/core ECO_TOP=$(ECO_CHECKS_HOME)/top
ECO_CHECKS_STA_VARIABLES := STA=$(ECO_CHECKS_STA) STA_INPUTS=final \
    CORE_NETLIST=$(ECO_CORE)/final.v TOP_NETLIST=$(ECO_TOP)/final.v \
    CORE_DATABASE=$(ECO_CORE)/final.odb TOP_DATABASE=$(ECO_TOP)/final.odb \
    $(foreach corner,$(ECO_CHECKS_CORNERS),CORE_SPEF_$(corner)=$(ECO_CORE)/final_$(corner).spef \
        TOP_SPEF_$(corner)=$(ECO_TOP)/final_$(corner).spef CORE_LIBERTY_$(corner)=$(ECO_CORE)/cbe_core_$(corner).lib) \
    'sta_needs=$$(filter-out $(ECO_CHECKS_INPUTS),$$(1))'
ECO_CHECKS_SIM_VARIABLES := SIM=$(ECO_CHECKS_SIM) CORE_NETLIST=$(ECO_CORE)/final.v TOP_NETLIST=$(ECO_TOP)/final.v

.PHONY: eco-checks eco-flat-timing eco-clock-report eco-utilization eco-sim-scan eco-sim-reset eco-sim-power eco-sim-bist
eco-flat-timing: $(call eco_checks_needs,$(ECO_CHECKS_PARASITICS))
	+$(ECO_CHECKS_MAKE) flat-timing $(ECO_CHECKS_STA_VARIABLES)

eco-clock-report: $(call eco_checks_needs,$(ECO_CHECKS_PARASITICS) $(ECO_CHECKS_LIBERTY))
	+$(ECO_CHECKS_MAKE) clock-report $(ECO_CHECKS_STA_VARIABLES)

eco-utilization: $(call eco_checks_needs,$(ECO_CHECKS_DATABASES))
	+$(ECO_CHECKS_MAKE) utilization $(ECO_CHECKS_STA_VARIABLES)

# The simulations read the netlists alone.
eco-sim-scan eco-sim-reset eco-sim-power eco-sim-bist: eco-%: $(call eco_checks_needs,$(ECO_CHECKS_NETLISTS))
	+$(ECO_CHECKS_MAKE) $* $(ECO_CHECKS_SIM_VARIABLES)

# All seven, one at a time, since the simulations share their cell models
.NOTPARALLEL: eco-checks
eco-checks: eco-flat-timing eco-clock-report eco-utilization eco-sim-scan eco-sim-reset eco-sim-power eco-sim-bist

# Bad inputs, each expected to fail
# Only the cases that plant their fault in the ECO's own views: a net left out of either level's SPEF,
# which flat timing must name, and the scan and reset benches on the ECO's partition netlist with two
# scan flops' scan inputs exchanged or one register's reset tied off. The other -broken targets of
# flow/sta.mk run on the stand-ins of the 1.0 databases and would only repeat themselves, and the
# power-cycle and BIST faults are planted in the top's netlist, which the ECO only resizes and buffers,
# at several minutes a run.
.PHONY: eco-flat-annotation-core-broken eco-flat-annotation-top-broken eco-sim-scan-broken eco-sim-reset-broken
eco-flat-annotation-core-broken eco-flat-annotation-top-broken: eco-%: $(call eco_checks_needs,$(ECO_CHECKS_PARASITICS))
	+$(ECO_CHECKS_MAKE) $* $(ECO_CHECKS_STA_VARIABLES)

eco-sim-scan-broken eco-sim-reset-broken: eco-%: $(call eco_checks_needs,$(ECO_CHECKS_NETLISTS))
	+$(ECO_CHECKS_MAKE) $* $(ECO_CHECKS_SIM_VARIABLES)

clean::
	rm -rf $(ECO_CHECKS_STA) $(ECO_CHECKS_SIM)
