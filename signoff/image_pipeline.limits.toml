kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 1.36

[[timing.clock]]
name = "proc_clk"
period_ns = 1.36
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "sensor_clk"
period_ns = 1.25
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "reg_clk"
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
from = ["sensor_rst_n", "proc_rst_n", "reg_rst_n"]
reason = "each domain's reset is asserted at any time and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.write_gray*", "u_pixel_fifo.read_gray*"]
reason = "Gray pointers of the pixel FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_crossing.request_toggle*", "u_register_crossing.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_register_crossing.access_*", "u_register_crossing.returned_rdata*"]
reason = "held register access and its returned data, stable while the toggles cross"
