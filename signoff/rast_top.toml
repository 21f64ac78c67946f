include = ["signoff/rast_top.limits.toml", "signoff/rast_top.bumps.toml"]
design = "designs/rast_top.json"
patience = 4

[files]
synth = "build/rast_top/synth.v"
def = "build/rast_top/6_final.def"
gds = "build/rast_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rast_tile"
lef = "build/rast_tile/views/rast_tile.lef"
gds = "build/rast_tile/6_final.gds"
lib = { slow = "build/rast_tile/views/rast_tile_ss.lib", typical = "build/rast_tile/views/rast_tile_tt.lib", fast = "build/rast_tile/views/rast_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are added by the layout flow; the RTL ties each tile's scan_in to 0, and the layout stitches it to the lockup latch at the end of the top's part of its chain, so the comparison holds those pins at the RTL's value"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each core chain enters its tile through a lockup latch that holds the top's last bit through the high phase of core_clk"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register block grants every protection type alike"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts in the setup phase and apb_pready rises at least two apb_clk cycles later, in the access phase, so the enable adds nothing the slave needs"

[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Crossings between apb_clk and core_clk, and the two reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.request", "u_regs.u_core.acknowledge"]
reason = "the four-phase request and acknowledge of a register access, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1"]
reason = "the SoC's core reset, synchronous outside but not to this tree, enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset.u_apb_sync.stage1"]
reason = "the SoC's APB reset enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_flag"]
reason = "the core-in-reset flag enters the APB side through a two-flop synchronizer and only holds or answers accesses there"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response_data", "u_regs.u_core.response_error"]
to = ["u_regs.u_apb.apb_prdata", "u_regs.u_apb.apb_pslverr"]
reason = "the response word is held from before the acknowledge rises until the request falls, and the APB side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.access_address", "u_regs.u_apb.access_data", "u_regs.u_apb.access_strobe", "u_regs.u_apb.access_write"]
reason = "the access is held from before the request rises until the acknowledge returns, and the core side takes it only after the synchronized request"
