# Psaltery-TTE sign-off entries shared by every configuration

# SRAM macros with the project's behavioral models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Register addresses are word addresses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address's two low bits are ignored (interface description, section Register port)"

# Resets, each through a two-stage synchronizer in the domain it resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "core reset, synchronized into core_clk and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first_stage", "u_reg_reset_core_sync.first_stage"]
modes = ["func"]
reason = "register reset, synchronized into reg_clk for the register block and into core_clk for the core half of the handshake"

# Register handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request", "u_reg_cdc.core_acknowledge", "u_reg_cdc.core_busy"]
reason = "four-phase handshake levels and the core's busy level, each through two stages"

# Data held stable across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.core_write", "u_regs.core_address", "u_regs.core_write_data"]
to = ["u_reg_cdc.access_write", "u_reg_cdc.access_address", "u_reg_cdc.access_write_data"]
reason = "held while core_request is high; the core half captures them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_read_data"]
to = ["u_regs.reg_rdata"]
reason = "held from before core_acknowledge rises until the request falls; the register block takes them only on the synchronized acknowledge"
