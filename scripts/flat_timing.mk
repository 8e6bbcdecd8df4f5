.PHONY: flat-timing flat-timing-fails

# FLAT TIMING
# The top with its blocks as full netlists, one sta session a mode and corner. It builds nothing.
FLAT_DIR := build/flat
FLAT_TOP := palisade
FLAT_TOP_NETLIST := build/palisade/6_final.v
FLAT_TOP_SPEF := build/palisade/6_final.spef
FLAT_SDC_STEM := flow/sdc/$(FLAT_TOP)
FLAT_GROUPER := build/grouper/10_final
FLAT_BANK := build/match_bank/10_final
FLAT_GROUPER_INSTANCES := u_grouper
FLAT_BANK_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_MACROS := fakeram7_256x32 fakeregfile_128x64
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_STA := timeout 3600 sta -no_init -no_splash -threads 4 -exit

# $(1) mode, $(2) corner, $(3) bank netlist, $(4) bank SPEF, $(5) run name under $(FLAT_DIR)
flat_session = env FLAT_TOP=$(FLAT_TOP) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_GROUPER).v $(3)" FLAT_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BLOCKS="$(foreach instance,$(FLAT_GROUPER_INSTANCES),$(instance) $(FLAT_GROUPER).spef) \
    $(foreach instance,$(FLAT_BANK_INSTANCES),$(instance) $(4))" \
  FLAT_MACROS="$(FLAT_MACROS)" FLAT_SDC=$(FLAT_SDC_STEM)_$(1).sdc FLAT_REPORT=$(FLAT_DIR)/$(5).rpt \
  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$(5).log 2>&1

# Both corners of a mode run side by side, at four threads each.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  pids=; \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$$mode,$$corner,$(FLAT_BANK).v,$(FLAT_BANK).spef,$${mode}_$$corner) & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do \
	    wait $$pid || status=1; \
	  done; \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    grep -h "^flat timing" $$log || { echo "flat timing $$mode $$corner: FAIL, no result in $$log"; tail -n 3 $$log; }; \
	  done; \
	done; \
	exit $$status

# CHECK ON BAD INPUTS
# A delay cell on a bank's SRAM clock must fail on slack, and a bank net without parasitics or a missing SPEF must
# stop the check. Each case also has to fail for its own reason.
FLAT_CASES := $(FLAT_DIR)/cases
flat-timing-fails:
	@mkdir -p $(FLAT_CASES)
	rm -f $(FLAT_CASES)/missing.spef
	! $(call flat_session,func,FF,$(FLAT_BANK).v,$(FLAT_CASES)/missing.spef,cases/missing_spef)
	grep "^flat timing func FF: FAIL, cannot read $(FLAT_CASES)/missing.spef" $(FLAT_CASES)/missing_spef.log
	tclsh tests/cases/flat_timing_drop_net.tcl $(FLAT_BANK).spef $(FLAT_CASES)/drop_net.spef
	! $(call flat_session,func,FF,$(FLAT_BANK).v,$(FLAT_CASES)/drop_net.spef,cases/drop_net)
	grep "^flat timing func FF: FAIL, .* drivers with loads have no parasitics" $(FLAT_CASES)/drop_net.log
	tclsh tests/cases/flat_timing_delay_cell.tcl $(FLAT_BANK).v $(FLAT_CASES)/delay_cell.v
	! $(call flat_session,func,FF,$(FLAT_CASES)/delay_cell.v,$(FLAT_BANK).spef,cases/delay_cell)
	grep "^flat timing func FF: FAIL, setup .* hold worst -" $(FLAT_CASES)/delay_cell.log
	grep "^worst hold endpoint: .*u_record_ram.u_macro/" $(FLAT_CASES)/delay_cell.rpt
