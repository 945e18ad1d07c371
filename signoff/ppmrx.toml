# Crinoid-PPMRX sign-off settings

include = "signoff/ppmrx.limits.toml"
design = "design.json"

[files]
synth = "build/syn/ppmrx.v"
def = "build/flow/ppmrx.def"
gds = "build/flow/ppmrx.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ppmrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmrx_shift.sdc"]

# SRAMs
# The LEF copies add an antenna gate area to every input pin, which the kit's views lack.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "The kit's SRAM views limit these pins to 0.04 ns, the end of their tables, which no cell meets at the slow corner; the constraints hold every net to 0.5 ns, the limit of the views' other inputs."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray", "*.rd_gray"]
reason = "Gray pointers of the lane and register FIFOs, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["*.drop_gray"]
reason = "Gray count of dropped lane words, read in the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_stopped", "*.rd_stopped"]
reason = "FIFO stop acknowledges, each into a two-flop synchronizer of the peer side"

[[crossing]]
scheme = "synchroniser"
from = ["*.sync_stage2"]
reason = "Synchronized reset of one domain, which tells the FIFO peer in another domain that this side is in reset"

[[crossing]]
scheme = "qualified"
from = ["*.storage"]
reason = "FIFO words, selected by the reader only after the write pointer has crossed through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Asynchronous reset ports, each released through its own reset synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps in scan flops and stitches the thirteen chains; the RTL declares the ports and ties scan_out low"
