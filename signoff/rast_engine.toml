include = "signoff/rast_engine.limits.toml"
name = "rast_engine-$rev"
design = "designs/rast_engine.json"

[vars]
rev = "a"

[files]
synth = "build/rast_engine/synth.v"
def = "build/rast_engine/$rev/final.def"
gds = "build/rast_engine/$rev/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_engine_shift.sdc"]

# pin budgets: the top level takes 60% of the period between an engine pin and its own register
[[timing.port]]
name = ["rst_n", "rec_*", "drn_*", "stat_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# scan ports carry nothing in func and keep the share of the period that they have in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# the accumulator wrapper names both sizes, and LANES picks one
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# the top level's memories, which the bench runs around the engine
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]"]
reason = "bits 127 to 112 of a record carry the sort engine's Gaussian index, which rendering does not use, and the part start and end beats use only low bits"
