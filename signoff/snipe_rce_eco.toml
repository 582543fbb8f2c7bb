include = ["signoff/snipe_rce.limits.toml", "signoff/snipe_rce.layout.toml", "signoff/snipe_rce.crossings.toml"]
design = "design.json"

[files]
synth = "build/snipe_rce/synth/synth.v"
def = "build/snipe_rce_eco/final.def"
gds = "build/snipe_rce_eco/final.gds"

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

# UPDATED KIT
# The kit update's Liberty, without the banned cells, and its extraction rules with 8% more capacitance on M2 to
# M5, both written at build time from the installed kit.
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

# The frozen database still holds banned cells, and its comparison with the ECO reads their function from the
# typical corner. Their Liberty is added there alone, so that at SS and FF a banned cell still has no model.
[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
extra_lib = ["build/kit/banned/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

# FROZEN DESIGN
# The ECO only swaps, resizes and adds buffers. Cell placement is not kept, since new and resized cells are
# legalized and the fill is laid again; the layout check holds the macros, outline and pins to the frozen
# database instead.
[frozen]
start = "build/snipe_rce/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "kit-update ECO on the frozen routed database"

# ECO FIGURES
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
