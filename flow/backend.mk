include $(TOOLS_DIR)backend_tools.mk

# the fast and typical corners take the slow corner's files, flavour by flavour
export FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))

# the router gives up after this long, with its violations left
ROUTE_SECONDS ?= 3600
route_seconds = $(or $(ROUTE_SECONDS_$(1)),$(ROUTE_SECONDS))

CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# the top takes its partitions' layouts from their signed-off GDS
block_gds = $(if $(filter $(TOP),$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/eco/$(p).gds))
BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/checks.tcl
VIEW_CORNERS := slow fast typical
view_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

define backend_targets
.PHONY: clock-$(1) global-route-$(1) route-$(1) final-$(1) gds-$(1) views-$(1)
clock-$(1): $(BUILD)/$(1)/clock/clock.odb
global-route-$(1): $(BUILD)/$(1)/route/global_route.odb
route-$(1): $(BUILD)/$(1)/route/route.odb
final-$(1): $(BUILD)/$(1)/final/$(1).odb
gds-$(1): $(BUILD)/$(1)/final/$(1).gds
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

# clock tree and repair at both corners
$(BUILD)/$(1)/clock/clock.odb: $(BUILD)/$(1)/place/placed.odb $(BACKEND_COMMON) $(call sdc,$(1)) flow/$(1).tcl flow/clock.tcl
	@mkdir -p $$(@D)
	$(call level_env,$(1)) FLOW_STAGE=clock STAGE_DIR=$$(@D) INPUT_DB=$$< \
	    $(LAYOUT) flow/clock.tcl 2>&1 | tee $$(@D)/clock.log > /dev/null
	$(LOG_CHECK) $$(@D)/clock.log

# global routing and repair; overflow stops the run here
$(BUILD)/$(1)/route/global_route.odb: $(BUILD)/$(1)/clock/clock.odb $(BACKEND_COMMON) $(call sdc,$(1)) flow/$(1).tcl flow/global_route.tcl
	@mkdir -p $$(@D)
	$(call level_env,$(1)) FLOW_STAGE=global_route STAGE_DIR=$$(@D) INPUT_DB=$$< \
	    $(LAYOUT) flow/global_route.tcl 2>&1 | tee $$(@D)/global_route.log > /dev/null

# detailed routing
$(BUILD)/$(1)/route/route.odb: $(BUILD)/$(1)/route/global_route.odb $(BACKEND_COMMON) $(call sdc,$(1)) flow/$(1).tcl flow/detail_route.tcl
	$(call level_env,$(1)) FLOW_STAGE=route STAGE_DIR=$$(@D) INPUT_DB=$$< ROUTE_SECONDS=$(call route_seconds,$(1)) \
	    $(LAYOUT) flow/detail_route.tcl 2>&1 | tee $$(@D)/detail_route.log > /dev/null

# fill, final database and DEF, parasitics
$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/route/route.odb $(BACKEND_COMMON) $(call sdc,$(1)) flow/$(1).tcl flow/finish.tcl
	@mkdir -p $$(@D)
	$(call level_env,$(1)) FLOW_STAGE=final STAGE_DIR=$$(@D) INPUT_DB=$$< \
	    $(LAYOUT) flow/finish.tcl 2>&1 | tee $$(@D)/finish.log > /dev/null
$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).spef: $(BUILD)/$(1)/final/$(1).odb ;

# the kit's cell layouts merged into the DEF; the SRAMs stay black boxes
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def flow/gds.py $(call block_gds,$(1))
	$(STREAM) flow/gds.py -rd design=$(1) -rd def_file=$$< -rd out=$$@ \
	    -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call block_lefs,$(1))" \
	    -rd cells="$(CELL_GDS) $(call block_gds,$(1))" -rd blackboxes="$(MEMORIES)" \
	    2>&1 | tee $$(@D)/gds.log > /dev/null
	@test -s $$@ || { echo "no GDS written, see $$(@D)/gds.log"; exit 1; }
	@! grep -q "dummy macro" $$(@D)/gds.log || { echo "a macro without its LEF in the GDS merge, see $$(@D)/gds.log"; rm -f $$@; exit 1; }

# views from the signed-off database, one corner a session, from constraints without drivers
$(call views_targets,$(1),$(BUILD)/$(1)/eco,$(BUILD)/$(1)/views,$(call sdc,$(1)))
endef

# The top's views and constraints stand on the partitions' routed views,
# never on their placed abstracts.
view_block_lefs = $(if $(filter $(TOP),$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef))
view_block_libs = $(if $(filter $(TOP),$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(2).lib))

