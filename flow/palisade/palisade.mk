ORFS_FLOW ?= /opt/orfs/flow
PLATFORM_DIR ?= $(ORFS_FLOW)/platforms/asap7
PALISADE_CPUS ?= 11-14
PYTHON_EXE ?= python3
OPENROAD_PINNED = taskset -c $(PALISADE_CPUS) openroad -threads 4 -no_init -exit

# PARTITION VIEWS
# Each view comes from the partition's routed database once it exists, else from its latest placed one.
VIEWS_DIR ?= build/views
VIEW_ODB_grouper ?= $(firstword $(wildcard build/grouper/*_final*.odb) $(lastword $(sort $(wildcard build/grouper/*_route*.odb))) \
                        $(lastword $(sort $(wildcard build/grouper/*_place*.odb))))
VIEW_ODB_match_bank ?= $(firstword $(wildcard build/match_bank/*_final*.odb) $(lastword $(sort $(wildcard build/match_bank/*_route*.odb))) \
                        $(lastword $(sort $(wildcard build/match_bank/*_place*.odb))))
VIEW_CORNERS = slow typical fast

.PHONY: views views-grouper views-match_bank
views: views-grouper views-match_bank

views-grouper: $(VIEWS_DIR)/grouper.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/grouper_$(corner).lib)
views-match_bank: $(VIEWS_DIR)/match_bank.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/match_bank_$(corner).lib)

.SECONDEXPANSION:
$(VIEWS_DIR)/%.lef: $$(VIEW_ODB_$$*) flow/views/abstract.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW_DESIGN=$* VIEW_ODB=$< VIEW_DIR=$(VIEWS_DIR) \
	  $(OPENROAD_PINNED) flow/views/abstract.tcl > $(VIEWS_DIR)/$*_lef.log 2>&1

define view_corner
$(VIEWS_DIR)/%_$(1).lib: $$$$(VIEW_ODB_$$$$*) flow/views/timing_model.tcl flow/sdc/$$$$*_func.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW_DESIGN=$$* VIEW_CORNER=$(1) VIEW_ODB=$$< VIEW_SDC=flow/sdc/$$*_func.sdc VIEW_DIR=$(VIEWS_DIR) \
	  VIEW_SPEF=$$(wildcard build/signoff/$$*/parasitics/$(1).spef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_PINNED) flow/views/timing_model.tcl > $(VIEWS_DIR)/$$*_$(1).log 2>&1
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# TOP SYNTHESIS
PALISADE_ORFS = $(abspath build/palisade/orfs)
PALISADE_ORFS_RESULTS = $(PALISADE_ORFS)/results/asap7/palisade/base

.PHONY: palisade-synth palisade-floorplan palisade-pdn palisade-place palisade
palisade-synth: build/palisade/1_synth.v
palisade-floorplan: build/palisade/2_1_floorplan.odb
palisade-pdn: build/palisade/2_2_pdn.odb
palisade-place: build/palisade/3_2_place.odb
palisade: palisade-report

# The platform overwrites DONT_USE_CELLS, so DFFHQx4, which has no scan twin, is barred on the command line.
build/palisade/1_synth.v: rtl/*.v flow/palisade/config.mk flow/palisade/flow.sdc flow/sdc/palisade_func.sdc \
                          $(VIEWS_DIR)/grouper_slow.lib $(VIEWS_DIR)/match_bank_slow.lib
	mkdir -p build/palisade
	taskset -c $(PALISADE_CPUS) $(MAKE) -C $(ORFS_FLOW) DESIGN_CONFIG=$(abspath flow/palisade/config.mk) \
	  WORK_HOME=$(PALISADE_ORFS) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" $(PALISADE_ORFS_RESULTS)/1_2_yosys.v \
	  > build/palisade/synth.log 2>&1
	cp $(PALISADE_ORFS_RESULTS)/1_2_yosys.v $@

# TOP STAGES
PALISADE_STAGE = VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_PINNED)
PALISADE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(VIEWS_DIR)/grouper.lef $(VIEWS_DIR)/match_bank.lef

.PHONY: palisade-scan palisade-report
palisade-scan: build/palisade/3_1_scan.odb
palisade-report: build/palisade/3_2_place.rpt

build/palisade/2_1_floorplan.odb: build/palisade/1_synth.v flow/palisade/floorplan.tcl flow/palisade/pin_regions.tcl \
                                  flow/palisade/libraries.tcl $(VIEWS_DIR)/grouper.lef $(VIEWS_DIR)/match_bank.lef
	$(PALISADE_STAGE) flow/palisade/floorplan.tcl > build/palisade/2_1_floorplan.log 2>&1

build/palisade/2_2_pdn.odb: build/palisade/2_1_floorplan.odb flow/palisade/pdn.tcl
	$(PALISADE_STAGE) flow/palisade/pdn.tcl > build/palisade/2_2_pdn.log 2>&1

# Scan flops replace the top's plain flops with the partitions' own script.
build/palisade/3_1_scan.odb: build/palisade/2_2_pdn.odb flow/tcl/scan.tcl flow/tcl/open.tcl flow/palisade/settings.tcl \
                             flow/palisade/flow.sdc
	LEVEL=palisade MODE=flow STAGE_IN=build/palisade/2_2_pdn.odb STAGE_OUT=$@ \
	  $(OPENROAD_PINNED) flow/tcl/scan.tcl > build/palisade/3_1_scan.log 2>&1

build/palisade/3_2_place.odb: build/palisade/3_1_scan.odb flow/palisade/place.tcl flow/palisade/pin_regions.tcl \
                              flow/palisade/libraries.tcl flow/palisade/flow.sdc flow/sdc/palisade_func.sdc
	$(PALISADE_STAGE) flow/palisade/place.tcl > build/palisade/3_2_place.log 2>&1

build/palisade/3_2_place.rpt: build/palisade/3_2_place.odb flow/palisade/report.tcl flow/palisade/picture.py
	$(PALISADE_STAGE) flow/palisade/report.tcl > $@ 2>&1
	$(PYTHON_EXE) flow/palisade/picture.py build/palisade/3_2_place.def build/palisade/3_2_place.png $(PALISADE_LEFS)
