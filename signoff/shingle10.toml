include = "signoff/shingle.limits.toml"
name = "shingle10"
design = "shingle10/design.json"

# The ten-group chip laid out anew from synthesis of release 1.1's patched
# copy, on release 1.0's outline, built under build/g10
[vars]
synth_dir = "build/g10/synth"
pnr_dir = "build/g10/pnr"

[files]
synth = "$synth_dir/shingle.v"
def = "$pnr_dir/final.def"
gds = "$pnr_dir/shingle.gds"

# Pad cells are timed and simulated from the kit's I/O Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# scan_en free, as it changes between shift and capture
[[mode]]
name = "scan_enable"
sdc = ["constraints/scan_enable.sdc"]

# Power and IR drop are taken over the worst case of the workload run: a fuse
# pass while a frame streams out, whose window the run prints
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The layout was made with the flow platform's LEFs, whose technology LEF
# holds the via rules of the power grid; the pads' and bond pads' abstracts
# are needed to read it
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# The test modes' port budget of the limits, which name shift and capture
# only, for the scan enable mode
[[timing.port]]
name = "*"
modes = ["scan_enable"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_valid/pad", "u_pad_out_frame/pad", "g_out_data*u_pad/pad", "u_pad_shot_start/pad", "u_pad_laser_trig/pad", "u_pad_spi_miso/pad"]
reason = "each output pad drives the 10 pF board load, above its Liberty max_capacitance (2.1 to 6.5 pF over the corners) and inside its delay tables, which reach 15 pF"

# In the scan modes, scan_en's own among them, rst_n drives every clear
# directly, with the synchronizers bypassed
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture", "scan_enable"]
reason = "test mode bypasses the reset synchronizers, and the tester changes rst_n only while the test clock is stopped"

# The frame reset's release. Its assertion by spi_cs_n races edges 32 and 8
# into the held words and the request gates, which the timer does not follow
# through the clears; make cs-race times it at every corner.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.edge_count*", "u_core.u_spi_slave.shift_q*", "u_core.u_spi_slave.miso_q", "u_core.u_spi_slave.frame_read", "u_core.u_spi_slave.frame_addr*", "u_core.u_spi_slave.u_ack_sync.*"]
reason = "the SPI clock runs only during frames, so the frame logic is cleared asynchronously by rst_n or spi_cs_n high, and it is released when spi_cs_n falls, half a spi_sclk period before the first edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.wr_req_q", "u_core.u_spi_slave.wr_addr_q*", "u_core.u_spi_slave.wr_data_q*", "u_core.u_spi_slave.rd_req_q", "u_core.u_spi_slave.rd_addr_q*"]
reason = "the held write and read words and the request toggles are cleared by rst_n alone, and rst_n is released before the first frame, whose spi_cs_n falls half a spi_sclk period before any edge reaches them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.dp_hold_q"]
reason = "asynchronous assertion and synchronized release through a reset_sync in each domain, and through the sync_2ff u_out_sync ahead of the output clock domain's delay chain; dp_hold_q is the soft reset and BIST hold from the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ev_rx.write_gray", "u_core.u_ev_rx.read_gray", "u_core.u_ev_rx.lost_gray", "u_core.u_ev_rx.capture_gray", "u_core.u_ev_rx.resolved_gray", "u_core.u_spi_slave.wr_req_q", "u_core.u_spi_slave.rd_req_q", "u_core.u_ctrl_regs.rd_ack_q"]
reason = "Gray-coded FIFO pointers, capture counts and overflow count, and the SPI request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ev_rx.storage*"]
reason = "FIFO words and their capture numbers are read only behind the synchronized write pointer, 2 to 3 core cycles after the write (1 to 1.5 ev_clk periods with the bus at half of clk), and a word is written again only after the read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.wr_addr_q", "u_core.u_spi_slave.wr_data_q", "u_core.u_spi_slave.rd_addr_q"]
reason = "write address and data and read address are held until the next frame, and the core takes them only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctrl_regs.rd_data_q"]
reason = "read data is held from before the acknowledge toggle until the next request, and the SPI side loads it only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, the eight chains from ev_data[7:0] to out_data[7:0] and the scan enable of the synthesized clock gates come in the layout flow; the chains reach the out_data pads only through the test_mode muxes, so with test_mode held low every output is compared as it is"

