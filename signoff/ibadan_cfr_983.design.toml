design = "design_983.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_983/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack", "u_bridge.dsp_ready"]
reason = "the bridge's four-phase request and acknowledge, and the dsp side's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_write_held", "u_bridge.req_addr_held", "u_bridge.req_wdata_held"]
reason = "held from before the request rises until the acknowledge falls, and loaded on the dsp side only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_error_held", "u_bridge.apb_read_data"]
reason = "held until the request falls, and taken on the APB side only after the acknowledge synchroniser"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the byte lanes of the address are ignored, and no writable field reaches above bit 27"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from apb_clk to dsp_clk flops, open while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"
