ORFS_FLOW ?= /opt/orfs/flow
PLATFORM_DIR ?= $(ORFS_FLOW)/platforms/asap7
PYTHON_EXE ?= python3
# The views' and the top's OpenROAD runs keep 4 threads, so that they repeat exactly. PALISADE_CPUS (a taskset CPU
# list, for example 0-3) pins them and the top's synthesis to those CPUs; unset, nothing is pinned.
PALISADE_CPUS ?=
PALISADE_TASKSET = $(if $(PALISADE_CPUS),taskset -c $(PALISADE_CPUS))
PALISADE_OPENROAD = $(strip $(PALISADE_TASKSET) openroad -threads 4 -no_init -exit)
PARTITIONS := grouper match_bank
VIEW_CORNERS := slow typical fast

# PARTITION VIEWS
# The views come from the routed partitions. CI builds them from the placed databases instead (VIEW_STAGE=7_place),
# which is enough for the top's synthesis and early sign-off.
VIEW_STAGE ?= 10_final
VIEW_GOAL_10_final := final
VIEW_GOAL_7_place := place
VIEW_GOAL_8_cts := cts
VIEWS_DIR := build/views

.PHONY: views $(foreach partition,$(PARTITIONS),views-$(partition))
views: $(foreach partition,$(PARTITIONS),views-$(partition))

# $(1) partition. Each corner's Liberty is written in a session of its own, since with several corners loaded the
# fast view takes the slow clock-to-output. The routed partition's SPEF is named outright, not found by wildcard, so
# that its hash holds the SPEF even in a make begun before the router wrote it.
view_spef = $(if $(filter 10_final,$(VIEW_STAGE)),build/$(1)/10_final.spef)

define partition_views
views-$(1): $(VIEW_GOAL_$(VIEW_STAGE))-$(1)
	@mkdir -p $(VIEWS_DIR)
	@$(STAGE) $(VIEWS_DIR)/$(1).lef build/$(1)/$(VIEW_STAGE).odb flow/views/abstract.tcl -- \
	  env VIEW_DESIGN=$(1) VIEW_ODB=build/$(1)/$(VIEW_STAGE).odb VIEW_DIR=$(VIEWS_DIR) \
	  $(PALISADE_OPENROAD) flow/views/abstract.tcl
	@$(foreach corner,$(VIEW_CORNERS),$(STAGE) $(VIEWS_DIR)/$(1)_$(corner).lib build/$(1)/$(VIEW_STAGE).odb \
	  $(call view_spef,$(1)) flow/views/timing_model.tcl flow/sdc/$(1)_func.sdc -- \
	  env VIEW_DESIGN=$(1) VIEW_CORNER=$(corner) VIEW_ODB=build/$(1)/$(VIEW_STAGE).odb VIEW_SDC=flow/sdc/$(1)_func.sdc \
	  VIEW_DIR=$(VIEWS_DIR) VIEW_SPEF=$(call view_spef,$(1)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PALISADE_OPENROAD) flow/views/timing_model.tcl &&) true
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

VIEW_FILES := $(foreach partition,$(PARTITIONS),$(VIEWS_DIR)/$(partition).lef \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(partition)_$(corner).lib))
VIEW_LEFS := $(foreach partition,$(PARTITIONS),$(VIEWS_DIR)/$(partition).lef)

# TOP STAGES
# Each stage hashes its scripts, settings, views and the previous database, as the partitions' stages do.
PALISADE_ORFS = $(abspath build/palisade/orfs)
PALISADE_ORFS_RESULTS = $(PALISADE_ORFS)/results/asap7/palisade/base
PALISADE_RTL := $(addprefix rtl/,palisade.v scan_clock_mux.v reset_sync.v reset_retime.v config_regs.v hit_ports.v \
                  retire_seq.v palisade_defs.vh)
