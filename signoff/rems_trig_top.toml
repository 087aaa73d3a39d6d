# Rems-TRIG top: tiles, crossings, scan and supplies of every top configuration

# Twelve copies of the hardened tile
# The top is laid out with a copy of the tile's LEF that leaves out its M5 obstruction, and with a routing
# blockage of the same size over each tile in the database, because the global router halves M6 over a macro
# whose LEF blocks M5. The copy is otherwise the tile's LEF, pins included.
[[macro]]
name = "rems_tile"
lef = "$tile_lef"
gds = "build/rems_tile/final.gds"
lib = { slow = "$tile_views/rems_tile_ss.lib", typical = "$tile_views/rems_tile_tt.lib", fast = "$tile_views/rems_tile_ff.lib" }

# Core reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted at any time and enters a two-flop synchronizer on clk, whose output resets the core synchronously"

# APB reset
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "presetn is asserted at any time and enters a two-flop synchronizer on pclk, whose output resets the APB side synchronously"

# Handshake of an APB transfer and the reset state of each side
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge/request*", "u_core_bridge/acknowledge*", "u_core_reset_sync/q*", "u_apb_reset_sync/q*"]
modes = ["func"]
reason = "request and acknowledge of the four-phase handshake, and each side's reset state, each enter a two-flop synchronizer in the other domain"

# Words held during an APB transfer
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge/held_*", "u_core_bridge/response_*"]
modes = ["func"]
reason = "address, data and direction stay unchanged from the request until the acknowledge falls, and the core samples them only on the edge after its synchronized request; the response stays unchanged until the next access, and the APB side samples it only after its synchronized acknowledge"

# Byte lanes of the APB address
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are whole 32-bit words at byte addresses, so the two lowest address bits select nothing and are ignored"

# Scan flip-flops and the top's chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flip-flop becomes a scan flip-flop in the layout, and the top's own chains from scan_in[12] to scan_in[15] are stitched there"

