include = ["signoff/ewa_top.limits.toml", "signoff/ewa_top_$variant.toml"]

# design, files, the partition's views and the decks of each variant: release, extra, drill
[vars]
variant = "release"

[[mode]]
name = "func"
sdc = ["flow/ewa_top/ewa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ewa_top/ewa_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the kit's pad cells and bond pads
[[macro]]
name = "sg13g2_io"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

# The kit ships the bond pad's LEF and GDS alone. It stays a cell of the layout, so that the
# decks know it as the kit's pad, and its timing and simulation views are the project's own.
[[macro]]
name = "bondpad_70x70"
lib = "flow/ewa_top/views/bondpad_70x70.lib"
model = ["flow/ewa_top/views/bondpad_70x70.v"]

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx*.u_fifo.rd_gray", "u_link_rx*.u_fifo.wr_gray", "u_out_fifo.rd_gray", "u_out_fifo.wr_gray"]
reason = "Gray-coded pointers of the link FIFOs and the output FIFO, each bit into a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_phase_detector.rf_toggle", "u_spi_slave.read_toggle", "u_spi_slave.write_toggle", "u_link_rx*.u_frame.crc_error_toggle"]
reason = "toggles whose edges the other side detects after a two-stage synchroniser: rf_ref stamps, SPI requests and CRC errors"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.cfg_link_enable", "u_link_rx*.u_frame.locked", "u_spi_slave.reset_seen"]
reason = "static or slow levels into a two-stage synchroniser: the link enables, the receivers' lock and the SPI reset status bit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_regfile.cfg_soft_reset", "u_reset_ctrl.data_hold_n", "u_reset_ctrl.g_link[*].u_lnk_sync.stage2", "u_reset_ctrl.u_out_sync.stage2"]
reason = "the chip reset and the soft resets assert asynchronously, and each domain and each side of every FIFO releases them through its own synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx*.u_fifo.storage", "u_out_fifo.storage", "u_spi_slave.request_address", "u_spi_slave.request_data"]
reason = "FIFO words read only once the synchronised write pointer shows them, and SPI request words held until their toggle has crossed"

[[crossing]]
scheme = "other"
from = ["u_spi_slave.read_hold"]
to = ["u_spi_slave.shift_out"]
reason = "held read data: the sys_clk side loads it within five core cycles of the read toggle at bit 7, and the shift register takes it at bit 16, nine spi_sck cycles (900 ns) later"

[[crossing]]
scheme = "other"
from = ["u_reset_ctrl.sys_hold_n"]
to = ["u_spi_slave.command_write", "u_spi_slave.read_toggle", "u_spi_slave.request_address", "u_spi_slave.request_data", "u_spi_slave.write_toggle"]
reason = "the sys_clk reset clears the held request words and toggles together with their synchroniser; the sys side's edge detectors follow the synchroniser when it leaves reset, so a toggle that the release cuts is never replayed"

# board drivers, as the constraints set them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# time_sync: driven 5.0 to 7.0 ns after the sys_clk rise at the pins
[[timing.port]]
name = ["time_sync"]
modes = ["func"]
input_ns = [5.0, 7.0]

# spi mode 0: mosi and cs_n change up to 30 ns after the sck fall
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 30.0]

# scan inputs carry nothing in the functional mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

# slow outputs into the tester and the SPI master
[[timing.port]]
name = ["scan_out*", "spi_miso"]
load_ff = 500

# In shift the tester changes the inputs a quarter period after the rise and strobes the scan
# outputs a quarter period before it. It does not strobe the functional outputs while the chains
# shift, so they are held to the period alone.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 10.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# The output pads drive the 10 pF of the board, above the 2.6 pF limit of their Liberty, whose
# tables reach 30 pF.
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_clk_fwd/pad"]
reason = "the 10 pF board load lies beyond the pads' Liberty capacitance limit and within their tables"

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chip scan chains are stitched by location after global placement, through the partitions' scan inputs"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The core ring meets the I/O cells' supply rails over TopMetal2 straps on the east and west
# edges only; each core supply pad there feeds the grid at the strap nearest to it.
[power]
sources.VDD = [["TopMetal2", 3690.71, 1219.99], ["TopMetal2", 3690.71, 2899.99], ["TopMetal2", 309.45, 1654.99], ["TopMetal2", 309.45, 2942.49]]
sources.VSS = [["TopMetal2", 3677.21, 446.65], ["TopMetal2", 3677.21, 3566.66], ["TopMetal2", 322.95, 1526.65], ["TopMetal2", 322.95, 2806.66]]

# The design's own bench may not look inside it, so this one wraps it and watches the clock gates
# that the specification keeps closed between spills through the workload's idle window.
[[extra_bench]]
top = "ewa_top_gate_tb"
files = ["tb/top_bench_pkg.sv", "tb/top_link_model.sv", "tb/top_out_checker.sv", "tb/top_out_clock.sv",
         "tb/top_rf_source.sv", "tb/top_spi_master.sv", "tb/ewa_top_tb.sv", "tb/ewa_top_gate_tb.sv"]
plusargs = ["+test=workload"]
