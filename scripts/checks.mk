CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
THREADS ?= 4
CHECKS_DIR := $(BUILD)/checks
CHECKS_TOOLS ?= tools/checks_tools.mk
include $(CHECKS_TOOLS)

# the chain and clock scripts walk the netlist through OpenSTA's own objects
CHAIN_TRACER ?= sta -no_init -exit
CLOCK_TIMER ?= sta -no_init -exit
FLAT_TIMER ?= sta -no_init -exit

CHECK_TOP := l1_cache
CHECK_PARTITIONS := l1_bank l1_resp
CHECK_LEVELS := $(CHECK_TOP) $(CHECK_PARTITIONS)
PARTITION_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3 u_resp
instance_level = $(if $(filter u_resp,$(1)),l1_resp,l1_bank)

# ASAP7 views, the SRAMs typical only at both corners
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM
corner_libs = $(foreach flavour,RVT LVT SLVT,$(addprefix $(KIT_LIBS)/asap7sc7p5t_, \
    AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
    OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
    SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))
CHECK_MEMORIES := fakeram_32x46 fakeram_256x128
MEMORY_LIBS := $(foreach memory,$(CHECK_MEMORIES),$(KIT_LIBS)/$(memory).lib)
LIBERTY_slow := $(call corner_libs,SS) $(MEMORY_LIBS)
LIBERTY_fast := $(call corner_libs,FF) $(MEMORY_LIBS)
KIT_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_MACRO_LEFS := $(foreach memory,$(CHECK_MEMORIES),$(KIT)/lef/$(memory).lef)
KIT_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

# each level's files, by default from placement; NETLIST_l1_bank=FILE and the like point a check at a later stage
synth_netlist = $(or $(SYNTH_$(1)),$(BUILD)/$(1)/synth/netlist.v)
layout_netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/place/placed.v)
layout_def = $(or $(DEF_$(1)),$(BUILD)/$(1)/place/placed.def)
block_lef = $(or $(LEF_$(1)),$(BUILD)/$(1)/abstract/$(1).lef)
LAYOUT_NETLISTS = $(foreach level,$(CHECK_LEVELS),$(call layout_netlist,$(level)))

# parasitics once every level has them (SPEF_l1_cache, SPEF_l1_bank, SPEF_l1_resp)
LEVEL_PARASITICS = $(if $(SPEF_$(CHECK_TOP)),$(CHECK_TOP)=$(SPEF_$(CHECK_TOP)) \
    $(foreach instance,$(PARTITION_INSTANCES),$(instance)=$(SPEF_$(call instance_level,$(instance)))))

require = for file in $(1); do \
    if [ ! -s $$file ]; then echo "FAIL $(2): missing input $$file"; exit 1; fi; \
done

