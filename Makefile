include tools/tools.mk
include tools/checks_tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
RUNS := runs
THREADS := 4
export THREADS
export BUILD_DIR := $(BUILD)

PARTITIONS := l1_bank l1_resp
TOP := l1_cache
LEVELS := $(PARTITIONS) $(TOP)

# ASAP7, slow corner (SS, 0.63 V, 100 C)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := RVT LVT SLVT
slow_libs = $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
    AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz OA_$(1)_SS_nldm_211120.lib.gz \
    SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz)
MEMORIES := fakeram_256x128 fakeram_32x46

# RVT comes first, so flops and clock buffers are RVT
export SLOW_LIBS := $(foreach flavour,$(FLAVOURS),$(call slow_libs,$(flavour)))
export MACRO_LIBS := $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export MACRO_LEFS := $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)

# Every flop must have a scan twin: DFFHQNx1 to x3 become SDFHx1 to x3 after
# the floorplan. Scan flops come only from that swap, and clock gates only
# from the clock_gate wrapper.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
    DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL

RTL_FILES := rtl/l1_pkg.sv $(filter-out rtl/l1_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES
export SDC_HELPER_DIR := /opt/signoff

# SDC_l1_bank=FILE and the like point a level at other constraints
sdc = $(or $(SDC_$(1)),constraints/$(1).sdc)
blackboxes = $(if $(filter $(TOP),$(1)),$(PARTITIONS))
# BLOCK_VIEWS=routed makes the top read a partition's routed views from
# VIEWS_BUILD where they exist, and its placed abstract otherwise
BLOCK_VIEWS ?= abstract
VIEWS_BUILD ?= $(BUILD)
block_dir = $(if $(and $(filter routed,$(BLOCK_VIEWS)),$(wildcard $(VIEWS_BUILD)/$(1)/views/$(1).lef)),$(VIEWS_BUILD)/$(1)/views,$(BUILD)/$(1)/abstract)
block_lefs = $(if $(filter $(TOP),$(1)),$(foreach p,$(PARTITIONS),$(call block_dir,$(p))/$(p).lef))
block_libs = $(if $(filter $(TOP),$(1)),$(foreach p,$(PARTITIONS),$(call block_dir,$(p))/$(p)_slow.lib))
# the fast corner times a partition by its fast view; a placed abstract has
# only the slow one
fast_view = $(if $(filter %/views,$(1)),$(1)/$(2)_fast.lib,$(1)/$(2)_slow.lib)
block_fast_libs = $(if $(filter $(TOP),$(1)),$(foreach p,$(PARTITIONS),$(call fast_view,$(call block_dir,$(p)),$(p))))
level_env = FLOW_STAGE=layout LEVEL=$(1) SDC_FILE=$(call sdc,$(1)) BLOCK_LEFS="$(call block_lefs,$(1))" \
    BLOCK_LIBS="$(call block_libs,$(1))" BLOCK_FAST_LIBS="$(call block_fast_libs,$(1))"

.PHONY: all synth floorplan place abstract pictures ci-flow clean-build
all: place pictures

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/netlist.v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan/floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/placed.odb)
abstract: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef)
pictures: $(foreach level,$(LEVELS),$(RUNS)/$(level).png)

FLOW_COMMON := flow/setup.tcl flow/scan.tcl flow/pins.tcl

define level_targets
.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1)
synth-$(1): $(BUILD)/$(1)/synth/netlist.v
floorplan-$(1): $(BUILD)/$(1)/floorplan/floorplan.odb
global-place-$(1): $(BUILD)/$(1)/place/global_place.odb
place-$(1): $(BUILD)/$(1)/place/placed.odb

# synthesis
$(BUILD)/$(1)/synth/netlist.v: $(RTL_FILES) $(call sdc,$(1)) $(TOOLS_DIR)synth.tcl
	@mkdir -p $$(@D)
	$(call level_env,$(1)) SYNTH_DIR=$$(@D) SYNTH_NETLIST=$$@ BLACKBOXES="$(call blackboxes,$(1))" \
	    $(SYNTHESIZE) 2>&1 | tee $$(@D)/synth.log > /dev/null

# floorplan, power grid and scan flops
$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/synth/netlist.v $(call block_lefs,$(1)) $(call block_fast_libs,$(1)) \
        $(FLOW_COMMON) flow/$(1).tcl flow/floorplan.tcl flow/pdn.tcl
	@mkdir -p $$(@D)
	$(call level_env,$(1)) STAGE_DIR=$$(@D) NETLIST=$$< \
	    $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $$(@D)/floorplan.log > /dev/null
	$(LOG_CHECK) $$(@D)/floorplan.log

