BACKEND_THREADS := 8
BACKEND_OPENROAD := openroad -exit -no_init -threads $(BACKEND_THREADS)

.PHONY: $(foreach level,$(LEVELS),cts-$(level) route-$(level) eco-$(level) final-$(level) gds-$(level))

# BACK END OF A PARTITION
# $(1) level; each stage hashes its scripts, constraints and the previous database, as the front stages do.
define backend
BACKEND_SETTINGS_$(1) := flow/tcl/corners.tcl flow/tcl/hold.tcl flow/$(1)/settings.tcl flow/$(1)/flow.sdc flow/sdc/$(1)_func.sdc
BACKEND_RUN_$(1) = env LEVEL=$(1) STAGE_IN=build/$(1)/$$(1) STAGE_OUT=build/$(1)/$$(2) $(BACKEND_OPENROAD)

cts-$(1): place-$(1)
	@$(STAGE) build/$(1)/8_cts.odb build/$(1)/7_place.odb $$(BACKEND_SETTINGS_$(1)) flow/tcl/cts.tcl \
	  flow/tcl/post_tree.tcl -- \
	  $$(call BACKEND_RUN_$(1),7_place.odb,8_cts.odb) flow/tcl/cts.tcl

route-$(1): cts-$(1)
	@$(STAGE) build/$(1)/9_route.odb build/$(1)/8_cts.odb $$(BACKEND_SETTINGS_$(1)) flow/tcl/route.tcl \
	  flow/tcl/markers.tcl -- \
	  $$(call BACKEND_RUN_$(1),8_cts.odb,9_route.odb) flow/tcl/route.tcl

# Timing repair on the routed database with extracted parasitics. ECO_ROUTE_LEVEL_REVISION = full routes every
# signal net again after the repair (flow/tcl/eco.tcl, DETAILED ROUTE). Where it does, PORT_SHARE_LEVEL_REVISION
# (ps) gives the top's share of the level's port budgets, and gates on output port paths short of it take their
# input from higher up a buffer chain (flow/tcl/port_paths.tcl).
eco-$(1): route-$(1)
	@$(STAGE) build/$(1)/9_route.spef build/$(1)/9_route.odb flow/tcl/extract.tcl -- \
	  $$(call BACKEND_RUN_$(1),9_route.odb,9_route.spef) flow/tcl/extract.tcl
	@$(STAGE) build/$(1)/9_eco.odb build/$(1)/9_route.odb build/$(1)/9_route.spef $$(BACKEND_SETTINGS_$(1)) \
	  flow/tcl/eco.tcl flow/tcl/markers.tcl flow/tcl/extract.tcl flow/tcl/port_paths.tcl -- \
	  env STAGE_SPEF=build/$(1)/9_route.spef ECO_ROUTE=$$(or $$(ECO_ROUTE_$(1)_$$(REVISION)),incremental) \
	  $$(if $$(PORT_SHARE_$(1)_$$(REVISION)),PORT_SHARE=$$(PORT_SHARE_$(1)_$$(REVISION))) \
	  $$(if $$(ECO_ROUTE_THREADS_$(1)_$$(REVISION)),ECO_ROUTE_THREADS=$$(ECO_ROUTE_THREADS_$(1)_$$(REVISION))) \
	  $$(call BACKEND_RUN_$(1),9_route.odb,9_eco.odb) flow/tcl/eco.tcl

final-$(1): eco-$(1)
	@$(STAGE) build/$(1)/10_final.odb build/$(1)/9_eco.odb $$(BACKEND_SETTINGS_$(1)) flow/tcl/finish.tcl -- \
	  $$(call BACKEND_RUN_$(1),9_eco.odb,10_final.odb) flow/tcl/finish.tcl

gds-$(1): final-$(1)
	@$(STAGE) build/$(1)/10_final.gds build/$(1)/10_final.odb build/$(1)/10_final.def flow/$(1)/settings.tcl flow/tcl/gds.tcl -- \
	  tclsh flow/tcl/gds.tcl $(1) 10_final
endef

# The final drop's grouper: its routed database took 9 cells and 18 nets from the ECO, and the router's ECO mode
# did not converge around them (runs/r42_final_drop_closure.rst, R44).
ECO_ROUTE_grouper_split := full
ECO_ROUTE_THREADS_grouper_split := 14

# The final drop's grouper met dr_ready by 2.1 ps in R45, and the top's port buffer alone took 35.7 ps of its 35 ps
# share (runs/r46_final_drop_top.rst). The base's levels keep their ports' paths as closed.
PORT_SHARE_grouper_split := 35

$(foreach level,$(LEVELS),$(eval $(call backend,$(level))))
