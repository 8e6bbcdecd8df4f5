include = ["signoff/palisade.limits.toml", "signoff/revision/palisade_$revision.toml"]
patience = 4

# The revision names its design file and its constant pins, which its own SDC holds by case analysis.
[vars]
revision = "base"

[files]
synth = "build/palisade/1_synth.v"
odb = "build/palisade/6_final.odb"
gds = "build/palisade/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/palisade_func.sdc", "flow/sdc/palisade_$revision.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/palisade_shift.sdc", "flow/sdc/palisade_$revision.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name = "grouper"
lef = "build/views/grouper.lef"
gds = "build/grouper/10_final.gds"
lib = { slow = "build/views/grouper_slow.lib", typical = "build/views/grouper_typical.lib", fast = "build/views/grouper_fast.lib" }

[[macro]]
name = "match_bank"
lef = "build/views/match_bank.lef"
gds = "build/match_bank/10_final.gds"
lib = { slow = "build/views/match_bank_slow.lib", typical = "build/views/match_bank_typical.lib", fast = "build/views/match_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are added after synthesis by the flow's scan stage"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is asynchronous and enters only the reset synchronizer"

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.227]
output_ns = [0.0, 0.227]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