SIM_MODELS := $(wildcard tb/models/*.sv)
# port list and instance shared by the two check benches
BENCH_INCLUDE := tb/l1_cache_dut.svh
KIT_MODELS := $(CHECKS_DIR)/models/models.f

$(KIT_MODELS): scripts/cell_models.sh
	@scripts/cell_models.sh $(KIT)/verilog/stdcell $(@D)

.PHONY: checks checks-selftest check-reset-x check-reset-x-netlist check-scan-shift check-slvt \
    check-flat-timing check-clock-tree check-outlines

CHECK_TARGETS := check-reset-x check-reset-x-netlist check-scan-shift check-slvt check-flat-timing check-clock-tree \
    check-outlines

checks:
	@status=0; \
	for check in $(CHECK_TARGETS); do \
	    $(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# four-state reset, RTL
RESET_RTL ?= rtl
RESET_OUT ?= $(CHECKS_DIR)/reset_x
RESET_RTL_FILES = $(RESET_RTL)/l1_pkg.sv $(filter-out %/l1_pkg.sv,$(sort $(wildcard $(RESET_RTL)/*.sv)))

check-reset-x:
	@$(call require,$(RESET_RTL_FILES) tb/reset_x_tb.sv $(BENCH_INCLUDE),reset_x)
	@mkdir -p $(RESET_OUT)
	@printf '%s\n' +incdir+tb $(RESET_RTL_FILES) $(SIM_MODELS) tb/reset_x_tb.sv > $(RESET_OUT)/rtl.f
	@echo "reset_x: RTL in $(RESET_RTL)"
	@$(call simulate_rtl,$(RESET_OUT)/rtl.f,reset_x_tb) > $(RESET_OUT)/rtl.log 2>&1; \
	    scripts/verdict.sh reset_x $(RESET_OUT)/rtl.log $$?

# four-state reset, netlists with the kit's cell models
RESET_NETLISTS ?= $(LAYOUT_NETLISTS)

check-reset-x-netlist: $(KIT_MODELS)
	@$(call require,$(RESET_NETLISTS) tb/reset_x_tb.sv $(BENCH_INCLUDE),reset_x)
	@mkdir -p $(RESET_OUT)
	@printf '%s\n' +incdir+tb -f $(KIT_MODELS) $(filter tb/models/fakeram%,$(SIM_MODELS)) $(RESET_NETLISTS) \
	    tb/reset_x_tb.sv > $(RESET_OUT)/netlist.f
	@echo "reset_x: netlists $(RESET_NETLISTS)"
	@$(call simulate_netlist,$(RESET_OUT)/netlist.f,reset_x_tb) > $(RESET_OUT)/netlist.log 2>&1; \
	    scripts/verdict.sh reset_x $(RESET_OUT)/netlist.log $$?

# scan shift through every chain, after stitching
SCAN_NETLISTS ?= $(LAYOUT_NETLISTS)
SCAN_CHAINS := 12
SCAN_OWNERS ?= u_bank0 u_bank0 u_bank1 u_bank1 u_bank2 u_bank2 u_bank3 u_bank3 u_resp u_resp $(CHECK_TOP) $(CHECK_TOP)
SCAN_OUT ?= $(CHECKS_DIR)/scan_shift

check-scan-shift: $(KIT_MODELS)
	@$(call require,$(SCAN_NETLISTS) tb/scan_shift_tb.sv $(BENCH_INCLUDE),scan_shift)
	@mkdir -p $(SCAN_OUT)
	@echo "scan_shift: netlists $(SCAN_NETLISTS)"
	@CHAIN_TOP=$(CHECK_TOP) CHAIN_COUNT=$(SCAN_CHAINS) CHAIN_OWNERS="$(SCAN_OWNERS)" CHAIN_LIBERTY="$(LIBERTY_slow)" \
	    CHAIN_NETLISTS="$(SCAN_NETLISTS)" CHAIN_ARGS=$(SCAN_OUT)/chains.args \
	    $(CHAIN_TRACER) scripts/scan_chains.tcl > $(SCAN_OUT)/chains.log 2>&1; \
	    scripts/verdict.sh scan_chains $(SCAN_OUT)/chains.log $$?
	@printf '%s\n' +incdir+tb -f $(KIT_MODELS) $(filter tb/models/fakeram%,$(SIM_MODELS)) $(SCAN_NETLISTS) \
	    tb/scan_shift_tb.sv -f $(SCAN_OUT)/chains.args > $(SCAN_OUT)/netlist.f
	@$(call simulate_netlist,$(SCAN_OUT)/netlist.f,scan_shift_tb) > $(SCAN_OUT)/shift.log 2>&1; \
	    scripts/verdict.sh scan_shift $(SCAN_OUT)/shift.log $$? '^chain '

# SLVT share of each level
SLVT_LIMIT := 25
SLVT_INPUTS ?= $(foreach level,$(CHECK_LEVELS),$(level)=$(call layout_def,$(level)))

check-slvt:
	@tclsh scripts/slvt_share.tcl $(SLVT_LIMIT) $(SLVT_INPUTS)

# flat timing across the hierarchy, synthesized netlists until parasitics exist
FLAT_TOP ?= $(CHECK_TOP)
FLAT_NETLISTS ?= $(foreach level,$(CHECK_LEVELS),$(call synth_netlist,$(level)))
FLAT_PARASITICS ?= $(LEVEL_PARASITICS)
FLAT_SDC ?= constraints/$(CHECK_TOP).sdc
FLAT_MODES ?= func shift
FLAT_OUT ?= $(CHECKS_DIR)/flat_timing

check-flat-timing:
	@$(call require,$(FLAT_NETLISTS) $(FLAT_SDC) $(foreach entry,$(FLAT_PARASITICS),$(lastword $(subst =, ,$(entry)))),flat_timing)
	@echo "flat_timing: $(FLAT_TOP) from $(FLAT_NETLISTS)"
	@TIMING_OUT=$(FLAT_OUT) FLAT_TIMER="$(FLAT_TIMER)" TIMING_TOP=$(FLAT_TOP) \
	    TIMING_NETLISTS="$(FLAT_NETLISTS)" TIMING_PARASITICS="$(FLAT_PARASITICS)" TIMING_SDC=$(FLAT_SDC) \
	    TIMING_MODES="$(FLAT_MODES)" TIMING_CORNERS="slow fast" TIMING_LEFS="$(KIT_LEFS)" \
	    TIMING_LIBERTY_slow="$(LIBERTY_slow)" TIMING_LIBERTY_fast="$(LIBERTY_fast)" \
	    TIMING_MACROS="$(addprefix */,$(CHECK_MEMORIES))" THREADS=$(THREADS) \
	    scripts/flat_timing.sh

# clock trees by level, after clock tree synthesis
CLOCK_TOP ?= $(CHECK_TOP)
CLOCK_PARTITION_INSTANCES ?= $(PARTITION_INSTANCES)
CLOCK_NETLISTS ?= $(LAYOUT_NETLISTS)
CLOCK_PARASITICS ?= $(LEVEL_PARASITICS)
CLOCK_SDC ?= constraints/$(CHECK_TOP).sdc
CLOCK_SDC_FILES ?= $(wildcard constraints/*.sdc)
CLOCK_MODES ?= func shift
CLOCK_OUT ?= $(CHECKS_DIR)/clock_tree

# skew over all registers of a clock, flat, as a share of its period
CLOCK_SKEW_PCT := 5

check-clock-tree:
	@$(call require,$(CLOCK_NETLISTS) $(CLOCK_SDC) $(foreach entry,$(CLOCK_PARASITICS),$(lastword $(subst =, ,$(entry)))),clock_tree)
	@echo "clock_tree: $(CLOCK_TOP) from $(CLOCK_NETLISTS)"
	@CLOCK_OUT=$(CLOCK_OUT) CLOCK_TIMER="$(CLOCK_TIMER)" CLOCK_TOP=$(CLOCK_TOP) \
	    CLOCK_PARTITIONS="$(CLOCK_PARTITION_INSTANCES)" CLOCK_NETLISTS="$(CLOCK_NETLISTS)" \
	    CLOCK_PARASITICS="$(CLOCK_PARASITICS)" CLOCK_SDC=$(CLOCK_SDC) CLOCK_SDC_FILES="$(CLOCK_SDC_FILES)" \
	    CLOCK_MODES="$(CLOCK_MODES)" CLOCK_CORNERS="slow fast" CLOCK_SKEW_PCT=$(CLOCK_SKEW_PCT) \
	    CLOCK_LIBERTY_slow="$(LIBERTY_slow)" CLOCK_LIBERTY_fast="$(LIBERTY_fast)" THREADS=$(THREADS) \
	    scripts/clock_tree.sh

# utilization of each partition and channel widths of the top, from the floorplan script
OUTLINE_READER ?= openroad -no_init -exit
OUTLINE_INPUTS ?= $(foreach level,$(CHECK_LEVELS),$(level)=$(call layout_def,$(level)))
OUTLINE_BLOCK_LEFS ?= $(foreach level,$(CHECK_PARTITIONS),$(call block_lef,$(level)))
OUTLINE_OUT ?= $(CHECKS_DIR)/outlines

check-outlines:
	@$(call require,$(foreach entry,$(OUTLINE_INPUTS),$(lastword $(subst =, ,$(entry)))) $(OUTLINE_BLOCK_LEFS),outlines)
	@echo "outlines: $(OUTLINE_INPUTS)"
	@OUTLINE_OUT=$(OUTLINE_OUT) OUTLINE_READER="$(OUTLINE_READER)" OUTLINE_TOP=$(CHECK_TOP) \
	    OUTLINE_INPUTS="$(OUTLINE_INPUTS)" OUTLINE_BLOCK_LEFS="$(OUTLINE_BLOCK_LEFS)" \
	    TECH_LEF=$(KIT_TECH_LEF) CELL_LEFS="$(KIT_CELL_LEFS)" MACRO_LEFS="$(KIT_MACRO_LEFS)" \
	    scripts/outlines.sh

# every check on its bad input, each of which must fail for the planted reason
SELFTEST := $(CHECKS_DIR)/selftest
CASES := tests/cases
check = $(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory

checks-selftest:
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)/reset_x
	@cp -r $(RESET_RTL) $(SELFTEST)/reset_x/rtl
	@patch -s -p1 -d $(SELFTEST)/reset_x < $(CASES)/reset_x/apb_pslverr_not_reset.patch
	@status=0; \
	scripts/expect_fail.sh reset_x 'FAIL reset_x: .*apb_pslverr' \
	    $(check) check-reset-x RESET_RTL=$(SELFTEST)/reset_x/rtl RESET_OUT=$(SELFTEST)/reset_x || status=1; \
	scripts/expect_fail.sh scan_chain_cut 'FAIL scan_chains: chain 5 is broken' \
	    $(check) check-scan-shift SCAN_NETLISTS=$(CASES)/scan_shift/chain_cut.v SCAN_OWNERS= \
	    SCAN_OUT=$(SELFTEST)/scan_chain_cut || status=1; \
	scripts/expect_fail.sh scan_enable_tied_low 'FAIL scan_shift: 1 of 12 chains' \
	    $(check) check-scan-shift SCAN_NETLISTS=$(CASES)/scan_shift/scan_enable_tied_low.v SCAN_OWNERS= \
	    SCAN_OUT=$(SELFTEST)/scan_enable_tied_low || status=1; \
	scripts/expect_fail.sh slvt_share 'FAIL slvt_share: slvt_heavy over' \
	    $(check) check-slvt SLVT_INPUTS=slvt_heavy=$(CASES)/slvt_share/over_limit.v || status=1; \
	scripts/expect_fail.sh flat_timing 'FAIL flat_timing: worst setup slack -' \
	    $(check) check-flat-timing FLAT_TOP=slow_top FLAT_SDC=$(CASES)/flat_timing/slow_top.sdc \
	    FLAT_NETLISTS="$(CASES)/flat_timing/slow_top.v $(CASES)/flat_timing/slow_part.v" \
	    FLAT_PARASITICS= FLAT_MODES=func FLAT_OUT=$(SELFTEST)/flat_timing || status=1; \
	scripts/expect_fail.sh clock_tree 'no clock tree for clk in' \
	    $(check) check-clock-tree CLOCK_TOP=tree_top CLOCK_SDC=$(CASES)/clock_tree/no_tree.sdc \
	    CLOCK_NETLISTS="$(CASES)/clock_tree/no_tree_top.v $(CASES)/clock_tree/no_tree_part.v" \
	    CLOCK_PARTITION_INSTANCES="u_part0 u_part1" CLOCK_PARASITICS= CLOCK_MODES=func \
	    CLOCK_SDC_FILES=$(CASES)/clock_tree/no_tree.sdc CLOCK_OUT=$(SELFTEST)/clock_tree || status=1; \
	scripts/expect_fail.sh outlines_grown 'FAIL outlines: .*l1_bank utilization/placed' \
	    $(check) check-outlines OUTLINE_INPUTS=l1_bank=$(CASES)/outlines/grown_bank.def OUTLINE_BLOCK_LEFS= \
	    OUTLINE_OUT=$(SELFTEST)/outlines_grown || status=1; \
	scripts/expect_fail.sh outlines_channel 'FAIL outlines: .*l1_cache channels: 1 channels wider' \
	    $(check) check-outlines OUTLINE_INPUTS=l1_cache=$(CASES)/outlines/wide_channel_top.def \
	    OUTLINE_BLOCK_LEFS=$(CASES)/outlines/blocks.lef OUTLINE_OUT=$(SELFTEST)/outlines_channel || status=1; \
	scripts/expect_fail.sh outlines_unread 'FAIL outlines: .*l1_cache: the floorplan script stopped' \
	    $(check) check-outlines OUTLINE_INPUTS=l1_cache=$(CASES)/outlines/wide_channel_top.def \
	    OUTLINE_BLOCK_LEFS= OUTLINE_OUT=$(SELFTEST)/outlines_unread || status=1; \
	for fault in 'tiny/tiny.gds is no GDS' 'tiny/tiny_fast.spef differs' 'tiny/tiny_func.sdc reads outside' \
	    'small/small.lef is missing'; do \
	    scripts/expect_fail.sh handoff "FAIL handoff: $$fault" scripts/handoff_check.sh $(CASES)/handoff tiny small || status=1; \
	done; \
	klayout -b -r $(CASES)/metal_gaps/make_case.rb -rd output=$(SELFTEST)/gaps_bad.gds > $(SELFTEST)/gaps_bad.log 2>&1 || status=1; \
	scripts/expect_fail.sh metal_gaps 'FAIL metal_gaps: gaps_bad: M2.S.1 1, M2.S.3 0, M2.S.4-5 0, M3.S.1 1, M3.S.3 1, M3.S.4-5 1 ' \
	    scripts/metal_gaps.sh $(SELFTEST)/gaps_bad.gds gaps_bad $(SELFTEST)/metal_gaps || status=1; \
	scripts/expect_fail.sh eco_count_moved 'FAIL eco_count: eco_top 0 added, 3 moved, 3 of at most 2' \
	    tclsh scripts/eco_count.tcl -skip 'FILLER*' eco_top 10 $(CASES)/eco_count/base.def \
	    $(CASES)/eco_count/moved.def || status=1; \
	exit $$status
