# ============================================================================
# pac_eco.toml : sign-off configuration of the next stepping's ECO
# ============================================================================

# The ECO keeps the base's power grid, so the base's feed points stand.
include  = ["signoff/pac_eco.limits.toml", "signoff/pac.sources.toml"]
name     = "pac_eco"
design   = "design.json"
patience = 4

# The ECO changes no logic, so the base's synthesized netlist stands.
[files]
synth = "build/pac/synth/pac_synth.v"
def   = "build/pac/eco/final/pac_eco.def"
gds   = "build/pac/eco/final/pac_eco.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# The ECO starts from the routed base. The sign-off tools cannot read the
# layout tool's database, so the base is given as the DEF written from it.
# The next stepping lets clock buffers be resized in place only. A clock
# cell that the ECO resizes (its log names each) is listed under except with
# that reason. None was resized, and a name that matches no change fails.
[frozen]
start = "build/pac/final/pac_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pac_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pac_eco_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout reads a copy of the kit's LEF that gives every SRAM input an
# antenna gate area, which the kit's view lacks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/pac/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM's typical-only view limits its address and mask pins to 0.04 ns,
# which no cell of the kit meets at any corner. Each pin is driven by a
# register placed beside it.
[[timing.macro_pin]]
name   = ["u_wbank*.u_macro/addr0*", "u_wbank*.u_macro/wmask0*",
          "u_tbank*.u_macro/addr0*", "u_tbank*.u_macro/wmask0*",
          "u_wbank*.u_macro/addr1*", "u_tbank*.u_macro/addr1*"]
reason = "the 0.04 ns slew limit of the typical-only SRAM view is met by no cell"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The specification budgets the scan ports in shift only. In func their
# flops still check SCD, so the constraints give them half a period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the SRAM model's read delay and output hold are its timing, which a model without delays races"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through two flops of the domain that it clears; the core reset seen on reg_clk gates only the set of the acknowledge flop, which alone decides an answer, and the other reg_clk flops see the core reset only through the acknowledge synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.req_level", "u_regport.ack_hold"]
modes  = ["func"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.hold_addr", "u_regport.hold_wdata", "u_regport.hold_write"]
modes  = ["func"]
reason = "held from the request until the acknowledge returns, read only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_reg"]
modes  = ["func"]
reason = "held until the request falls, taken only behind the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[31]"]
reason = "bit 31 is reserved in every register"