# level, folder of its routed database, folder of its views, constraints
define views_targets
$(3)/$(1).lef: $(3)/$(1)_slow.lib ;
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_target,$(1),$(corner),$(2),$(3),$(4))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_target,$(1),$(mode),$(2),$(3),$(4))))
endef

define view_target
$(4)/$(1)_$(2).lib: $(3)/$(1).odb $(3)/$(1).spef $(5) flow/views.tcl $(call view_block_lefs,$(1)) $(call view_block_libs,$(1),$(2))
	@mkdir -p $$(@D)
	FLOW_STAGE=views LEVEL=$(1) SDC_FILE=$(5) STAGE_DIR=$$(@D) INPUT_DB=$$< SPEF=$(3)/$(1).spef \
	    CORNER=$(2) CORNER_LIBS="$(call view_libs,$(2))" TIMING_VIEW=1 \
	    BLOCK_LEFS="$(call view_block_lefs,$(1))" BLOCK_LIBS="$(call view_block_libs,$(1),$(2))" \
	    $(LAYOUT) flow/views.tcl 2>&1 | tee $$(@D)/$(2).log > /dev/null
	$(LOG_CHECK) $$(@D)/$(2).log
endef

# Constraints for the hand-off, one file a mode, read at the slow corner and
# written back resolved, then read alone in a second session, which must
# time the level as the first did.
HANDOFF_MODES := func shift
define handoff_sdc_target
$(4)/$(1)_$(2).sdc: $(3)/$(1).odb $(3)/$(1).spef $(5) flow/handoff_sdc.tcl $(call view_block_lefs,$(1)) $(call view_block_libs,$(1),slow)
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$(2) LEVEL=$(1) SDC_FILE=$(5) HANDOFF_SDC=$$@ INPUT_DB=$$< SPEF=$(3)/$(1).spef \
	    CORNER_LIBS="$(SLOW_LIBS)" BLOCK_LEFS="$(call view_block_lefs,$(1))" BLOCK_LIBS="$(call view_block_libs,$(1),slow)" \
	    $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $$(@D)/$(1)_$(2).sdc.log > /dev/null
	$(LOG_CHECK) $$(@D)/$(1)_$(2).sdc.log
	CHECK_SDC=1 LEVEL=$(1) HANDOFF_SDC=$$@ INPUT_DB=$$< SPEF=$(3)/$(1).spef \
	    CORNER_LIBS="$(SLOW_LIBS)" BLOCK_LEFS="$(call view_block_lefs,$(1))" BLOCK_LIBS="$(call view_block_libs,$(1),slow)" \
	    $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $$(@D)/$(1)_$(2).sdc.check.log | grep -E '^(PASS|FAIL) '
	$(LOG_CHECK) $$(@D)/$(1)_$(2).sdc.check.log
endef

$(foreach level,$(LEVELS),$(eval $(call backend_targets,$(level))))

# track demand against tracks at cuts across every top channel, read from
# the global route, or from a route of the clock tree database that accepts
# overflow where the flow stopped on it
.PHONY: channels-$(TOP)
channels-$(TOP): $(BUILD)/$(TOP)/clock/clock.odb flow/channels.tcl
	@mkdir -p $(BUILD)/$(TOP)/channels
	$(call level_env,$(TOP)) STAGE_DIR=$(BUILD)/$(TOP)/channels \
	    INPUT_DB=$(or $(wildcard $(BUILD)/$(TOP)/route/global_route.odb),$<) \
	    $(LAYOUT) flow/channels.tcl 2>&1 | tee $(BUILD)/$(TOP)/channels/channels.log > /dev/null

# timing ECO on the final database: repair on extracted wires, legalize
# and reroute only what changed, fill again. At a level of TOUCHUP_LEVELS
# the stage's rounds write their layout to eco/rounds, and the touch-up
# (flow/touchup.tcl) repairs what is left on OpenROAD's extraction into eco.
TOUCHUP_LEVELS := $(TOP)
touchup = $(filter $(TOUCHUP_LEVELS),$(1))
eco_rounds_dir = $(BUILD)/$(1)/eco$(if $(call touchup,$(1)),/rounds)
define eco_targets
.PHONY: eco-$(1) eco-gds-$(1)
eco-$(1): $(BUILD)/$(1)/eco/$(1).odb
eco-gds-$(1): $(BUILD)/$(1)/eco/$(1).gds