# global placement with the scan chains stitched
$(BUILD)/$(1)/place/global_place.odb: $(BUILD)/$(1)/floorplan/floorplan.odb \
        $(FLOW_COMMON) flow/$(1).tcl flow/global_place.tcl flow/checks.tcl
	@mkdir -p $$(@D)
	$(call level_env,$(1)) STAGE_DIR=$$(@D) FLOORPLAN_DB=$$< \
	    $(LAYOUT) flow/global_place.tcl 2>&1 | tee $$(@D)/global_place.log > /dev/null

# repair and detailed placement
$(BUILD)/$(1)/place/placed.odb: $(BUILD)/$(1)/place/global_place.odb \
        $(FLOW_COMMON) flow/$(1).tcl flow/detail_place.tcl
	$(call level_env,$(1)) STAGE_DIR=$$(@D) GLOBAL_PLACE_DB=$$< \
	    $(LAYOUT) flow/detail_place.tcl 2>&1 | tee $$(@D)/detail_place.log > /dev/null

# layout picture, drawn by OpenROAD from the DEF
$(RUNS)/$(1).png: $(BUILD)/$(1)/place/placed.odb flow/picture.tcl
	$(call level_env,$(1)) DEF=$(BUILD)/$(1)/place/placed.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(BUILD)/$(1)/place/picture.log > /dev/null
	convert $$@ -colors 32 PNG8:$$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# The I/O ECO revision's M2 and M3 gaps at the north-east corner, from the
# project's deck over the whole die, drawn for runs/io_eco.rst. It reads the
# revision as built; the deck's own run fails, as it should, while there are
# gaps, and the picture needs its report.
PYTHON_EXE ?= python3
ECO_GAP_WINDOW := 252 330 293 343.3
.PHONY: eco-gap-picture
eco-gap-picture:
	-scripts/metal_gaps.sh $(BUILD)/$(TOP)/io_eco/$(TOP).gds $(TOP) $(BUILD)/$(TOP)/io_eco/metal_gaps
	$(PYTHON_EXE) scripts/gap_picture.py $(BUILD)/$(TOP)/io_eco/$(TOP).gds $(BUILD)/$(TOP)/io_eco/metal_gaps/$(TOP).lyrdb \
	    $(RUNS)/$(TOP)_eco_gaps.png $(ECO_GAP_WINDOW)
	convert $(RUNS)/$(TOP)_eco_gaps.png -colors 32 \
	    -set comment "generated by make eco-gap-picture (scripts/gap_picture.py)" PNG8:$(RUNS)/$(TOP)_eco_gaps.png

# views of a placed partition for the top
define partition_targets
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/place/placed.odb $(FLOW_COMMON) flow/$(1).tcl flow/abstract.tcl
	@mkdir -p $$(@D)
	$(call level_env,$(1)) STAGE_DIR=$$(@D) PLACED_DB=$$< \
	    $(LAYOUT) flow/abstract.tcl 2>&1 | tee $$(@D)/abstract.log > /dev/null
$(BUILD)/$(1)/abstract/$(1)_slow.lib: $(BUILD)/$(1)/abstract/$(1).lef ;
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_targets,$(level))))

# u_resp takes its width and return pins from the bank
$(BUILD)/l1_resp/floorplan/floorplan.odb: $(BUILD)/l1_bank/floorplan/floorplan.odb

# CI: the bank through global placement, flow checks, equivalence with the RTL
ci-flow:
	$(MAKE) -B FLOW_STRICT=1 $(BUILD)/l1_bank/place/global_place.odb
	$(LOG_CHECK) $(BUILD)/l1_bank/floorplan/floorplan.log $(BUILD)/l1_bank/place/global_place.log
	$(call level_env,l1_bank) EQUIV_DIR=$$(realpath $(BUILD))/l1_bank/equivalence \
	    NETLIST=$(BUILD)/l1_bank/place/global_place_functional.v STAGES_DIR=$(BUILD)/l1_bank/synth/stages \
	    $(EQUIVALENCE)

# protocol models, outside CI
include model/model.mk

