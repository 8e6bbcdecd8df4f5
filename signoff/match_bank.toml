include = "signoff/match_bank.limits.toml"
design = "designs/match_bank.json"

[files]
synth = "build/match_bank/1_synth.v"
odb = "build/match_bank/10_final.odb"
gds = "build/match_bank/10_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/match_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/match_bank_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are added after synthesis by the flow's scan stage"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.636]
output_ns = [0.0, 0.636]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