$(BUILD)/$(1)/eco/$(1).odb: $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef \
        $(BACKEND_COMMON) $(call sdc,$(1)) flow/$(1).tcl flow/eco.tcl flow/eco_round.tcl flow/eco_procs.tcl \
        $(if $(call touchup,$(1)),flow/touchup.tcl flow/hold_trim.tcl flow/extract.tcl)
	@mkdir -p $(call eco_rounds_dir,$(1))
	$(call level_env,$(1)) FLOW_STAGE=eco STAGE_DIR=$(call eco_rounds_dir,$(1)) INPUT_DB=$$< SPEF=$(BUILD)/$(1)/final/$(1).spef \
	    ROUTE_SECONDS=$(call route_seconds,$(1)) \
	    $(LAYOUT) flow/eco.tcl 2>&1 | tee $(call eco_rounds_dir,$(1))/eco.log > /dev/null
	$(LOG_CHECK) $(call eco_rounds_dir,$(1))/eco.log
	$(if $(call touchup,$(1)),$(call level_env,$(1)) FLOW_STAGE=eco STAGE_DIR=$$(@D) INPUT_DB=$(call eco_rounds_dir,$(1))/$(1).odb \
	    ROUTE_SECONDS=$(call route_seconds,$(1)) \
	    $(LAYOUT) flow/touchup.tcl 2>&1 | tee $$(@D)/touchup.log > /dev/null)
	$(if $(call touchup,$(1)),$(LOG_CHECK) $$(@D)/touchup.log)
$(BUILD)/$(1)/eco/$(1).def $(BUILD)/$(1)/eco/$(1).v $(BUILD)/$(1)/eco/$(1).spef: $(BUILD)/$(1)/eco/$(1).odb ;

$(BUILD)/$(1)/eco/$(1).gds: $(BUILD)/$(1)/eco/$(1).def flow/gds.py $(call block_gds,$(1))
	$(STREAM) flow/gds.py -rd design=$(1) -rd def_file=$$< -rd out=$$@ \
	    -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call block_lefs,$(1))" \
	    -rd cells="$(CELL_GDS) $(call block_gds,$(1))" -rd blackboxes="$(MEMORIES)" \
	    2>&1 | tee $$(@D)/gds.log > /dev/null
	@test -s $$@ || { echo "no GDS written, see $$(@D)/gds.log"; exit 1; }
	@! grep -q "dummy macro" $$(@D)/gds.log || { echo "a macro without its LEF in the GDS merge, see $$(@D)/gds.log"; rm -f $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call eco_targets,$(level))))

# I/O ECO of the top on its routed base database, against the constraints of
# the ECO revision. The partitions are reused as signed off, with the views
# and GDS of their ECO stage.
IO_ECO_DIR := $(BUILD)/$(TOP)/io_eco
IO_ECO_SDC := constraints/$(TOP)_eco.sdc
IO_ECO_BASE := $(BUILD)/$(TOP)/eco/$(TOP)
IO_ECO_LEFS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
IO_ECO_LIBS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_slow.lib)
IO_ECO_FAST_LIBS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_fast.lib)
io_eco_env = FLOW_STAGE=io_eco LEVEL=$(TOP) SDC_FILE=$(IO_ECO_SDC) BLOCK_LEFS="$(IO_ECO_LEFS)" \
    BLOCK_LIBS="$(IO_ECO_LIBS)" BLOCK_FAST_LIBS="$(IO_ECO_FAST_LIBS)"

.PHONY: io-eco io-eco-gds io-eco-count io-eco-equivalence
io-eco: $(IO_ECO_DIR)/$(TOP).odb
io-eco-gds: $(IO_ECO_DIR)/$(TOP).gds
io-eco-count: $(IO_ECO_DIR)/eco_count.rpt
io-eco-equivalence: $(IO_ECO_DIR)/equivalence.log

$(IO_ECO_DIR)/$(TOP).odb: $(IO_ECO_BASE).odb $(IO_ECO_BASE).spef $(IO_ECO_LEFS) $(IO_ECO_LIBS) $(IO_ECO_FAST_LIBS) \
        $(BACKEND_COMMON) $(IO_ECO_SDC) flow/$(TOP).tcl flow/io_eco.tcl flow/eco_procs.tcl
	@mkdir -p $(@D)
	$(io_eco_env) STAGE_DIR=$(@D) INPUT_DB=$< SPEF=$(IO_ECO_BASE).spef \
	    ROUTE_SECONDS=$(call route_seconds,$(TOP)) \
	    $(LAYOUT) flow/io_eco.tcl 2>&1 | tee $(@D)/io_eco.log > /dev/null
	$(LOG_CHECK) $(@D)/io_eco.log
$(addprefix $(IO_ECO_DIR)/$(TOP),.def .v .spef _functional.v): $(IO_ECO_DIR)/$(TOP).odb ;

