FLOW_HOME ?= /opt/orfs/flow
THREADS := 4
export PROJECT_DIR := $(CURDIR)

LEVELS := grouper match_bank

# REVISION
# The base revision builds in this tree, and the final drop (REVISION=split) in a tree of its own, see FINAL DROP.
REVISION ?= base
export REVISION
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAGE := flow/stage.sh
RTL_WRAPPERS_grouper := rtl/reset_retime.v rtl/clock_gate.v
RTL_WRAPPERS_match_bank := rtl/record_ram.v rtl/visibility_ram.v rtl/reset_retime.v rtl/clock_gate.v
COMMON := flow/tcl/open.tcl
# Only the grouper reads the revision include (flow/grouper/config.mk). The bank's synthesis leaves it out of its
# hash, since both revisions share the bank's one build folder: with it, each revision's make took the other's bank
# for changed and synthesised it again, and two makes could do so in that folder at once.
REVISION_INCLUDE_grouper := rtl/revision_$(REVISION).vh

.PHONY: all model bench signoff check-floorplan check-floorplan-fails \
        $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pins-$(level) macros-$(level) pdn-$(level) scan-$(level) place-$(level) report-$(level) early-$(level))

all: palisade-gds

# STAGES OF A PARTITION
# $(1) level; every stage hashes its scripts, settings and the previous database.
# The ORFS make runs at -j1. ORFS makes 1_2_yosys.v and 1_2_yosys.sdc by one rule with two targets that is not
# grouped; with job slots taken from this make through MAKEFLAGS, it would run that recipe once for each target at
# the same time, two Yosys runs writing one results folder.
define partition
ORFS_$(1) := make -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  DONT_USE_CELLS="$(DONT_USE)"
RTL_$(1) := $$(sort $$(wildcard rtl/$(1)*.v) $$(REVISION_INCLUDE_$(1))) $$(RTL_WRAPPERS_$(1)) rtl/palisade_defs.vh
SETTINGS_$(1) := $(COMMON) flow/$(1)/settings.tcl flow/$(1)/flow.sdc flow/sdc/$(1)_func.sdc
RUN_$(1) = env LEVEL=$(1) MODE=flow STAGE_IN=build/$(1)/$$(1) STAGE_OUT=build/$(1)/$$(2) $(OPENROAD)

synth-$(1):
	@$(STAGE) build/$(1)/1_synth.odb flow/$(1)/config.mk $$(SETTINGS_$(1)) $$(RTL_$(1)) -- \
	  sh -c 'rm -rf build/$(1)/orfs && $$(ORFS_$(1)) synth && cp build/$(1)/orfs/results/asap7/$(1)/base/1_synth.odb build/$(1)/1_synth.odb'
	@cp -p build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v build/$(1)/1_synth.v

floorplan-$(1): synth-$(1)
	@$(STAGE) build/$(1)/2_floorplan.odb build/$(1)/1_synth.odb $$(SETTINGS_$(1)) flow/tcl/floorplan.tcl -- \
	  $$(call RUN_$(1),1_synth.odb,2_floorplan.odb) flow/tcl/floorplan.tcl

pins-$(1): floorplan-$(1)
	@$(STAGE) build/$(1)/3_pins.odb build/$(1)/2_floorplan.odb $$(SETTINGS_$(1)) flow/tcl/pins.tcl flow/$(1)/pins.tcl -- \
	  $$(call RUN_$(1),2_floorplan.odb,3_pins.odb) flow/tcl/pins.tcl

macros-$(1): pins-$(1)
	@$(STAGE) build/$(1)/4_macros.odb build/$(1)/3_pins.odb $$(SETTINGS_$(1)) flow/tcl/macros.tcl $$(wildcard flow/$(1)/macros.tcl) -- \
	  $$(call RUN_$(1),3_pins.odb,4_macros.odb) flow/tcl/macros.tcl

