[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after a first placement"

# Drivers and loads at every port, as the constraints set them.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The scan ports are idle in functional mode and take 40% of the period there, as in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
