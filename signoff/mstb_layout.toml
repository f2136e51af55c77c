# Modes, port drivers, crossings and the rest of the layout's checks

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mstb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mstb_shift.sdc"]

# Drivers and loads at the ports, in every mode
[[timing.port]]
name = "*clk*"
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 10

[[timing.port]]
name = "lane*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "port*_ready"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "port*"
load_ff = 10

[[timing.port]]
name = "osd_in*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "osd_out*"
load_ff = 10

[[timing.port]]
name = "apb_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*rst*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
load_ff = 20

# Budgets in shift: the functional ones as in operation, all from the mean arrival, and 20 ns each way for the chains
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [1.0, 6.0]

[[timing.port]]
name = "port*_ready"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "port*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "osd_in*"
modes = ["shift"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = "osd_out*"
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "Registers are 32 bits at word addresses, so the two byte-address bits select nothing, and no register field lies above bit 25, so those write data bits are the interface's unused bits and are ignored."

# Stream buffer SRAM, with the antenna areas that the kit's LEF leaves out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_sram_b*_c*/addr0*", "*u_sram_b*_c*/addr1*", "*u_sram_b*_c*/wmask0*"]
reason = "The SRAM's Liberty limits these pins to 0.04 ns, which no sky130hd cell drives at ss. They are held to the SDC's 0.75 ns, and the macro's setup and hold tables are flat in slew."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops after the floorplan, the nine chains are stitched after global placement and again by clock leaf after the clock tree. scan_en is 0 in operation."

# Crossings, lane n to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_rx.wr_gray_q"]
stages = 3
reason = "Gray write pointer, one bit changing per word, into three stages beside deskew"

[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_rx.overflow_toggle_q"]
stages = 3
reason = "overflow toggle, one change per dropped word, as late as the write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_rx.running_q", "*u_lane_rx.valid_q"]
reason = "lane out of reset and lane valid, levels"

[[crossing]]
scheme = "qualified"
from = ["*u_lane_rx.gen_entry*entry_q"]
reason = "elastic buffer words, read only behind the synchronized write pointer"

# Crossings, core_clk to lane n
[[crossing]]
scheme = "synchroniser"
from = ["*u_deskew.gen_lane*rd_gray_q"]
reason = "Gray read pointer, one bit changing per read"

# Crossings, pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["*u_apb_bridge.req_toggle_q"]
stages = 3
reason = "APB request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["*u_apb_bridge.running_q", "*u_apb_bridge.ack_toggle_q"]
reason = "APB bridge out of reset, and the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_bridge.addr_q", "*u_apb_bridge.wdata_q", "*u_apb_bridge.write_q", "*u_apb_bridge.rdata_core_q", "*u_apb_bridge.error_core_q"]
reason = "APB transfer held while its toggle crosses, taken only on the synchronized toggle"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst*_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from the hub, released through reset synchronizers"

# Static IR drop. Our VDD and VSS pins are the met5 straps of the power grid, and nothing lies
# above met5, so the hub's grid meets them only where they end at the west and east edges. The
# feed points there are in power_sources.toml, and the drop along each strap counts as ours.
[power]
mode = "func"