PALISADE_STAGE = env VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(PALISADE_OPENROAD)
PALISADE_COMMON := flow/palisade/libraries.tcl flow/palisade/partitions.tcl flow/palisade/settings.tcl \
                   flow/palisade/flow.sdc flow/sdc/palisade_func.sdc flow/sdc/palisade_$(REVISION).sdc $(VIEW_FILES)
PALISADE_BACKEND = env LEVEL=palisade STAGE_IN=build/palisade/$(1) STAGE_OUT=build/palisade/$(2) $(BACKEND_OPENROAD)
PALISADE_BACKEND_SETTINGS := flow/tcl/corners.tcl flow/tcl/hold.tcl flow/palisade/settings.tcl flow/palisade/flow.sdc \
                             flow/sdc/palisade_func.sdc flow/sdc/palisade_$(REVISION).sdc $(VIEW_FILES)

.PHONY: palisade palisade-synth palisade-floorplan palisade-pdn palisade-scan palisade-place palisade-report \
        palisade-cts palisade-route palisade-eco palisade-hold palisade-final palisade-gds
palisade: palisade-gds

# The platform overwrites DONT_USE_CELLS, so DFFHQx4, which has no scan twin, is barred on the command line. The
# ORFS make runs at -j1, as the partitions' does (Makefile, STAGES OF A PARTITION): its Yosys rule has two targets
# and is not grouped.
palisade-synth: views
	@mkdir -p build/palisade
	@$(STAGE) build/palisade/1_synth.v $(PALISADE_RTL) flow/palisade/config.mk $(PALISADE_COMMON) -- \
	  sh -c 'rm -rf $(PALISADE_ORFS) && $(PALISADE_TASKSET) $(MAKE) -j1 -C $(ORFS_FLOW) \
	    DESIGN_CONFIG=$(abspath flow/palisade/config.mk) WORK_HOME=$(PALISADE_ORFS) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" $(PALISADE_ORFS_RESULTS)/1_2_yosys.v && \
	    cp $(PALISADE_ORFS_RESULTS)/1_2_yosys.v build/palisade/1_synth.v'

palisade-floorplan: palisade-synth
	@$(STAGE) build/palisade/2_1_floorplan.odb build/palisade/1_synth.v flow/palisade/floorplan.tcl \
	  flow/palisade/pin_regions.tcl $(PALISADE_COMMON) -- $(PALISADE_STAGE) flow/palisade/floorplan.tcl

palisade-pdn: palisade-floorplan
	@$(STAGE) build/palisade/2_2_pdn.odb build/palisade/2_1_floorplan.odb flow/palisade/pdn.tcl $(PALISADE_COMMON) -- \
	  $(PALISADE_STAGE) flow/palisade/pdn.tcl

# Scan flops replace the top's plain flops with the partitions' own script.
palisade-scan: palisade-pdn
	@$(STAGE) build/palisade/3_1_scan.odb build/palisade/2_2_pdn.odb flow/tcl/scan.tcl flow/tcl/open.tcl \
	  $(PALISADE_COMMON) -- env LEVEL=palisade MODE=flow STAGE_IN=build/palisade/2_2_pdn.odb \
	  STAGE_OUT=build/palisade/3_1_scan.odb $(PALISADE_OPENROAD) flow/tcl/scan.tcl

palisade-place: palisade-scan
	@$(STAGE) build/palisade/3_2_place.odb build/palisade/3_1_scan.odb flow/palisade/place.tcl flow/tcl/stitch.tcl \
	  flow/palisade/pin_regions.tcl $(PALISADE_COMMON) -- $(PALISADE_STAGE) flow/palisade/place.tcl

palisade-report: palisade-place
	@$(STAGE) build/palisade/3_2_place.rpt build/palisade/3_2_place.odb flow/palisade/report.tcl \
	  flow/palisade/picture.py $(PALISADE_COMMON) -- sh -c '$(PALISADE_STAGE) flow/palisade/report.tcl \
	    > build/palisade/3_2_place.rpt && $(PYTHON_EXE) flow/palisade/picture.py build/palisade/3_2_place.def \
	    build/palisade/3_2_place.png $(PALISADE_LEFS)'

