# HAND-OFF VIEWS
# Like flat-timing, the target builds no database, so a revision must have been taken to GDS first (make palisade-gds
# or make signoff).
REVISIONS := base split
HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := grouper match_bank palisade
HANDOFF_MODES := func shift

# REVISIONS
# Each revision names its build folder and the top's revision SDC, which sign-off reads after the mode's own.
HANDOFF_BUILD_base := build/
HANDOFF_TOP_SDC_base := flow/sdc/palisade_base.sdc
HANDOFF_BUILD_split := $(SPLIT_TREE)/build/
HANDOFF_TOP_SDC_split := flow/sdc/palisade_split.sdc

# FINISHED DATABASES
HANDOFF_STEM_grouper := 10_final
HANDOFF_STEM_match_bank := 10_final
HANDOFF_STEM_palisade := 6_final
HANDOFF_PARTITIONS_palisade := grouper match_bank

# The top's abstract is opened over the thermal sensor's keep-out below M5, and its Liberty's clock tree paths count
# the partitions' own trees.
HANDOFF_ABSTRACT_palisade := flow/views/abstract_top.tcl
HANDOFF_TIMING_MODEL_palisade := flow/views/timing_model_top.tcl

# $(1) revision, $(2) level, $(3) mode
handoff_sdc = flow/sdc/$(2)_$(3).sdc $(if $(filter palisade,$(2)),$(HANDOFF_TOP_SDC_$(1)))

# $(1) revision, $(2) level, $(3) corner
handoff_liberty = $(foreach partition,$(HANDOFF_PARTITIONS_$(2)),$(HANDOFF_DIR)/$(1)/$(partition)/$(partition)_$(3).lib)

.PHONY: handoff $(foreach revision,$(REVISIONS),handoff-$(revision) \
          $(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level)))
handoff: $(foreach revision,$(REVISIONS),handoff-$(revision))

# $(1) revision, $(2) level, $(3) hand-off folder, $(4) finished database without its extension. The top's Liberty is
# written against its partitions' hand-off Liberty of the same corner, so the partitions come first. Each corner has
# a session of its own, as in the partitions' views, and each mode's SDC holds the files that sign-off reads.
define handoff_level
handoff-$(1)-$(2): $(foreach partition,$(HANDOFF_PARTITIONS_$(2)),handoff-$(1)-$(partition))
	@mkdir -p $(3)
	@$$(STAGE) $(3)/$(2).gds $(4).gds -- cp $(4).gds $(3)/$(2).gds
	@$$(STAGE) $(3)/$(2).v $(4).v -- cp $(4).v $(3)/$(2).v
	@$$(STAGE) $(3)/$(2).spef $(4).spef -- cp $(4).spef $(3)/$(2).spef
	@$$(foreach mode,$$(HANDOFF_MODES),$$(STAGE) $(3)/$(2)_$$(mode).sdc $$(call handoff_sdc,$(1),$(2),$$(mode)) -- \
	  sh -c 'cat $$(call handoff_sdc,$(1),$(2),$$(mode)) > $(3)/$(2)_$$(mode).sdc' &&) true
	@$$(STAGE) $(3)/$(2).lef $(4).odb flow/views/abstract.tcl $(HANDOFF_ABSTRACT_$(2)) -- \
	  env VIEW_DESIGN=$(2) VIEW_ODB=$(4).odb VIEW_DIR=$(3) $$(PALISADE_OPENROAD) \
	  $(or $(HANDOFF_ABSTRACT_$(2)),flow/views/abstract.tcl)
	@$$(foreach corner,$$(VIEW_CORNERS),$$(STAGE) $(3)/$(2)_$$(corner).lib $(4).odb $(4).spef $(3)/$(2)_func.sdc \
	  $$(call handoff_liberty,$(1),$(2),$$(corner)) flow/views/timing_model.tcl $(HANDOFF_TIMING_MODEL_$(2)) -- \
	  env VIEW_DESIGN=$(2) VIEW_CORNER=$$(corner) VIEW_ODB=$(4).odb VIEW_SPEF=$(4).spef VIEW_SDC=$(3)/$(2)_func.sdc \
	  VIEW_LIBERTY="$$(call handoff_liberty,$(1),$(2),$$(corner))" VIEW_DIR=$(3) PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(PALISADE_OPENROAD) $(or $(HANDOFF_TIMING_MODEL_$(2)),flow/views/timing_model.tcl) &&) true
endef

# $(1) revision, $(2) level
handoff_database = $(HANDOFF_BUILD_$(1))$(2)/$(HANDOFF_STEM_$(2))
handoff_rules = $(call handoff_level,$(1),$(2),$(HANDOFF_DIR)/$(1)/$(2),$(call handoff_database,$(1),$(2)))

$(foreach revision,$(REVISIONS),$(eval handoff-$(revision): \
  $(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level))))
$(foreach revision,$(REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(revision),$(level)))))
