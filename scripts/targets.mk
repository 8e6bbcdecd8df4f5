.PHONY: targets check-targets check-targets-fails

TARGETS_OPENROAD := openroad -exit -no_init -threads 4
TARGETS_DIR := build/targets
TARGET_LEVELS := grouper match_bank palisade
TARGET_DB_grouper ?= build/grouper/10_final.odb
TARGET_DB_match_bank ?= build/match_bank/10_final.odb
TARGET_DB_palisade ?= build/palisade/6_final.odb

# Lines that the check prints, without the tool's banner and messages
TARGETS_SHOW := grep -E '^(TARGETS|PASS|FAIL|clock|open region)'

targets: check-targets

# FINISHED LEVELS
# Every level runs even when one fails, so each log holds its own figures.
check-targets:
	@mkdir -p $(TARGETS_DIR)
	@failed=""; \
	$(foreach level,$(TARGET_LEVELS),env LEVEL=$(level) STAGE_IN=$(TARGET_DB_$(level)) \
	  $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/$(level).log 2>&1 || failed="$$failed $(level)"; \
	  $(TARGETS_SHOW) $(TARGETS_DIR)/$(level).log;) \
	if [ -n "$$failed" ]; then echo "check-targets failed:$$failed"; exit 1; fi

# BAD INPUTS
# $(1) case, $(2) level, $(3) FAIL lines that the check must print on the damaged copy, with + for a space. The copy
# keeps the level's own SPEF, since no case changes a net.
define target_case
	env STAGE_IN=$(TARGET_DB_$(2)) STAGE_OUT=$(TARGETS_DIR)/$(1).odb $(TARGETS_OPENROAD) tests/cases/targets_$(1).tcl \
	  > $(TARGETS_DIR)/$(1)_damage.log 2>&1
	! env LEVEL=$(2) STAGE_IN=$(TARGETS_DIR)/$(1).odb SPEF=$(basename $(TARGET_DB_$(2))).spef \
	  $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/$(1).log 2>&1
	$(foreach line,$(3),grep -E '^FAIL $(subst +, ,$(line))' $(TARGETS_DIR)/$(1).log &&) true

endef

check-targets-fails:
	@mkdir -p $(TARGETS_DIR)
	$(call target_case,slvt,match_bank,slvt+[0-9])
	$(call target_case,utilization,match_bank,utilization+[0-9])
	$(call target_case,supply_m7,match_bank,supply+wiring)
	$(call target_case,clock,match_bank,clock+skew clock+insertion)
	$(call target_case,pins,grouper,pins+dr_ supply+pins+above)
	$(call target_case,keepout,palisade,keep-out+instances keep-out+wires)
	$(call target_case,channel,palisade,channel+u_)
	! env LEVEL=match_bank STAGE_IN=$(TARGET_DB_match_bank) SPEF=$(TARGETS_DIR)/missing.spef \
	  $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/no_spef.log 2>&1
	grep -E '^FAIL clock tree could not run' $(TARGETS_DIR)/no_spef.log