pdn-$(1): macros-$(1)
	@$(STAGE) build/$(1)/5_pdn.odb build/$(1)/4_macros.odb $$(SETTINGS_$(1)) flow/tcl/pdn.tcl -- \
	  $$(call RUN_$(1),4_macros.odb,5_pdn.odb) flow/tcl/pdn.tcl

scan-$(1): pdn-$(1)
	@$(STAGE) build/$(1)/6_scan.odb build/$(1)/5_pdn.odb $$(SETTINGS_$(1)) flow/tcl/scan.tcl -- \
	  $$(call RUN_$(1),5_pdn.odb,6_scan.odb) flow/tcl/scan.tcl

place-$(1): scan-$(1)
	@$(STAGE) build/$(1)/7_place.odb build/$(1)/6_scan.odb $$(SETTINGS_$(1)) flow/tcl/place.tcl flow/tcl/stitch.tcl -- \
	  $$(call RUN_$(1),6_scan.odb,7_place.odb) flow/tcl/place.tcl

report-$(1): place-$(1)
	env QT_QPA_PLATFORM=offscreen LEVEL=$(1) MODE=func STAGE_IN=build/$(1)/7_place.odb PICTURE=build/$(1)/7_place.png \
	  $(OPENROAD) flow/tcl/report.tcl 2>&1 | tee build/$(1)/logs/7_place_report.log

early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early build/$(1)/7_place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call partition,$(level))))

# BACK END OF THE PARTITIONS
include flow/backend.mk

# CHECKS
check-floorplan: $(foreach level,$(LEVELS),place-$(level))
	$(foreach level,$(LEVELS),env LEVEL=$(level) STAGE_IN=build/$(level)/7_place.odb $(OPENROAD) scripts/check_floorplan.tcl &&) true

# A pin moved to a wrong side must fail the floorplan check.
check-floorplan-fails: place-grouper
	env LEVEL=grouper STAGE_IN=build/grouper/7_place.odb STAGE_OUT=build/grouper/bad_pin.odb \
	  $(OPENROAD) tests/cases/move_pin.tcl
	! env LEVEL=grouper STAGE_IN=build/grouper/bad_pin.odb $(OPENROAD) scripts/check_floorplan.tcl

model:
	model/murphi/run.sh

bench:
	$(foreach level,palisade $(LEVELS),signoff run signoff/$(level).toml --only design,bench &&) true

# SIGN-OFF
# Every level from the sources to GDS, the command at every level, and the project's own checks. The top's run
# reads the partitions' reports for their levels and power, so it starts only once both have been written. The
# project's checks read only the finished netlists, databases and SPEF, so they start once every level has its GDS
# and run beside the sign-off runs (make -j4 signoff). A failing step stops none of the others, and the target
# fails if any did.
SIGNOFF_LEVELS_base := match_bank grouper palisade
SIGNOFF_LEVELS_split := grouper palisade
SIGNOFF_LEVELS := $(SIGNOFF_LEVELS_$(REVISION))
SIGNOFF_VARS_grouper := -D revision=$(REVISION)
SIGNOFF_VARS_palisade := -D revision=$(REVISION)
VERDICTS := build/verdicts
PROJECT_CHECKS := scan-shift four-state check-targets flat-timing

.PHONY: $(foreach level,$(SIGNOFF_LEVELS),signoff-$(level)) project-checks
# Under make signoff in the base tree, the partitions' sign-off runs, and so the top's, start once the final drop's
# grouper has its GDS: that grouper's ECO routes every net again and takes about 25 GB, more than is left beside
# three sign-off runs on a machine of 47 GB.
SIGNOFF_AFTER_base := $(if $(filter signoff,$(MAKECMDGOALS)),build-split-grouper)
signoff-match_bank signoff-grouper: palisade-gds $(SIGNOFF_AFTER_$(REVISION))
signoff-palisade: $(patsubst %,signoff-%,$(filter-out palisade,$(SIGNOFF_LEVELS)))