# BACK END OF THE TOP
palisade-cts: palisade-place
	@$(STAGE) build/palisade/4_cts.odb build/palisade/3_2_place.odb flow/palisade/cts.tcl flow/tcl/post_tree.tcl \
	  $(PALISADE_BACKEND_SETTINGS) -- $(call PALISADE_BACKEND,3_2_place.odb,4_cts.odb) flow/palisade/cts.tcl

palisade-route: palisade-cts
	@$(STAGE) build/palisade/5_route.odb build/palisade/4_cts.odb flow/tcl/route.tcl flow/tcl/markers.tcl \
	  $(PALISADE_BACKEND_SETTINGS) -- $(call PALISADE_BACKEND,4_cts.odb,5_route.odb) flow/tcl/route.tcl

# Timing repair on the routed database with extracted parasitics, as in the partitions. Flat timing of R22 read a
# bank-to-top path 24 ps worse than the views did, since a bank's clock pin sees the slew of a long top wire that
# its view leaves out, so threshold swaps go on until the views show 30 ps.
palisade-eco: palisade-route
	@$(STAGE) build/palisade/5_route.spef build/palisade/5_route.odb flow/tcl/extract.tcl -- \
	  $(call PALISADE_BACKEND,5_route.odb,5_route.spef) flow/tcl/extract.tcl
	@$(STAGE) build/palisade/5_eco.odb build/palisade/5_route.odb build/palisade/5_route.spef flow/tcl/eco.tcl \
	  flow/tcl/markers.tcl $(PALISADE_BACKEND_SETTINGS) -- env STAGE_SPEF=build/palisade/5_route.spef ECO_SETUP_MARGIN=30 \
	  $(call PALISADE_BACKEND,5_route.odb,5_eco.odb) flow/tcl/eco.tcl

# Hold margin by threshold swaps on the repaired database (flow/palisade/hold_margin.tcl), where the revision names
# one: the final drop's top of R47 held a port path by 2.86 ps in the flow, which sign-off read at -0.55 ps in func
# and -3.1 ps in shift. The base's top held by 4.03 ps at sign-off (R39), and its database goes through unchanged.
HOLD_MARGIN_palisade_split := 10

palisade-hold: palisade-eco
	@$(STAGE) build/palisade/5_eco.spef build/palisade/5_eco.odb flow/tcl/extract.tcl -- \
	  $(call PALISADE_BACKEND,5_eco.odb,5_eco.spef) flow/tcl/extract.tcl
	@$(STAGE) build/palisade/5_hold.odb build/palisade/5_eco.odb build/palisade/5_eco.spef flow/palisade/hold_margin.tcl \
	  $(PALISADE_BACKEND_SETTINGS) -- env STAGE_SPEF=build/palisade/5_eco.spef SETUP_MARGIN=30 \
	  $(if $(HOLD_MARGIN_palisade_$(REVISION)),HOLD_MARGIN=$(HOLD_MARGIN_palisade_$(REVISION))) \
	  $(call PALISADE_BACKEND,5_eco.odb,5_hold.odb) flow/palisade/hold_margin.tcl

palisade-final: palisade-hold
	@$(STAGE) build/palisade/6_final.odb build/palisade/5_hold.odb flow/tcl/finish.tcl \
	  $(PALISADE_BACKEND_SETTINGS) -- $(call PALISADE_BACKEND,5_hold.odb,6_final.odb) flow/tcl/finish.tcl

palisade-gds: palisade-final gds-grouper gds-match_bank
	@$(STAGE) build/palisade/6_final.gds build/palisade/6_final.odb build/palisade/6_final.def flow/tcl/gds.tcl \
	  flow/palisade/settings.tcl $(VIEW_LEFS) build/grouper/10_final.gds build/match_bank/10_final.gds -- \
	  tclsh flow/tcl/gds.tcl palisade 6_final

PALISADE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(VIEW_LEFS)