# Bump feed points
# Each supply has bumps on a 50 um grid, VDD from (25, 25) and VSS from (50, 50), over its M9 straps. A bump's
# 16 um pad covers its strap at three points. The list follows the die, 463.4 x 179.8 um, which follows the tile.
[power]
sources.VDD = [
  ["M9", 25.0, 18.0], ["M9", 25.0, 25.0], ["M9", 25.0, 32.0],
  ["M9", 75.0, 18.0], ["M9", 75.0, 25.0], ["M9", 75.0, 32.0],
  ["M9", 125.0, 18.0], ["M9", 125.0, 25.0], ["M9", 125.0, 32.0],
  ["M9", 175.0, 18.0], ["M9", 175.0, 25.0], ["M9", 175.0, 32.0],
  ["M9", 225.0, 18.0], ["M9", 225.0, 25.0], ["M9", 225.0, 32.0],
  ["M9", 275.0, 18.0], ["M9", 275.0, 25.0], ["M9", 275.0, 32.0],
  ["M9", 325.0, 18.0], ["M9", 325.0, 25.0], ["M9", 325.0, 32.0],
  ["M9", 375.0, 18.0], ["M9", 375.0, 25.0], ["M9", 375.0, 32.0],
  ["M9", 425.0, 18.0], ["M9", 425.0, 25.0], ["M9", 425.0, 32.0],
  ["M9", 25.0, 68.0], ["M9", 25.0, 75.0], ["M9", 25.0, 82.0],
  ["M9", 75.0, 68.0], ["M9", 75.0, 75.0], ["M9", 75.0, 82.0],
  ["M9", 125.0, 68.0], ["M9", 125.0, 75.0], ["M9", 125.0, 82.0],
  ["M9", 175.0, 68.0], ["M9", 175.0, 75.0], ["M9", 175.0, 82.0],
  ["M9", 225.0, 68.0], ["M9", 225.0, 75.0], ["M9", 225.0, 82.0],
  ["M9", 275.0, 68.0], ["M9", 275.0, 75.0], ["M9", 275.0, 82.0],
  ["M9", 325.0, 68.0], ["M9", 325.0, 75.0], ["M9", 325.0, 82.0],
  ["M9", 375.0, 68.0], ["M9", 375.0, 75.0], ["M9", 375.0, 82.0],
  ["M9", 425.0, 68.0], ["M9", 425.0, 75.0], ["M9", 425.0, 82.0],
  ["M9", 25.0, 118.0], ["M9", 25.0, 125.0], ["M9", 25.0, 132.0],
  ["M9", 75.0, 118.0], ["M9", 75.0, 125.0], ["M9", 75.0, 132.0],
  ["M9", 125.0, 118.0], ["M9", 125.0, 125.0], ["M9", 125.0, 132.0],
  ["M9", 175.0, 118.0], ["M9", 175.0, 125.0], ["M9", 175.0, 132.0],
  ["M9", 225.0, 118.0], ["M9", 225.0, 125.0], ["M9", 225.0, 132.0],
  ["M9", 275.0, 118.0], ["M9", 275.0, 125.0], ["M9", 275.0, 132.0],
  ["M9", 325.0, 118.0], ["M9", 325.0, 125.0], ["M9", 325.0, 132.0],
  ["M9", 375.0, 118.0], ["M9", 375.0, 125.0], ["M9", 375.0, 132.0],
  ["M9", 425.0, 118.0], ["M9", 425.0, 125.0], ["M9", 425.0, 132.0],
]
sources.VSS = [
  ["M9", 50.0, 43.0], ["M9", 50.0, 50.0], ["M9", 50.0, 57.0],
  ["M9", 100.0, 43.0], ["M9", 100.0, 50.0], ["M9", 100.0, 57.0],
  ["M9", 150.0, 43.0], ["M9", 150.0, 50.0], ["M9", 150.0, 57.0],
  ["M9", 200.0, 43.0], ["M9", 200.0, 50.0], ["M9", 200.0, 57.0],
  ["M9", 250.0, 43.0], ["M9", 250.0, 50.0], ["M9", 250.0, 57.0],
  ["M9", 300.0, 43.0], ["M9", 300.0, 50.0], ["M9", 300.0, 57.0],
  ["M9", 350.0, 43.0], ["M9", 350.0, 50.0], ["M9", 350.0, 57.0],
  ["M9", 400.0, 43.0], ["M9", 400.0, 50.0], ["M9", 400.0, 57.0],
  ["M9", 450.0, 43.0], ["M9", 450.0, 50.0], ["M9", 450.0, 57.0],
  ["M9", 50.0, 93.0], ["M9", 50.0, 100.0], ["M9", 50.0, 107.0],
  ["M9", 100.0, 93.0], ["M9", 100.0, 100.0], ["M9", 100.0, 107.0],
  ["M9", 150.0, 93.0], ["M9", 150.0, 100.0], ["M9", 150.0, 107.0],
  ["M9", 200.0, 93.0], ["M9", 200.0, 100.0], ["M9", 200.0, 107.0],
  ["M9", 250.0, 93.0], ["M9", 250.0, 100.0], ["M9", 250.0, 107.0],
  ["M9", 300.0, 93.0], ["M9", 300.0, 100.0], ["M9", 300.0, 107.0],
  ["M9", 350.0, 93.0], ["M9", 350.0, 100.0], ["M9", 350.0, 107.0],
  ["M9", 400.0, 93.0], ["M9", 400.0, 100.0], ["M9", 400.0, 107.0],
  ["M9", 450.0, 93.0], ["M9", 450.0, 100.0], ["M9", 450.0, 107.0],
  ["M9", 50.0, 143.0], ["M9", 50.0, 150.0], ["M9", 50.0, 157.0],
  ["M9", 100.0, 143.0], ["M9", 100.0, 150.0], ["M9", 100.0, 157.0],
  ["M9", 150.0, 143.0], ["M9", 150.0, 150.0], ["M9", 150.0, 157.0],
  ["M9", 200.0, 143.0], ["M9", 200.0, 150.0], ["M9", 200.0, 157.0],
  ["M9", 250.0, 143.0], ["M9", 250.0, 150.0], ["M9", 250.0, 157.0],
  ["M9", 300.0, 143.0], ["M9", 300.0, 150.0], ["M9", 300.0, 157.0],
  ["M9", 350.0, 143.0], ["M9", 350.0, 150.0], ["M9", 350.0, 157.0],
  ["M9", 400.0, 143.0], ["M9", 400.0, 150.0], ["M9", 400.0, 157.0],
  ["M9", 450.0, 143.0], ["M9", 450.0, 150.0], ["M9", 450.0, 157.0],
]
