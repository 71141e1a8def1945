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
reason = "each reset is asserted at any time, caught at once and handed to each domain's logic at clock edges by its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.write_gray*", "u_pixel_fifo.read_gray*"]
reason = "Gray pointers of the pixel FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_crossing.request_toggle*", "u_register_crossing.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the register crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.read_flag", "u_sensor_side_reset.align*", "u_reg_side_reset.align*"]
reason = "reset flags: the FIFO read side's flush and the sensor and bus sides' resets, each into the other side"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_register_crossing.access_*", "u_register_crossing.returned_rdata*"]
reason = "held register access and its returned data, stable while the toggles cross"
