# Crinoid-PPMRX release 2.1 ECO sign-off settings

include = "signoff/ppmrx_eco.limits.toml"
design = "eco/design.json"

# Tool time-outs doubled for 37,000 cells and 48,000 taps
patience = 2

# The synthesized patched RTL is the equivalence reference, and the layout
# is release 2.0's routed database with the change of eco/change.tcl.
[vars]
eco = "build/eco/change"

[files]
synth = "build/eco/syn/ppmrx.v"
def = "$eco/ppmrx.def"
gds = "$eco/ppmrx.gds"

# Frozen layout
# The change only connects spare cells that release 2.0 placed, and their
# tie cells stay, so every layer below the first metal above the cells is
# kept. No flop is added, so the clock tree stays as it was.
[frozen]
start = "build/flow/ppmrx.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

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

# Hand-off views
# The abstract, the timing models, the scan order and the spare list in
# views/ equal the ones that 'make eco-handoff' builds from the ECO layout.
[[rebuilt]]
committed = "views/ppmrx.lef"
built = "build/eco/change/views/ppmrx.lef"

[[rebuilt]]
committed = "views/ppmrx_*.lib"
built = "build/eco/change/views/ppmrx_*.lib"

[[rebuilt]]
committed = "views/ppmrx_scan_chains.txt"
built = "build/eco/change/views/ppmrx_scan_chains.txt"

[[rebuilt]]
committed = "views/ppmrx_spare_cells.txt"
built = "build/eco/change/views/ppmrx_spare_cells.txt"