# A release run (make signoff RELEASE=1) judges every level at the release bars, with nothing open, in place of
# recording its figures; the record check then holds the figures to runs/signoff.csv.
SIGNOFF_RUN_MODE := $(if $(RELEASE),--release,--record)

$(foreach level,$(SIGNOFF_LEVELS),signoff-$(level)):
	@mkdir -p $(VERDICTS)
	@signoff run signoff/$(@:signoff-%=%).toml $(SIGNOFF_VARS_$(@:signoff-%=%)) -j 8 $(SIGNOFF_RUN_MODE); \
	  echo $$? > $(VERDICTS)/$(@:signoff-%=%)

project-checks: palisade-gds
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/checks
	@$(MAKE) -k $(PROJECT_CHECKS); echo $$? > $(VERDICTS)/checks

# The base's make signoff also signs off the final drop, in its own tree (see FINAL DROP), once the base's banks,
# which both revisions share, are signed off. Its verdict is the final drop's make signoff.
SIGNOFF_SPLIT_base := signoff-split
SIGNOFF_VERDICTS := $(SIGNOFF_LEVELS) checks $(if $(SIGNOFF_SPLIT_$(REVISION)),split)

signoff: signoff-palisade project-checks $(SIGNOFF_SPLIT_$(REVISION))
	@status=0; \
	for verdict in $(SIGNOFF_VERDICTS); do \
	  test "$$(cat $(VERDICTS)/$$verdict)" = 0 || { echo "signoff: $$verdict failed"; status=1; }; \
	done; \
	exit $$status

# FINAL DROP
# The final drop builds under build/split, in a tree whose entries link to this checkout's and whose build folder is
# its own, so that every script's paths serve both revisions unchanged. Its runs folder is runs/split, which holds
# the final drop's own sign-off figures (signoff.csv), since sign-off keeps one set of figures for each level name.
# Its banks link to the base's, since their RTL and flow are the same in both revisions: make split-signoff signs
# off its grouper and top, after the base's banks.
SPLIT_TREE := build/split
SPLIT_ENTRIES := Makefile designs doc flow model rtl scripts signoff tb tests

.PHONY: split-tree
split-tree:
	@mkdir -p $(SPLIT_TREE)/build/signoff
	@$(foreach entry,$(SPLIT_ENTRIES),ln -sfn $(CURDIR)/$(entry) $(SPLIT_TREE)/$(entry) &&) true
	@mkdir -p $(CURDIR)/runs/split
	@ln -sfn $(CURDIR)/runs/split $(SPLIT_TREE)/runs
	@ln -sfn $(CURDIR)/build/match_bank $(SPLIT_TREE)/build/match_bank
	@ln -sfn $(CURDIR)/build/signoff/match_bank $(SPLIT_TREE)/build/signoff/match_bank

split-%: split-tree
	$(MAKE) -C $(SPLIT_TREE) REVISION=split $*

# The final drop's grouper, the longest build of all, starts at once beside the base's levels; its top is built once
# the shared banks have their GDS, and its sign-off runs start once the banks' sign-off, whose reports its top reads,
# has passed.
.PHONY: build-split-grouper build-split signoff-split
build-split-grouper: split-tree
	$(MAKE) -C $(SPLIT_TREE) REVISION=split gds-grouper

build-split: gds-match_bank build-split-grouper
	$(MAKE) -C $(SPLIT_TREE) REVISION=split palisade-gds

signoff-split: signoff-match_bank build-split
	@mkdir -p $(VERDICTS)
	@$(MAKE) -C $(SPLIT_TREE) REVISION=split signoff; echo $$? > $(VERDICTS)/split

# TOP LEVEL AND PARTITION VIEWS
include flow/palisade/palisade.mk
include flow/handoff.mk

# PROJECT CHECKS
include scripts/simulation.mk scripts/targets.mk scripts/flat_timing.mk scripts/compare.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh
