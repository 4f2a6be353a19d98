# The I/O ECO revision has a top of its own and takes the partitions as the
# base revision signed them off.
HANDOFF := $(BUILD)/handoff
REVISIONS := base eco
HANDOFF_LEVELS := $(LEVELS)
ECO_DIR := $(BUILD)/$(TOP)/io_eco
ECO_VIEWS := $(BUILD)/$(TOP)/io_eco_views
ECO_SDC := constraints/$(TOP)_eco.sdc

$(eval $(call views_targets,$(TOP),$(ECO_DIR),$(ECO_VIEWS),$(ECO_SDC)))

own_top = $(and $(filter eco,$(1)),$(filter $(TOP),$(2)))
routed_dir = $(if $(call own_top,$(1),$(2)),$(ECO_DIR),$(BUILD)/$(2)/eco)
views_dir = $(if $(call own_top,$(1),$(2)),$(ECO_VIEWS),$(BUILD)/$(2)/views)

# Extraction has one set of rules for ASAP7, so each corner's SPEF is a
# copy of the one file.
handoff_files = $(1).gds $(1).v $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_source = $(strip \
    $(if $(filter %.gds %.v,$(3)),$(call routed_dir,$(1),$(2))/$(3), \
    $(if $(filter %.spef,$(3)),$(call routed_dir,$(1),$(2))/$(2).spef, \
    $(call views_dir,$(1),$(2))/$(3))))

define handoff_file
$(HANDOFF)/$(1)/$(2)/$(3): $(call handoff_source,$(1),$(2),$(3))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_revision
.PHONY: handoff-$(1)
handoff-$(1): $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(1)/$(level)/,$(call handoff_files,$(level))))
	scripts/handoff_check.sh $(HANDOFF)/$(1) $(HANDOFF_LEVELS)
	cd $(HANDOFF)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
$(foreach level,$(HANDOFF_LEVELS),$(foreach file,$(call handoff_files,$(level)),$(eval $(call handoff_file,$(1),$(level),$(file)))))
endef
$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision))))

# The partitions are built first, and the top by a make of its own, so that
# it stands on their routed views, as under make signoff.
.PHONY: handoff
handoff:
	$(MAKE) $(foreach level,$(PARTITIONS),eco-gds-$(level) views-$(level))
	$(MAKE) BLOCK_VIEWS=routed $(addprefix handoff-,$(REVISIONS))
