SIMULATION_LEVELS := grouper match_bank palisade

.PHONY: simulation scan-shift scan-shift-fails four-state four-state-fails \
        $(addprefix scan-shift-,$(SIMULATION_LEVELS)) $(addprefix four-state-,$(SIMULATION_LEVELS))

simulation: scan-shift four-state

# SCAN SHIFT
# Levels are independent runs, so make -j3 runs them side by side.
scan-shift: $(addprefix scan-shift-,$(SIMULATION_LEVELS))

$(addprefix scan-shift-,$(SIMULATION_LEVELS)): scan-shift-%:
	scripts/scan_shift.sh $*

# A bank netlist with the first scan input tied low must fail the shift check itself (status 1).
scan-shift-fails:
	mkdir -p build/sim
	sed -f tests/cases/scan_shift_broken_chain.sed build/match_bank/10_final.v > build/sim/match_bank_broken_chain.v
	! cmp -s build/match_bank/10_final.v build/sim/match_bank_broken_chain.v
	status=0; scripts/scan_shift.sh match_bank build/sim/match_bank_broken_chain.v || status=$$?; test $$status -eq 1

# FOUR-STATE RESET
four-state: $(addprefix four-state-,$(SIMULATION_LEVELS))

$(addprefix four-state-,$(SIMULATION_LEVELS)): four-state-%:
	scripts/four_state.tcl $*

# A bank without the reset of its unused token count, and a grouper whose match stage leaves one bit of its miss order
# undriven, must each fail the check itself (status 1): the first in the idle cycles, the second under the tile.
four-state-fails:
	status=0; scripts/four_state.tcl match_bank tests/cases/four_state_token_reset.sed || status=$$?; test $$status -eq 1
	status=0; scripts/four_state.tcl grouper tests/cases/four_state_undriven_take.sed || status=$$?; test $$status -eq 1
