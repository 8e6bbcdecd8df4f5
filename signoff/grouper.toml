include = "signoff/grouper.limits.toml"
design = "designs/grouper.json"

[files]
synth = "build/grouper/1_synth.v"
odb = "build/grouper/10_final.odb"
gds = "build/grouper/10_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/grouper_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/grouper_shift.sdc"]

# The bench stands the grouper in the whole design, whose banks hold these memories.
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are added after synthesis by the flow's scan stage"

[[allow]]
what = "unread_input"
names = ["cfg_split_threshold"]
reason = "the depth-split threshold is read only by the final revision; the pin is kept so both revisions have identical pins"
[[timing.port]]
name = ["dr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ray_*"]
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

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
