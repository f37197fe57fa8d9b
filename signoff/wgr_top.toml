# Crawfish-WGR router top: sign-off configuration
include = ["signoff/wgr_top.limits.toml", "signoff/wgr_top_power.toml"]
design  = "design.json"

[[mode]]
name = "func"
sdc  = ["constraints/wgr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wgr_top_shift.sdc"]

# Scan ports and every port's driver and load; the interface budgets are the
# specification's, in the included limits
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement and the clock gates' test enables follow scan_en"

# Hardened partitions; their views come from the partitions' own runs
[[macro]]
name = "wgr_slice"
lef  = "build/flow/wgr_slice/views/wgr_slice.lef"
gds  = "build/flow/wgr_slice/6_final.gds"
lib  = { slow = "build/flow/wgr_slice/views/wgr_slice_slow.lib", typical = "build/flow/wgr_slice/views/wgr_slice_typical.lib", fast = "build/flow/wgr_slice/views/wgr_slice_fast.lib" }

[[macro]]
name = "wgr_xbar"
lef  = "build/flow/wgr_xbar/views/wgr_xbar.lef"
gds  = "build/flow/wgr_xbar/6_final.gds"
lib  = { slow = "build/flow/wgr_xbar/views/wgr_xbar_slow.lib", typical = "build/flow/wgr_xbar/views/wgr_xbar_typical.lib", fast = "build/flow/wgr_xbar/views/wgr_xbar_fast.lib" }

[files]
synth = "build/flow/wgr_top/1_synth.v"
odb   = "build/flow/wgr_top/6_final.odb"
gds   = "build/flow/wgr_top/6_final.gds"

# Register map
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored (interface, APB port table)"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from   = ["apb_req", "apb_ack", "core_active", "core_active_echo"]
reason = "request and acknowledge of the four-phase APB handshake, the core's active flag, on which the front end refuses and ends accesses, and the front end's echo of it, which the core waits for after its reset; each through a two-flop synchroniser. The core combines the request and the echo only once the echo has been low at two clk edges in a row: the front end raises no request while its view of core_active is low, so the request is settled from the pclk edge at which the echo falls, and two synchronisers deliver changes made on one edge at most one clk edge apart"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta"]
reason = "core reset, asserted and released through the core's reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.meta"]
reason = "APB reset, asserted and released through the pclk reset synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["apb_req_write", "apb_req_wdata", "apb_req_addr"]
reason = "request fields held in the pclk domain from before the request rises until the acknowledge returns, and loaded in the core domain behind the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["apb_ack_rdata"]
reason = "read data held in the core domain from before the acknowledge rises until the request falls, and loaded into apb_prdata behind the synchronised acknowledge"
