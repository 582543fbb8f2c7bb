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
