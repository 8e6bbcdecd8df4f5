include = ["signoff/grouper.limits.toml", "signoff/revision/grouper_$revision.toml"]

# The revision names its design file, whose list begins with the revision include, and its constant pins.
[vars]
revision = "base"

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

# The top's bench cannot see the grouper's own ports, so this bench judges them around resets.
[[extra_bench]]
top = "grouper_tb"
files = ["tb/grouper_tb.sv"]
inc = ["rtl"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are added after synthesis by the flow's scan stage"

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

[[allow]]
what = "unread_input"
names = ["dr_data[157]", "dr_data[161]", "dr_data[162]", "dr_data[163]", "dr_data[164]", "dr_data[165]",
  "dr_data[166]", "dr_data[167]", "dr_data[168]", "dr_data[169]", "dr_data[170]", "dr_data[171]", "dr_data[172]",
  "dr_data[317]", "dr_data[318]", "dr_data[319]", "dr_data[321]", "dr_data[322]", "dr_data[323]", "dr_data[324]",
  "dr_data[325]", "dr_data[326]", "dr_data[327]", "dr_data[328]", "dr_data[329]", "dr_data[330]", "dr_data[331]",
  "dr_data[332]", "dr_data[477]", "dr_data[478]", "dr_data[479]", "dr_data[481]", "dr_data[482]", "dr_data[483]",
  "dr_data[484]", "dr_data[485]", "dr_data[486]", "dr_data[487]", "dr_data[488]", "dr_data[489]", "dr_data[490]",
  "dr_data[491]", "dr_data[492]", "dr_data[637]", "dr_data[638]", "dr_data[639]"]
reason = "reserved sample bits and the kind and position fields of samples 1 to 3, which the interface leaves unread (Palisade-SVM interface, Quad)"
