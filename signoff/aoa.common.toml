# Settings shared by the base and the late-change revisions

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides a transfer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test mode bypasses reset_sync and the tester holds the core reset during shift"

# levels between the domains, each into a sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_fabric_side.req"]
reason = "request level of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_core_side.ack"]
reason = "acknowledge level of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core"]
reason = "interrupt level from the core registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "core reset level, seen by the fabric side"

# bundled data, sampled only once the handshake level has passed its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.u_fabric_side.req_addr", "u_ahb_bridge.u_fabric_side.req_write", "u_ahb_bridge.u_fabric_side.req_wdata"]
reason = "address, direction and write data held while the request is up"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.u_core_side.ack_rdata", "u_ahb_bridge.u_core_side.ack_error"]
reason = "read data and error bit held while the acknowledge is up"

# Budgets that the specification leaves open: the bus reset with the AHB-Lite
# interface, the scan ports in functional mode, and the functional ports in
# scan shift at their functional values.
[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 5.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "dsc_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "pos_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "xbus_in*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "xbus_out*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the Liberty that the flow reads limits A_DOUT to 6.4e-14, a unit slip for the macro's 0.064 pF that no wire meets; the SDC holds each A_DOUT pin to 0.064 pF, the macro's own limit"
