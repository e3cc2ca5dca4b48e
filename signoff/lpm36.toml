include = ["signoff/lpm36.limits.toml", "signoff/lpm36.sources.toml"]
design = "designs/lpm36.json"

[files]
synth = "build/lpm36/synth/lpm36.v"
def = "build/lpm36/pnr/final.def"
gds = "build/lpm36/gds/lpm36.gds"

# Reduced stack: the kit's technology LEF without M8, M9 and their vias
[platform]
lef = ["build/stack/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_shift.sdc"]

# Memories, with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv", "models/lpm_ram_model.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv", "models/lpm_ram_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv", "models/lpm_ram_model.sv"]

# Reserved request bits
[[allow]]
what = "unread_input"
names = ["req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]",
         "req_data[21]", "req_data[22]", "req_data[23]", "req_data[24]"]
reason = "bits 24 to 16 are reserved in every packet format and ignored, as the interface specifies"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# Power workload and feeds
[power]
mode = "func"
workload = "test=workload"

# Committed hand-off views, written by flow/views.tcl
[[rebuilt]]
committed = "views/lpm36.lef"
built = "build/lpm36/views/lpm36.lef"

[[rebuilt]]
committed = "views/lpm36_*.lib"
built = "build/lpm36/views/lpm36_*.lib"
