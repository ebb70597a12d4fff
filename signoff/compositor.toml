include = "signoff/compositor.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/compositor/flow/results/ihp-sg13g2/compositor/base/1_2_yosys.v"
odb = "build/compositor/flow/results/ihp-sg13g2/compositor/base/6_final.odb"
gds = "build/compositor/flow/results/ihp-sg13g2/compositor/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "plane"
lef = "build/flow/abstract/plane/plane.lef"
gds = "build/flow/results/ihp-sg13g2/plane/base/6_final.gds"
lib = { slow = "build/flow/abstract/plane/plane_slow.lib", typical = "build/flow/abstract/plane/plane_typ.lib", fast = "build/flow/abstract/plane/plane_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/compositor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compositor_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, and the interface ignores the byte address bits 1:0"

[[allow]]
what = "constant_output"
names = ["prdata[17]", "prdata[20]", "prdata[21]", "prdata[23]", "prdata[26]", "prdata[27]", "prdata[29]", "prdata[31]"]
reason = "no readable register has these bits: they are zeros of the block identifier 0x534D4301, and every other readable register ends at bit 16"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host_interface.u_queue.read_gray", "u_host_interface.u_queue.write_gray", "u_host_interface.u_queue.write_pointer[4]",
        "u_host_interface.u_done_crossing.toggle", "u_host_interface.u_cmd_error_crossing.toggle",
        "u_host_interface.u_stream_error_crossing.toggle"]
reason = "Gray pointers of the command queue and the event toggles, each into a two-flop synchronizer; synthesis merges the binary write pointer's top bit with the Gray pointer's, which is the same bit"

[[crossing]]
scheme = "qualified"
from = ["u_host_interface.u_queue.g_entry[*].entry"]
reason = "command queue words, written on pclk and read on clk only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_host_interface.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset pin, asserted and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2", "u_host_interface.u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "APB reset pin, asserted at once and released through a reset synchronizer in each domain"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/compositor/*.lef"
built = "build/handoff/compositor/*.lef"

[[rebuilt]]
committed = "views/compositor/*.lib"
built = "build/handoff/compositor/*.lib"

[[rebuilt]]
committed = "views/compositor/*.sdc"
built = "build/handoff/compositor/*.sdc"
