# Lippe-IRT sign-off settings of every database

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Kit corners, with the pads' Liberty at the matching core supply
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

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Board load on the output pads
[[timing.macro_pin]]
name = [
  "u_pad_p0_txd_0/pad",
  "u_pad_p0_txd_1/pad",
  "u_pad_p0_tx_en/pad",
  "u_pad_p0_ref_clk/pad",
  "u_pad_p1_txd_0/pad",
  "u_pad_p1_txd_1/pad",
  "u_pad_p1_tx_en/pad",
  "u_pad_p1_ref_clk/pad",
  "u_pad_p2_txd_0/pad",
  "u_pad_p2_txd_1/pad",
  "u_pad_p2_tx_en/pad",
  "u_pad_p2_ref_clk/pad",
  "u_pad_p3_txd_0/pad",
  "u_pad_p3_txd_1/pad",
  "u_pad_p3_tx_en/pad",
  "u_pad_p3_ref_clk/pad",
  "u_pad_spi_miso/pad",
  "u_pad_irq/pad",
  "u_pad_sync_cycle/pad",
  "u_pad_sync_red/pad",
  "u_pad_scan_out_0/pad",
  "u_pad_scan_out_1/pad",
  "u_pad_scan_out_2/pad",
  "u_pad_scan_out_3/pad",
  "u_pad_bist_done/pad",
  "u_pad_bist_fail/pad"
]
reason = "The board load of 10 pF lies above the Liberty limit of sg13g2_IOPadOut30mA at the slow corner (2.6 pF), while its delay tables reach 30 pF; each pad pin is held to its tables' range."

# Registers at the transmit and cycle-sync pins, clocked on the falling edge on purpose
[[timing.offset]]
name = ["u_core.u_rmii_tx*.txd*", "u_core.u_rmii_tx*.tx_en*", "u_core.u_cycle_timer.sync_cycle*", "u_core.u_cycle_timer.sync_red*"]
reason = "The transmit and cycle-sync pins leave from falling-edge registers, half a core cycle after the phase edge, so that they change inside the PHY's window after the forwarded reference's edge; their clock counts the clk pad's slower fall (about 1.2 ns against 0.1 ns for the rise at the slow corner), and their pins are checked against the forwarded reference, not against the core registers' mean arrival."

# Port budgets that the specification leaves to the design, as the constraints give them with their reasons
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [1.0, 1.0]

[[timing.port]]
name = ["irq", "bist_done", "bist_fail", "scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["ts_latch*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["bist_en"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["p*_ref_clk"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [4.0, 6.0]
output_ns = [0.0, 8.0]

# Cell views of the pad ring besides the core, as the layout reads them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement; the RTL reads scan_in nowhere and ties scan_out low."

# Lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The layout stitches a lock-up latch (sg13g2_dllrq_1, reset tied high) after the last register of a scan chain segment whose clock comes through its own clock multiplexer, so that shift holds across the segments' skew; in functional mode the latch's output reaches only the next scan flop's scan data pin."

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "The chip reset is asserted asynchronously and released through the two registers of reset_sync in the core domain; in shift mode the tester drives it as a timed input."

[[crossing]]
scheme = "synchroniser"
from = ["ts_latch"]
reason = "Asynchronous timestamp pins, each sampled by two core registers in cycle_timer before its edge is detected."

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
modes = ["func"]
reason = "Asynchronous BIST request pin, sampled by two core registers in test_control; BIST mode holds it at 1."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.u_cs_sync.sync_stage1"]
reason = "The core arms the SPI once it has seen spi_cs_n high after the chip reset, through two core registers; against SCK the pin is timed as the transfer reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.ack_toggle"]
reason = "Toggle handshake of the SPI word: the request toggle passes two core registers, and the acknowledge toggle two SCK registers."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_addr", "u_core.u_spi_slave.request_wdata"]
reason = "The finished SPI word is held from its request toggle until the acknowledge, and the core loads it only when the synchronized request toggle differs from the one it took last."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.read_hold"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "The core loads the read word within the dummy byte (400 ns at 20 MHz) and holds it until the next read, so it is stable at the SCK rise after the dummy byte that loads it into the shift register; the testbench reads every memory window at 20 MHz at the worst slot phase."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.armed"]
to = ["u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.command_write", "u_core.u_spi_slave.command_read", "u_core.u_spi_slave.transfer_addr", "u_core.u_spi_slave.read_active", "u_core.u_spi_slave.shift_out"]
reason = "The arm flag rises once after the chip reset, at the sixth core edge, and where spi_cs_n is already low it releases the transfer reset of the SPI shift logic then. The specification puts the first SCK rise at least 5 ns after that edge, and the constraints bound the release to the bit counter and shift register by those 5 ns with both clocks' latencies. The command, address, read flag and read shift register take nothing but their reset values before the eighth SCK rise, so the one-period bound of the core-to-SCK paths serves them. The testbench starts the first transfer in each core cycle around the arming."

[[crossing]]
scheme = "other"
from = ["u_core.u_test_control.func_reset_q"]
to = ["u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.command_write", "u_core.u_spi_slave.command_read", "u_core.u_spi_slave.transfer_addr", "u_core.u_spi_slave.read_active", "u_core.u_spi_slave.shift_out"]
reason = "The functional reset asserts the transfer reset of the SPI shift logic asynchronously, but its release never releases it: the reset also clears the arm flag, which holds the transfer reset until it is set three core edges later."

[[crossing]]
scheme = "other"
from = ["u_core.u_test_control.func_reset_q"]
to = ["u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_addr", "u_core.u_spi_slave.request_wdata", "u_core.u_spi_slave.u_ack_sync.sync_stage1", "u_core.u_spi_slave.u_ack_sync.sync_stage2"]
reason = "The functional reset is released three core edges after rst_n rises, and rst_n may pulse during a transfer, so SCK can meet the release. The inputs of these registers then equal their reset values, so each keeps its value whichever SCK edge first sees the release. The transfer reset holds the bit counter and command at zero until spi_cs_n rises, so no word is handed over and the request registers hold. The acknowledge toggle that u_ack_sync samples is cleared by the same reset and stays low until a request is taken. The testbench pulses rst_n in the middle of a write."
