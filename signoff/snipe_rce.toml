include = ["signoff/snipe_rce.limits.toml", "signoff/snipe_rce.layout.toml", "signoff/snipe_rce.crossings.toml"]
design = "design.json"

[files]
synth = "build/snipe_rce/synth/synth.v"
def = "build/snipe_rce/final.def"
gds = "build/snipe_rce/final.gds"

# The kit's simulation model of the queue macro has other pins than its LEF, so both macros use their own models.
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# The statistics counters carry past bit 21 only after two million events, so this run stays out of the main set
# and out of gate simulation.
[[extra_bench]]
top = "snipe_rce_tb"
files = ["model/rce_ref.sv", "tb/snipe_rce_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=long_count +seed=13"]