# every run of the testbench in the four-state simulator
SIM_DIR := $(BUILD)/sim
.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	scripts/bench_files.sh > $(SIM_DIR)/files.f
	@failed=0; index=0; \
	while read -r plusargs; do \
	    index=$$((index + 1)); \
	    if $(call simulate_rtl,$(SIM_DIR)/files.f,l1_cache_tb) $$plusargs +period_ns=0.943 \
	        > $(SIM_DIR)/run$$index.log 2>&1 && grep '^BENCH ' $(SIM_DIR)/run$$index.log | tail -n 1 | grep -q 'BENCH PASS'; \
	    then echo "PASS $$plusargs"; else echo "FAIL $$plusargs ($(SIM_DIR)/run$$index.log)"; failed=1; fi; \
	done < <(scripts/bench_runs.sh); \
	test $$failed -eq 0

# sign-off of every level from a clean build, then the project's own checks,
# then the ECO revision of the top on the base's routed database
SIGNOFF_LEVELS := $(PARTITIONS) $(TOP)
PARTITION_BUILDS := $(foreach level,$(PARTITIONS),eco-gds-$(level) views-$(level))
final_files = NETLIST_$(1)=$(BUILD)/$(1)/eco/$(1).v DEF_$(1)=$(BUILD)/$(1)/eco/$(1).def SPEF_$(1)=$(BUILD)/$(1)/eco/$(1).spef
FINAL_CHECK_FILES := $(foreach level,$(LEVELS),$(call final_files,$(level))) \
    FLAT_NETLISTS="$(foreach level,$(LEVELS),$(BUILD)/$(level)/eco/$(level).v)" \
    $(foreach level,$(PARTITIONS),LEF_$(level)=$(BUILD)/$(level)/views/$(level).lef)

# The top is built by a make of its own, because BLOCK_VIEWS=routed picks
# the partitions' views only where they exist when make reads this file.
# It is not built after a partition fails, since it would then stand on
# placed abstracts or on stale views.
# Every step runs, a failed one is written to SIGNOFF_FAILURES, and the last
# line fails if any did. Lines that call make run under make -n as well, so
# sign-off runs stay out of them.
SIGNOFF_FAILURES := $(BUILD)/signoff/failed_steps
record_failure = echo "$(1)" >> $(SIGNOFF_FAILURES)

# The ECO revision is built from the base's routed database while the
# base's sign-off runs and the project checks go on, since it needs
# nothing of theirs (about 45 minutes each way in run f2). Its log is
# IO_ECO_LOG. That line names make through SIGNOFF_MAKE, so that make -n
# leaves the sign-off runs on it alone.
SIGNOFF_MAKE := $(MAKE)
IO_ECO_LOG := $(BUILD)/signoff/io_eco_build.log

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_FAILURES)) && rm -f $(SIGNOFF_FAILURES)
	$(MAKE) -k $(PARTITION_BUILDS) || $(call record_failure,build of $(PARTITIONS))
	if [ -s $(SIGNOFF_FAILURES) ]; then $(call record_failure,build of $(TOP): not run after its partitions failed); \
	else $(MAKE) BLOCK_VIEWS=routed eco-gds-$(TOP) || $(call record_failure,build of $(TOP)); fi
	@if grep -q '^build of' $(SIGNOFF_FAILURES) 2>/dev/null; then \
	    $(call record_failure,build of the ECO revision: not run after the base failed to build); \
	else \
	    echo "building the ECO revision beside the sign-off runs, log in $(IO_ECO_LOG)"; \
	    ( $(SIGNOFF_MAKE) BLOCK_VIEWS=routed io-eco-gds io-eco-count io-eco-equivalence > $(IO_ECO_LOG) 2>&1 \
	      || $(call record_failure,build of the ECO revision) ) & \
	fi; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml || $(call record_failure,sign-off of $$level); \
	done; \
	$(SIGNOFF_MAKE) -f scripts/checks.mk BUILD=$(BUILD) $(FINAL_CHECK_FILES) checks || $(call record_failure,project checks); \
	wait; \
	if [ -f $(IO_ECO_LOG) ]; then echo "ECO revision build, end of $(IO_ECO_LOG):"; tail -n 5 $(IO_ECO_LOG); fi
	@$(SIGNOFF) run signoff/$(TOP)_eco.toml || $(call record_failure,sign-off of $(TOP)_eco)
	@if [ -s $(SIGNOFF_FAILURES) ]; then sed 's/^/FAIL /' $(SIGNOFF_FAILURES); exit 1; fi
	@echo "PASS sign-off of $(SIGNOFF_LEVELS), the project checks and the ECO revision"

include flow/backend.mk
include flow/handoff.mk
include scripts/ci.mk

clean-build:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