# Global-route trials of the stage's pins and moves on the base database
# (flow/io_eco_trials.tcl, runs/io_eco.rst, run i16). Each stops after the
# pins' global route and writes only its log, whose last lines count the
# nets across the north channel and ec.
IO_ECO_TRIALS := base L M N O P Q R S T U U_base V
.PHONY: io-eco-trials $(addprefix io-eco-trial-,$(IO_ECO_TRIALS))
io-eco-trials: $(addprefix io-eco-trial-,$(IO_ECO_TRIALS))
$(addprefix io-eco-trial-,$(IO_ECO_TRIALS)): io-eco-trial-%: $(IO_ECO_BASE).odb $(IO_ECO_BASE).spef \
        $(IO_ECO_LEFS) $(IO_ECO_LIBS) $(IO_ECO_FAST_LIBS) $(BACKEND_COMMON) $(IO_ECO_SDC) \
        flow/$(TOP).tcl flow/io_eco.tcl flow/eco_procs.tcl flow/io_eco_trials.tcl
	@mkdir -p $(BUILD)/$(TOP)/io_eco_trial_$*
	$(io_eco_env) IO_ECO_TRIAL=$* STAGE_DIR=$(BUILD)/$(TOP)/io_eco_trial_$* INPUT_DB=$< SPEF=$(IO_ECO_BASE).spef \
	    ROUTE_SECONDS=$(call route_seconds,$(TOP)) \
	    $(LAYOUT) flow/io_eco.tcl 2>&1 | tee $(BUILD)/$(TOP)/io_eco_trial_$*/io_eco.log > /dev/null
	$(LOG_CHECK) $(BUILD)/$(TOP)/io_eco_trial_$*/io_eco.log
	@grep '^io_eco' $(BUILD)/$(TOP)/io_eco_trial_$*/io_eco.log | grep -E 'trial|global route over|cut at'
	@grep -q 'io_eco trial $*: north channel x 291' $(BUILD)/$(TOP)/io_eco_trial_$*/io_eco.log || \
	    { echo "io-eco-trial-$*: the trial gave no cut counts"; exit 1; }

$(IO_ECO_DIR)/$(TOP).gds: $(IO_ECO_DIR)/$(TOP).def flow/gds.py $(call block_gds,$(TOP))
	$(STREAM) flow/gds.py -rd design=$(TOP) -rd def_file=$< -rd out=$@ \
	    -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(IO_ECO_LEFS)" \
	    -rd cells="$(CELL_GDS) $(call block_gds,$(TOP))" -rd blackboxes="$(MEMORIES)" \
	    2>&1 | tee $(@D)/gds.log > /dev/null
	@test -s $@ || { echo "no GDS written, see $(@D)/gds.log"; exit 1; }
	@! grep -q "dummy macro" $(@D)/gds.log || { echo "a macro without its LEF in the GDS merge, see $(@D)/gds.log"; rm -f $@; exit 1; }

# Instances added or moved against the base, level by level, within 3% of a
# partition's and 10% of the top's. The partitions have no ECO of their own,
# so each is counted against itself unless IO_ECO_DEF_l1_bank and the like
# name a changed one.
# fill and taps are left out of the count
PHYSICAL_MASTERS := FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_*
io_eco_def = $(or $(IO_ECO_DEF_$(1)),$(BUILD)/$(1)/eco/$(1).def)
IO_ECO_COUNTS := $(TOP) 10 $(IO_ECO_BASE).def $(IO_ECO_DIR)/$(TOP).def \
    $(foreach p,$(PARTITIONS),$(p) 3 $(BUILD)/$(p)/eco/$(p).def $(call io_eco_def,$(p)))

$(IO_ECO_DIR)/eco_count.rpt: $(IO_ECO_BASE).def $(IO_ECO_DIR)/$(TOP).def scripts/eco_count.tcl \
        $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/eco/$(p).def $(call io_eco_def,$(p)))
	tclsh scripts/eco_count.tcl -skip "$(PHYSICAL_MASTERS)" $(IO_ECO_COUNTS) | tee $@.part
	mv $@.part $@

# equivalence of the ECO netlist with the frozen RTL, partitions as black boxes
$(IO_ECO_DIR)/equivalence.log: $(IO_ECO_DIR)/$(TOP)_functional.v $(RTL_FILES) $(BUILD)/$(TOP)/synth/netlist.v
	LEVEL=$(TOP) EQUIV_DIR=$$(realpath $(BUILD))/$(TOP)/io_eco/equivalence NETLIST=$< \
	    STAGES_DIR=$(BUILD)/$(TOP)/synth/stages BLACKBOXES="$(PARTITIONS)" \
	    $(EQUIVALENCE) 2>&1 | tee $@.part > /dev/null
	mv $@.part $@