# Power
# The workload's steady window, and the feed points at the ends of the met5
# straps on the east and west edges. The ECO keeps release 2.0's grid, so
# these are the points of signoff/ppmrx.toml.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["met5", 0.800, 1860.480], ["met5", 2643.680, 1860.480], ["met5", 0.800, 1833.280], ["met5", 2643.680, 1833.280], ["met5", 0.800, 1806.080], ["met5", 2643.680, 1806.080], ["met5", 0.800, 1778.880], ["met5", 2643.680, 1778.880], ["met5", 0.800, 1751.680], ["met5", 2643.680, 1751.680], ["met5", 0.800, 1724.480], ["met5", 2643.680, 1724.480], ["met5", 0.800, 1697.280], ["met5", 2643.680, 1697.280], ["met5", 0.800, 1670.080], ["met5", 2643.680, 1670.080], ["met5", 0.800, 1642.880], ["met5", 2643.680, 1642.880], ["met5", 0.800, 1615.680], ["met5", 2643.680, 1615.680], ["met5", 0.800, 1588.480], ["met5", 2643.680, 1588.480], ["met5", 0.800, 1561.280], ["met5", 2643.680, 1561.280], ["met5", 0.800, 1534.080], ["met5", 2643.680, 1534.080], ["met5", 0.800, 1506.880], ["met5", 2643.680, 1506.880], ["met5", 0.800, 1479.680], ["met5", 2643.680, 1479.680], ["met5", 0.800, 1452.480], ["met5", 2643.680, 1452.480], ["met5", 0.800, 1425.280], ["met5", 2643.680, 1425.280], ["met5", 0.800, 1398.080], ["met5", 2643.680, 1398.080], ["met5", 0.800, 1370.880], ["met5", 2643.680, 1370.880], ["met5", 0.800, 1343.680], ["met5", 2643.680, 1343.680], ["met5", 0.800, 1316.480], ["met5", 2643.680, 1316.480], ["met5", 0.800, 1289.280], ["met5", 2643.680, 1289.280], ["met5", 0.800, 1262.080], ["met5", 2643.680, 1262.080], ["met5", 0.800, 1234.880], ["met5", 2643.680, 1234.880], ["met5", 0.800, 1207.680], ["met5", 2643.680, 1207.680], ["met5", 0.800, 1180.480], ["met5", 2643.680, 1180.480], ["met5", 0.800, 1153.280], ["met5", 2643.680, 1153.280], ["met5", 0.800, 1126.080], ["met5", 2643.680, 1126.080], ["met5", 0.800, 1098.880], ["met5", 2643.680, 1098.880], ["met5", 0.800, 1071.680], ["met5", 2643.680, 1071.680], ["met5", 0.800, 1044.480], ["met5", 2643.680, 1044.480], ["met5", 0.800, 1017.280], ["met5", 2643.680, 1017.280], ["met5", 0.800, 990.080], ["met5", 2643.680, 990.080], ["met5", 0.800, 962.880], ["met5", 2643.680, 962.880], ["met5", 0.800, 935.680], ["met5", 2643.680, 935.680], ["met5", 0.800, 908.480], ["met5", 2643.680, 908.480], ["met5", 0.800, 881.280], ["met5", 2643.680, 881.280], ["met5", 0.800, 854.080], ["met5", 2643.680, 854.080], ["met5", 0.800, 826.880], ["met5", 2643.680, 826.880], ["met5", 0.800, 799.680], ["met5", 2643.680, 799.680], ["met5", 0.800, 772.480], ["met5", 2643.680, 772.480], ["met5", 0.800, 745.280], ["met5", 2643.680, 745.280], ["met5", 0.800, 718.080], ["met5", 2643.680, 718.080], ["met5", 0.800, 690.880], ["met5", 2643.680, 690.880], ["met5", 0.800, 663.680], ["met5", 2643.680, 663.680], ["met5", 0.800, 636.480], ["met5", 2643.680, 636.480], ["met5", 0.800, 609.280], ["met5", 2643.680, 609.280], ["met5", 0.800, 582.080], ["met5", 2643.680, 582.080], ["met5", 0.800, 554.880], ["met5", 2643.680, 554.880], ["met5", 0.800, 527.680], ["met5", 2643.680, 527.680], ["met5", 0.800, 500.480], ["met5", 2643.680, 500.480], ["met5", 0.800, 473.280], ["met5", 2643.680, 473.280], ["met5", 0.800, 446.080], ["met5", 2643.680, 446.080], ["met5", 0.800, 418.880], ["met5", 2643.680, 418.880], ["met5", 0.800, 391.680], ["met5", 2643.680, 391.680], ["met5", 0.800, 364.480], ["met5", 2643.680, 364.480], ["met5", 0.800, 337.280], ["met5", 2643.680, 337.280], ["met5", 0.800, 310.080], ["met5", 2643.680, 310.080], ["met5", 0.800, 282.880], ["met5", 2643.680, 282.880], ["met5", 0.800, 255.680], ["met5", 2643.680, 255.680], ["met5", 0.800, 228.480], ["met5", 2643.680, 228.480], ["met5", 0.800, 201.280], ["met5", 2643.680, 201.280], ["met5", 0.800, 174.080], ["met5", 2643.680, 174.080], ["met5", 0.800, 146.880], ["met5", 2643.680, 146.880], ["met5", 0.800, 119.680], ["met5", 2643.680, 119.680], ["met5", 0.800, 92.480], ["met5", 2643.680, 92.480], ["met5", 0.800, 65.280], ["met5", 2643.680, 65.280], ["met5", 0.800, 38.080], ["met5", 2643.680, 38.080]]
sources.VSS = [["met5", 0.800, 1874.080], ["met5", 2643.680, 1874.080], ["met5", 0.800, 1846.880], ["met5", 2643.680, 1846.880], ["met5", 0.800, 1819.680], ["met5", 2643.680, 1819.680], ["met5", 0.800, 1792.480], ["met5", 2643.680, 1792.480], ["met5", 0.800, 1765.280], ["met5", 2643.680, 1765.280], ["met5", 0.800, 1738.080], ["met5", 2643.680, 1738.080], ["met5", 0.800, 1710.880], ["met5", 2643.680, 1710.880], ["met5", 0.800, 1683.680], ["met5", 2643.680, 1683.680], ["met5", 0.800, 1656.480], ["met5", 2643.680, 1656.480], ["met5", 0.800, 1629.280], ["met5", 2643.680, 1629.280], ["met5", 0.800, 1602.080], ["met5", 2643.680, 1602.080], ["met5", 0.800, 1574.880], ["met5", 2643.680, 1574.880], ["met5", 0.800, 1547.680], ["met5", 2643.680, 1547.680], ["met5", 0.800, 1520.480], ["met5", 2643.680, 1520.480], ["met5", 0.800, 1493.280], ["met5", 2643.680, 1493.280], ["met5", 0.800, 1466.080], ["met5", 2643.680, 1466.080], ["met5", 0.800, 1438.880], ["met5", 2643.680, 1438.880], ["met5", 0.800, 1411.680], ["met5", 2643.680, 1411.680], ["met5", 0.800, 1384.480], ["met5", 2643.680, 1384.480], ["met5", 0.800, 1357.280], ["met5", 2643.680, 1357.280], ["met5", 0.800, 1330.080], ["met5", 2643.680, 1330.080], ["met5", 0.800, 1302.880], ["met5", 2643.680, 1302.880], ["met5", 0.800, 1275.680], ["met5", 2643.680, 1275.680], ["met5", 0.800, 1248.480], ["met5", 2643.680, 1248.480], ["met5", 0.800, 1221.280], ["met5", 2643.680, 1221.280], ["met5", 0.800, 1194.080], ["met5", 2643.680, 1194.080], ["met5", 0.800, 1166.880], ["met5", 2643.680, 1166.880], ["met5", 0.800, 1139.680], ["met5", 2643.680, 1139.680], ["met5", 0.800, 1112.480], ["met5", 2643.680, 1112.480], ["met5", 0.800, 1085.280], ["met5", 2643.680, 1085.280], ["met5", 0.800, 1058.080], ["met5", 2643.680, 1058.080], ["met5", 0.800, 1030.880], ["met5", 2643.680, 1030.880], ["met5", 0.800, 1003.680], ["met5", 2643.680, 1003.680], ["met5", 0.800, 976.480], ["met5", 2643.680, 976.480], ["met5", 0.800, 949.280], ["met5", 2643.680, 949.280], ["met5", 0.800, 922.080], ["met5", 2643.680, 922.080], ["met5", 0.800, 894.880], ["met5", 2643.680, 894.880], ["met5", 0.800, 867.680], ["met5", 2643.680, 867.680], ["met5", 0.800, 840.480], ["met5", 2643.680, 840.480], ["met5", 0.800, 813.280], ["met5", 2643.680, 813.280], ["met5", 0.800, 786.080], ["met5", 2643.680, 786.080], ["met5", 0.800, 758.880], ["met5", 2643.680, 758.880], ["met5", 0.800, 731.680], ["met5", 2643.680, 731.680], ["met5", 0.800, 704.480], ["met5", 2643.680, 704.480], ["met5", 0.800, 677.280], ["met5", 2643.680, 677.280], ["met5", 0.800, 650.080], ["met5", 2643.680, 650.080], ["met5", 0.800, 622.880], ["met5", 2643.680, 622.880], ["met5", 0.800, 595.680], ["met5", 2643.680, 595.680], ["met5", 0.800, 568.480], ["met5", 2643.680, 568.480], ["met5", 0.800, 541.280], ["met5", 2643.680, 541.280], ["met5", 0.800, 514.080], ["met5", 2643.680, 514.080], ["met5", 0.800, 486.880], ["met5", 2643.680, 486.880], ["met5", 0.800, 459.680], ["met5", 2643.680, 459.680], ["met5", 0.800, 432.480], ["met5", 2643.680, 432.480], ["met5", 0.800, 405.280], ["met5", 2643.680, 405.280], ["met5", 0.800, 378.080], ["met5", 2643.680, 378.080], ["met5", 0.800, 350.880], ["met5", 2643.680, 350.880], ["met5", 0.800, 323.680], ["met5", 2643.680, 323.680], ["met5", 0.800, 296.480], ["met5", 2643.680, 296.480], ["met5", 0.800, 269.280], ["met5", 2643.680, 269.280], ["met5", 0.800, 242.080], ["met5", 2643.680, 242.080], ["met5", 0.800, 214.880], ["met5", 2643.680, 214.880], ["met5", 0.800, 187.680], ["met5", 2643.680, 187.680], ["met5", 0.800, 160.480], ["met5", 2643.680, 160.480], ["met5", 0.800, 133.280], ["met5", 2643.680, 133.280], ["met5", 0.800, 106.080], ["met5", 2643.680, 106.080], ["met5", 0.800, 78.880], ["met5", 2643.680, 78.880], ["met5", 0.800, 51.680], ["met5", 2643.680, 51.680], ["met5", 0.800, 24.480], ["met5", 2643.680, 24.480]]
