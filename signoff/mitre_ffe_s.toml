include = ["signoff/mitre_ffe_s.limits.toml", "signoff/mitre_ffe_s.sources.toml"]
# Mitre-FFE-S: Rev C's function laid out anew at 10.0 ns on the SoC's slot, from synthesis, by the flow
# under VARIANT=s. The RTL and bench are Rev C's copies, with the patches of eco/co1, eco/co2 and
# eco/co3 applied; the design file is Rev C's at 10.0 ns.
design = "$revc/src/design_100.json"

# The derivative's build folder, and Rev C's, whose patched sources and design file it reads; others
# can be given with -D s=FOLDER and -D revc=FOLDER.
[vars]
s = "build/s"
revc = "build/revc"

# MODES
# One SDC serves both modes: SIGNOFF_MODE picks the periods, port budgets and case analysis.
[[mode]]
name = "func"
sdc = ["constraints/mitre_ffe.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/mitre_ffe.sdc"]
vars = { CLK_PERIOD = "10.0" }

[files]
synth = "$s/synth/mitre_ffe.v"
def = "$s/final/mitre_ffe.def"
gds = "$s/final/mitre_ffe.gds"

# MACROS
# The flow places the SRAMs from run-time copies of the kit's LEFs that add antenna gate areas.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$s/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$s/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit's 0.04 ns limit on SRAM address and mask pins is met by no cell; their setup and hold tables are flat over the whole slew range, so they are held to the SDC's 0.5 ns, the library's default for the macro's other inputs"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through ffe_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so that scan controls both resets"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to ring_clk"

# The ring handshakes: request, acknowledge and core-ready levels cross through ffe_sync, and each
# data word is held while its request is high and taken on the synchronized rise.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/cfg_req", "u_ring_bridge/cfg_ack", "u_ring_bridge/core_ready", "u_ring_bridge/status_req", "u_ring_node/status_ack"]
reason = "handshake levels between clk and ring_clk, each through a two-flop ffe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/cfg_word", "u_ring_bridge/status_word"]
reason = "held words, loaded only while request and acknowledge are low and taken on the rise of the synchronized request"

# The clamp flag of CO-2: request and acknowledge cross through ffe_sync, and the ring node's
# registers_live level tells the core that the ring is out of reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_clamp_report/clamp_req", "u_ring_node/clamp_ack", "u_ring_node/registers_live"]
reason = "handshake and status levels between clk and ring_clk, each through a two-flop ffe_sync"
