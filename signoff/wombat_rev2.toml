include = "signoff/wombat.limits.toml"
design = "build/rev2/src/design.json"

# Revision 2: the release's routed layout with the snapshot flag wired
# from spare cells, against the revision 2 RTL resynthesized
[files]
synth = "build/eco/synth/wombat.v"
def = "build/eco/final/wombat.def"
gds = "build/eco/final/wombat.gds"

# Cells, their places, the base layers, pins and outline stay as released,
# and so do Via3 and every layer above it, as the list says. Wiring, vias
# and metal fill may change only on Metal1, Via1, Metal2, Via2 and Metal3,
# where the router also moves neighbouring wires.
[frozen]
start = "build/flow/final/wombat.def"
keep = ["base_layers", "placement", "pins", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Revision 2 is a metal-only change made with the spare cells of release 1.0"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The kit's list holds no pad cells: add the I/O library and its bond pad
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]

[[mode]]
name = "func"
sdc = ["constraints/wombat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wombat_shift.sdc"]

# The pads' own views join each corner of the kit
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The pool banks run on the project's model, which also checks at the
# macro pins that A_REN is high exactly for a read
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/wombat_pool_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[power]
workload = "test=workload"

# Board load on the output pads
[[timing.macro_pin]]
name = [
  "u_pad_out_*.u_cell/pad",
  "u_pad_spi_miso.u_cell/pad",
  "u_pad_irq.u_cell/pad",
  "u_pad_lock.u_cell/pad",
  "u_pad_ovf_*.u_cell/pad",
  "u_pad_scan_out_*.u_cell/pad",
]
reason = "Every output pad drives 10 pF on the board, above the pad's Liberty limit but inside its delay tables"

# Hand-off files of revision 2, committed under handoff/rev2 and packaged
# again by make handoff-build FLOW=build/eco
[[rebuilt]]
committed = "handoff/rev2/wombat.lef"
built = "build/handoff_rev2/wombat.lef"

[[rebuilt]]
committed = "handoff/rev2/wombat_*.lib"
built = "build/handoff_rev2/wombat_*.lib"

[[rebuilt]]
committed = "handoff/rev2/wombat_*.sdc"
built = "build/handoff_rev2/wombat_*.sdc"

[[rebuilt]]
committed = "handoff/rev2/*.csv"
built = "build/handoff_rev2/*.csv"

[[rebuilt]]
committed = "handoff/rev2/base_layers.txt"
built = "build/handoff_rev2/base_layers.txt"

[[rebuilt]]
committed = "handoff/rev2/MANIFEST"
built = "build/handoff_rev2/MANIFEST"

# Scan is stitched after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flop swap and the chains are added by the layout flow, so the synthesized netlist and the RTL have neither"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset.u_core_sync.stage*", "u_core.u_reset.u_adc_sync.stage*"]
modes = ["func"]
reason = "rst_n asserts at once and is released through a two-stage synchronizer in clk and in adc_clk"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset.u_core_sync.stage2"]
to = ["u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle", "u_core.u_spi.advance_toggle", "u_core.u_spi.u_ack_sync.stage*"]
modes = ["func"]
reason = "The core reset also clears the SPI requests. write_toggle flips at every write word, and read_toggle at the command byte and at every prefetch, but the framing stays in reset after rst_n until spi_cs_n has been seen high, so the toggles' inputs equal their reset values when the reset is released"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset.spi_enable"]
modes = ["func"]
reason = "The framing enable rises only once spi_cs_n has been seen high, and the frame reset is then released by spi_cs_n falling, at least 55 ns before the first spi_sck edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
modes = ["shift"]
reason = "Test mode bypasses the reset synchronizers, and the tester changes rst_n and spi_cs_n only while clk is stopped"

# Capture FIFO and its overflow flag
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture_fifo.write_gray", "u_core.u_capture_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a step in operation. Under the capture reset write_gray and read_gray jump to 0 from any value, which is safe because cap_busy holds the read side through the whole handshake and the capture pairing restarts under the hold, so the first write comes after the read pointer has settled"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture_fifo.g_entry[*].word"]
to = ["u_core.u_capture_fifo.read_data"]
reason = "A FIFO entry and the write pointer load at the same adc_clk edge. The word is safe because the constraints bound the adc_clk to clk paths to 8.333 ns, and the read side samples the pointer through two flip-flops before it loads the word"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture_fifo.overflow_toggle"]
reason = "The converter side toggles on each dropped sample, and the core turns each synchronized change into one pulse"

# Capture reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset.cap_request", "u_core.u_reset.u_cap_request_sync.stage2"]
reason = "Four-phase request and acknowledge, each held until the other side has answered"

# SPI chip select
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_reset.u_cs_sync.stage1"]
modes = ["func"]
reason = "An outside pin, seen in clk only to enable the framing after rst_n"

# SPI requests and their held words
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle", "u_core.u_spi.advance_toggle", "u_core.u_regs.spi_read_ack"]
reason = "Request and acknowledge toggles, each flipped once a word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_address", "u_core.u_spi.write_data", "u_core.u_spi.read_address", "u_core.u_spi.read_next"]
reason = "Held in spi_sck from the request toggle until the next word, at least 1.6 us later, and used in clk only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_read_data", "u_core.u_regs.spi_read_advance"]
reason = "Held in clk from the acknowledge toggle until the next request, and loaded in spi_sck only once the synchronized acknowledge matches the request"

# The ECO stage stops unless the rebuilt base is the released one
[[fault]]
name = "eco_base_changed"
patch = "tests/faults/eco_base_changed.patch"
build = "python3 tests/faults/eco_base_changed.py"
command = "python3 eco/base_check.py --gds build/flow/final/wombat.gds --manifest handoff/MANIFEST --files wombat.gds=build/flow/final/wombat.gds wombat.v=build/flow/views/wombat.v wombat.spef=build/flow/views/wombat.spef"
says = "BASE CHECK FAIL"
needs = ["build/flow/final/wombat.gds", "build/flow/views/wombat.v", "build/flow/views/wombat.spef"]

# The wide-line space check of the change's GDS
[[fault]]
name = "eco_core_rings_close"
patch = "tests/faults/eco_core_rings_close.patch"
build = "python3 tests/faults/eco_core_rings_close.py"
command = "make FLOW=build/eco wide-space"
says = "WIDE SPACE FAIL: 1 TopMetal2 space under 5.0 um"
needs = ["build/eco/final/wombat.gds"]
release = true
