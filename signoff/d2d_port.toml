include = "signoff/d2d_port.limits.toml"
design = "designs/d2d_port.json"

[files]
synth = "build/port/orfs/depth3/results/1_2_yosys.v"
odb = "build/port/6_final.odb"
gds = "build/port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_port_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement, one chain per clock domain; clock gates that synthesis tied out of scan get scan_en on SE"

# top-facing ports, registered on both sides: half a cycle each
[[timing.port]]
name = ["tx_*", "ctl_*", "rx_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# fdi while shifting
[[timing.port]]
name = "fdi_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan, test and resets in functional mode
[[timing.port]]
name = ["scan_*", "test_mode", "fclk_rst_n", "pclk_rst_n"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["fdi_pl_link_up"]
to = ["u_link_ctrl.u_fclk_link_up_sync.meta", "u_link_ctrl.u_pclk_link_up_sync.meta"]
reason = "link up comes straight from the PHY and is asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["linkerror", "u_link_ctrl.tx_lap_seen", "u_rx_fifo.read_running", "u_rx_fifo.writer_run", "u_tx_fifo.read_running", "u_tx_fifo.writer_run"]
reason = "level flags between fclk and pclk: the link error, the lap fault seen on the transmit side and the FIFO start handshake"

[[crossing]]
scheme = "reset"
from = ["fclk_rst_n"]
to = ["u_fclk_reset_sync.meta", "u_fclk_reset_sync.stable"]
modes = ["func"]
reason = "asserted asynchronously and released through the fclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["pclk_rst_n"]
to = ["u_pclk_reset_sync.meta", "u_pclk_reset_sync.stable"]
modes = ["func"]
reason = "asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.entry_valid", "u_tx_fifo.g_entry[*].stored_lap", "u_tx_fifo.g_entry[*].stored_data"]
to = ["u_tx_fifo.read_valid", "u_tx_fifo.read_lap_error", "u_tx_fifo.read_data"]
reason = "mesochronous FIFO words: the reader's one-hot select moves only once the writer's run flag has come through u_writer_status_sync, and reads each entry at least one cycle after its write"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry_valid", "u_rx_fifo.g_entry[*].stored_lap", "u_rx_fifo.g_entry[*].stored_data"]
to = ["u_rx_fifo.read_valid", "u_rx_fifo.read_lap_error", "u_rx_fifo.read_data"]
reason = "mesochronous FIFO words: the reader's one-hot select moves only once the writer's run flag has come through u_writer_status_sync, and reads each entry at least one cycle after its write"
