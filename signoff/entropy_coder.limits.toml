kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "proc_clk"
period_ns = 0.8
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "bus_clk"
period_ns = 2.5
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[crossing]]
scheme = "reset"
from = ["proc_rst_n", "bus_rst_n"]
reason = "each reset is asserted at any time, caught at once and handed to each domain's logic at clock edges by its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_crossing.request_toggle*", "u_register_crossing.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the register crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_bus_side_reset.align*"]
reason = "reset flag: the bus side's reset into the processing side"

[[crossing]]
scheme = "qualified"
from = ["u_register_crossing.access_*", "u_register_crossing.returned_rdata*"]
reason = "held register access and its returned data, stable while the toggles cross"
