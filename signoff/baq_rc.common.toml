# Sign-off settings of baq_rc that both revisions share

# Long-life Liberty copies made by scripts/longlife_grade.py
[[corner]]
name = "ss_100C_1v60"
lib = "build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib"

[[corner]]
name = "tt_025C_1v80"
lib = "build/grade/sky130_fd_sc_hd__tt_025C_1v80.lib"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/grade/sky130_fd_sc_hd__ff_n40C_1v95.lib"

[[mode]]
name = "func"
sdc = ["constraints/baq_rc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baq_rc_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lib = { slow = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8__ss_100C_1v60.lib", typical = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8__tt_025C_1v80.lib", fast = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8__ff_n40C_1v95.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lib = { slow = "build/grade/sky130_sram_1kbyte_1rw1r_32x256_8__ss_100C_1v60.lib", typical = "build/grade/sky130_sram_1kbyte_1rw1r_32x256_8__tt_025C_1v80.lib", fast = "build/grade/sky130_sram_1kbyte_1rw1r_32x256_8__ff_n40C_1v95.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; test_mode bypasses the reset synchronizer and forces the clock gates on"

# Clock-domain crossings (cfg_bridge between hclk and clk_core, the core reset, the interrupt)
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_toggle", "u_bridge.core_ready", "u_bridge.host_echo", "u_bridge.host_up", "u_bridge.request_toggle", "u_tables.irq_pending"]
reason = "handshake toggles and ready levels of cfg_bridge, and the interrupt level, each into a sync_2ff in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "rst_n is asynchronous; reset_sync asserts the core reset at once and releases it on clk_core"

[[crossing]]
scheme = "reset"
from = ["u_bridge.core_in_reset"]
reason = "the core's reset state, seen by the hclk half of cfg_bridge through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_wdata", "u_bridge.hold_addr"]
to = ["u_tables.access_write", "u_tables.access_wdata", "u_tables.access_addr"]
reason = "direction, write data and address held by hclk from before the request toggle until the acknowledge; table_ctrl loads them only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.error_hold", "u_bridge.rdata_hold"]
to = ["u_ahb.state", "u_ahb.hrdata"]
reason = "error flag and read data held by clk_core until the next request; ahb_regs takes them only after the synchronized acknowledge toggle"

[[allow]]
what = "unread_input"
names = ["htrans"]
reason = "htrans[0] tells SEQ from NONSEQ, which a slave that answers every burst as single transfers does not need"

