.PHONY: compare-revisions compare-revisions-fails

# REVISIONS
# The final drop must keep the base's abstracts and port budgets. Like flat-timing, this builds nothing, so both
# revisions' views must be current.
COMPARE := python3 scripts/compare_revisions.py
COMPARE_DIR := build/compare
COMPARE_PARTITIONS := grouper match_bank
COMPARE_LEVELS := grouper match_bank palisade

compare-revisions:
	$(COMPARE) $(foreach partition,$(COMPARE_PARTITIONS),--lef build/views/$(partition).lef \
	  $(SPLIT_TREE)/build/views/$(partition).lef) \
	  $(foreach level,$(COMPARE_LEVELS),--toml signoff/$(level).toml $(SPLIT_TREE)/signoff/$(level).toml)

# BAD INPUTS
# Copies of the grouper's abstract with bk_bank[0] one M4 track (48 nm) higher and with dr_valid on M6 instead of M4,
# of its functional SDC with the ray query's output budget 1 ps longer, and of its sign-off configuration with the
# depth resolve's input budget 1 ps longer. Each must fail for its own reason. The abstract with every number written
# to four places must still match.
compare-revisions-fails:
	@mkdir -p $(COMPARE_DIR)
	awk '{ for (i = 1; i <= NF; i++) if ($$i ~ /^-?[0-9]+(\.[0-9]+)?$$/) $$i = sprintf("%.4f", $$i); print }' \
	  build/views/grouper.lef > $(COMPARE_DIR)/grouper_renumbered.lef
	$(COMPARE) --lef build/views/grouper.lef $(COMPARE_DIR)/grouper_renumbered.lef
	awk '$$1 == "PIN" { pin = $$2 } pin == "bk_bank[0]" && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048 } { print }' \
	  build/views/grouper.lef > $(COMPARE_DIR)/grouper_moved.lef
	! $(COMPARE) --lef build/views/grouper.lef $(COMPARE_DIR)/grouper_moved.lef > $(COMPARE_DIR)/moved.log
	grep -A1 '^FAIL pins grouper: 1 of' $(COMPARE_DIR)/moved.log | grep '^  bk_bank\[0\]: M4 RECT .* moved to RECT'
	awk '$$1 == "PIN" { pin = $$2 } pin == "dr_valid" && $$1 == "LAYER" { $$2 = "M6" } { print }' \
	  build/views/grouper.lef > $(COMPARE_DIR)/grouper_layer.lef
	! $(COMPARE) --lef build/views/grouper.lef $(COMPARE_DIR)/grouper_layer.lef > $(COMPARE_DIR)/layer.log
	grep -A1 '^FAIL pins grouper: 1 of' $(COMPARE_DIR)/layer.log | grep '^  dr_valid: layer M4 changed to M6'
	sed '/set_output_delay .* -max 535 /s/535/536/' flow/sdc/grouper_func.sdc > $(COMPARE_DIR)/grouper_func.sdc
	! $(COMPARE) --sdc-base flow/sdc/grouper_func.sdc --sdc-split $(COMPARE_DIR)/grouper_func.sdc \
	  > $(COMPARE_DIR)/output_delay.log
	grep '^  set_output_delay -max -clock clk ray_q_valid: 535 .* in base, 536 .* in split' \
	  $(COMPARE_DIR)/output_delay.log
	sed 's/^input_ns = \[0.0, 0.400\]/input_ns = [0.0, 0.401]/' signoff/grouper.toml > $(COMPARE_DIR)/grouper.toml
	! $(COMPARE) --toml signoff/grouper.toml $(COMPARE_DIR)/grouper.toml > $(COMPARE_DIR)/configured.log
	grep -A1 '^FAIL configured budgets grouper: 1 group' $(COMPARE_DIR)/configured.log | \
	  grep '^  timing.port dr_\* func: .*"input_ns": \[0.0, 0.4\].* in base, .*"input_ns": \[0.0, 0.401\]'
