# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "the core reset pin is asynchronous and enters a two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage"]
reason = "the APB reset pin is asynchronous and enters a two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]"]
reason = "the synchronized core reset reaches the pclk domain through a two-flop synchronizer, so that core accesses end with an error while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "the four-phase request and acknowledge of every core access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_data", "u_regs.request_command"]
reason = "held stable from before the request rises until its acknowledge is seen, and taken by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result"]
reason = "held by the core from before the acknowledge rises until the request falls, and taken in the pclk domain when the synchronized acknowledge rises"
