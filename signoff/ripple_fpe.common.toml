# Modes, macros, crossings and inserted logic of ripple_fpe, shared by the product's sign-off
# configuration and by an ECO's

[[mode]]
name = "func"
sdc = ["constraints/ripple_fpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ripple_fpe_shift.sdc"]

# The macros' views are the kit's without internal power and leakage, made by the Makefile,
# so that the specification's power for each macro is counted once. Their timing is the kit's.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "build/macros/fakeram_256x64.lib", typical = "build/macros/fakeram_256x64.lib", fast = "build/macros/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_seen.stage1"]
modes = ["func"]
reason = "core reset pin into the APB side's view of the core reset, a two-stage synchronizer on pclk, for assertion and release alike"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset_sync.*", "u_load.*", "u_ctrl.*", "u_pred.*", "u_pipe0.*", "g_pipe1.*", "u_nbr.*", "u_acc.*"]
modes = ["func"]
reason = "core reset pin into the clk domain: it asserts rst through an OR with the last stage of its two-stage synchronizer, so that the first edge after the fall registers reset values, and release passes only through the stages; the pin's paths are bounded to 550 ps, and the testbench checks the ports from the second edge after each fall"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_reset_sync.*", "u_apb.*"]
modes = ["func"]
reason = "APB reset pin into the pclk domain: it asserts prst through an OR with the last stage of its two-stage synchronizer, so that the first edge after the fall registers reset values, and release passes only through the stages; the pin's paths are bounded to 550 ps, and the testbench checks the ports from the second edge after each fall"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cmd_request", "u_ctrl.cmd_acknowledge", "u_apb.clearing"]
reason = "command request and acknowledge toggles, one edge per command, and the toggle's clearing flag, a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.reading", "u_ctrl.running", "u_load.open_i", "u_load.open_j", "u_load.waiting"]
reason = "core states shown in STATUS, taken as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.g_iburst[*].u_follow.gray", "u_ctrl.g_jburst[*].u_follow.gray", "u_ctrl.status_sweeps", "u_ctrl.status_events"]
reason = "burst, sweep and event counts in Gray code, one bit moving at a time"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_command", "u_apb.hold_engine", "u_apb.hold_eps2", "u_apb.hold_tblk", "u_apb.hold_jbase0", "u_apb.hold_jbase1", "u_apb.hold_wait"]
reason = "command words held still from the start until the acknowledge returns; the core copies them through a clock gate that the synchronized request opens"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the APB address is a byte address whose bits 1:0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

