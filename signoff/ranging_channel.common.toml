# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff.lib" }

# POWER
# Each level's configuration names its feed points, which are generated from its final DEF.
[power]
mode = "func"
workload = "test=workload"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

# CLOCKS
# In shift mode each clock_mux output carries scan_clk as a clock of its own, so that the
# two functional trees keep their crossing exceptions.
[[timing.clock]]
name = "scan_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "scan_apb"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# PORTS
# The specification's port budgets cover the functional interfaces. These entries add the
# clock and reset pins, the scan ports, and the functional ports in shift mode.
[[timing.port]]
name = "clk_core"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_core_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "code_*"
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# TIMING
[[timing.macro_pin]]
name = ["*u_sram.u_macro/addr0*", "*u_sram.u_macro/wmask0*", "*u_sram.u_macro/addr1*"]
reason = "the SRAM Liberty sets a 0.04 ns transition limit on address and mask pins that no kit cell can drive; the SDC limit applies instead"

# STRUCTURE
[[allow]]
what = "latch"
names = ["*u_sram.read_data*"]
reason = "each SRAM wrapper holds dout0 in latches transparent while clk0 is low, so read data stays valid after the macro's next rising edge under the scheduled clock skew"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave follows the transfer from apb_psel and its own transfer state, so that an access whose setup phase fell inside its reset is still served"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_cdc_handshake.acknowledge", "u_apb_regs.u_cdc_handshake.core_alive", "u_apb_regs.u_cdc_handshake.request", "u_apb_regs.u_cdc_handshake.u_core_alive_sync.data_out"]
reason = "four-phase request and acknowledge of the APB crossing, the core status and its echo, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_cdc_handshake.host_response"]
reason = "the response word is held in clk_core from the acknowledge until the request falls, and pclk loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_cdc_handshake.core_word"]
reason = "the request word is held in pclk from the request until the acknowledge returns, and clk_core takes it only in the cycle after the synchronized request"
