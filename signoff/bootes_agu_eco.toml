include = "signoff/bootes_agu.limits.toml"

# The RTL and tests of eco/reg_crossing.patch, in the copy that make eco-src
# writes
design = "build/eco/bootes_agu.json"

# Synthesis of the patched RTL, and the routed top after the ECO
# (make top-eco-synth top-eco-crossing)
[files]
synth = "build/bootes_agu_eco_synth/results/1_2_yosys.v"
odb = "build/bootes_agu_eco/results/6_final.odb"
gds = "build/bootes_agu_eco/results/6_final.gds"

# Top run 25 is the start. Only the register crossing's cells may change.
[frozen]
start = "build/bootes_agu/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_crossing.*", "_69673_", "_69674_", "_69681_", "_69682_", "_69683_", "_69684_", "_69685_"]
reason = "the register crossing ECO changes the crossing's next-state logic and its open flag, and nothing else of the routed top: the open flag becomes a scan flop without its tie cell, the epoch registers and their synchronisers take the names of the request and grant to open, the request register its new type's name, and the seven gates of the old next-state logic are swept"

# The ECO's own targets: a change of a few cells beside the crossing
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["flow/sdc/bootes_agu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bootes_agu_shift.sdc"]

# The forwarded core clock is timed like core_clk in func, and follows
# scan_clk through the clock mux in shift.
[[timing.clock]]
name = ["core_clk_out"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { SS = "views/core_pll/core_pll_ss.lib", TT = "views/core_pll/core_pll_tt.lib", FF = "views/core_pll/core_pll_ff.lib" }
model = ["views/core_pll/core_pll_model.sv"]

[[macro]]
name = "agu_slice"
lef = "build/agu_slice/views/agu_slice.lef"
gds = "build/agu_slice/results/6_final.gds"
lib = { slow = "build/agu_slice/views/agu_slice_slow.lib", typical = "build/agu_slice/views/agu_slice_typical.lib", fast = "build/agu_slice/views/agu_slice_fast.lib" }

# Scan chains are stitched after placement; the RTL declares the ports and
# ties scan_out low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Ports that the final netlist ties or leaves unread, each by the interface
[[allow]]
what = "constant_output"
names = ["tile_mask[0]"]
reason = "lane 0 carries a block on every beat: tile_mask is 1111, or (1 << (n mod 4)) - 1 on a tile's last beat (doc/interface.rst, Tile output)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which have no effect (doc/interface.rst, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every writable register field lies in bits 15:0, and writes to reserved bits are ignored (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["tok_data[26]", "tok_data[27]", "tok_data[28]", "tok_data[29]", "tok_data[30]"]
reason = "token entry bits 30:26 are ignored (doc/plan.rst, Token entries)"

# Clock-domain crossings of the top (drafts of signoff's crossings check on
# top run 13's final netlist, each with the design's scheme)
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK", "u_reg_crossing.ack_q", "u_reg_crossing.req_q", "u_reg_crossing.open_req_q", "u_reg_crossing.open_ack_q"]
reason = "PLL lock into fab_clk (PLL_STATUS.LOCK), the register crossing's request and acknowledge levels, and its request to open after a core reset and the grant of it, each through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.ready_q"]
gated_by = ["u_core_rst_sync.stage2"]
reason = "the register crossing's open state (PLL_STATUS.CORE_READY) through a two-stage synchroniser, cleared at once by the core reset synchroniser's output, which asserts without a clock edge while the core clock is stopped"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2"]
to = ["u_reg_crossing.u_ready_sync.meta"]
reason = "the core reset synchronizer's output closes the register crossing's open flag at once, and reaches the fabric domain only through the open flag's two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_sync.stage1", "u_fab_rst_sync.stage2"]
reason = "fabric reset: asserted asynchronously, released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
reason = "core reset, held while the PLL is unlocked: asserted asynchronously, released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_fab_sync.stage1", "u_core_rst_fab_sync.stage2"]
reason = "the core reset pin seen in the fabric domain, which resets PLL control together with the fabric reset: asserted asynchronously, so that PLL control is in reset from power-up on, and released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_pll.LOCK"]
reason = "the PLL lock, which holds the core domain's registers in reset through the core reset synchroniser"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan inputs, which only shift mode uses; in func mode scan_en is low and the chains' data is not taken"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.acc_index"]
to = ["u_core_regs.cfg_bias", "u_core_regs.cfg_inject", "u_core_regs.cfg_token_shift", "u_core_regs.err_count_q", "u_core_regs.err_status_q", "u_reg_crossing.rdata"]
reason = "register index held in the fabric domain while the request stands, taken in the core domain once the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.acc_wdata", "u_reg_crossing.acc_write"]
to = ["u_core_regs.cfg_bias", "u_core_regs.cfg_inject", "u_core_regs.cfg_token_shift", "u_core_regs.err_count_q", "u_core_regs.err_status_q"]
reason = "write data and direction held in the fabric domain while the request stands, taken in the core domain once the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.rdata"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "read data held in the core domain once the acknowledge is raised, taken in the fabric domain once the synchronised acknowledge arrives"
