include = "signoff/wombat4.limits.toml"
design = "build/wombat4/src/design.json"

# The derivative Wombat-DSA-4: revision 2's RTL at TAPS = 4, laid out anew
# by release 1.0's flow in its own outline
[files]
synth = "build/wombat4/flow/synth/wombat.v"
def = "build/wombat4/flow/final/wombat.def"
gds = "build/wombat4/flow/final/wombat.gds"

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

# Refinement, six passes back to back, where four lanes draw the most.
# Pass 1 starts at 7,597,565 ns; the sequencer's done pulse, six passes
# of 32,961 cycles later, is at 9,245,549 ns (runs/wombat4_power.rst).
[power]
workload = "test=case,case=not_settled_steady_input"
from_ns = 7597565
to_ns = 9245550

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

# Hand-off files of the derivative, committed under handoff/wombat4 and
# packaged again by make handoff-build FLOW=build/wombat4/flow
[[rebuilt]]
committed = "handoff/wombat4/wombat.lef"
built = "build/handoff_wombat4/wombat.lef"

[[rebuilt]]
committed = "handoff/wombat4/wombat_*.lib"
built = "build/handoff_wombat4/wombat_*.lib"

[[rebuilt]]
committed = "handoff/wombat4/wombat_*.sdc"
built = "build/handoff_wombat4/wombat_*.sdc"

[[rebuilt]]
committed = "handoff/wombat4/*.csv"
built = "build/handoff_wombat4/*.csv"

[[rebuilt]]
committed = "handoff/wombat4/MANIFEST"
built = "build/handoff_wombat4/MANIFEST"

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

# Own checks, planted in the derivative's layout at every release
[[fault]]
name = "scan_flop_bypassed"
patch = "tests/faults/wombat4/scan_flop_bypassed.patch"
build = "python3 tests/faults/wombat4/scan_flop_bypassed.py"
command = "make FLOW=build/wombat4/flow scan-shift"
says = "SCAN_SHIFT FAIL: the shift bench failed"
needs = ["build/wombat4/flow/views/wombat.v"]
release = true

[[fault]]
name = "ovf_flag_without_reset"
patch = "tests/faults/wombat4/ovf_flag_without_reset.patch"
build = "python3 tests/faults/wombat4/ovf_flag_without_reset.py"
command = "make FLOW=build/wombat4/flow reset-unknowns"
says = "RESET_UNKNOWNS FAIL: netlist: outputs unknown or wrong after reset"
needs = ["build/wombat4/flow/views/wombat.v"]
release = true

[[fault]]
name = "bank_dout_swapped"
patch = "tests/faults/wombat4/bank_dout_swapped.patch"
build = "python3 tests/faults/wombat4/bank_dout_swapped.py"
command = "make FLOW=build/wombat4/flow bank-latency"
says = "BANK_LATENCY FAIL: netlist: a read missed the four-cycle latency"
needs = ["build/wombat4/flow/views/wombat.v"]
release = true

[[fault]]
name = "bank_dout_unrouted"
patch = "tests/faults/wombat4/bank_dout_unrouted.patch"
build = "python3 tests/faults/wombat4/bank_dout_unrouted.py"
command = "make FLOW=build/wombat4/flow bank-paths"
says = "nets on the read paths have no connected routing"
needs = ["build/wombat4/flow/final/wombat.def", "build/wombat4/flow/views/wombat.spef"]
release = true

[[fault]]
name = "sram_clock_resistive"
patch = "tests/faults/wombat4/sram_clock_resistive.patch"
build = "python3 tests/faults/wombat4/sram_clock_resistive.py"
command = "make FLOW=build/wombat4/flow clock-tree"
says = "ps from a register on its pins, beyond 150 ps"
needs = ["build/wombat4/flow/final/wombat.def", "build/wombat4/flow/views/wombat.spef"]
release = true

# The workload runs on the routed netlist for this fault, about 45
# minutes. The fault is judged over the whole workload, where the currents
# are lower than in the refinement window that the clean check takes, so a
# fault caught here is caught there too.
[[fault]]
name = "grid_via1_single_cut"
patch = "tests/faults/wombat4/grid_via1_single_cut.patch"
build = "python3 tests/faults/wombat4/grid_via1_single_cut.py"
command = "make FLOW=build/wombat4/flow supply-em SUPPLY_EM_OPTIONS="
says = "Via1 carries"
needs = ["build/wombat4/flow/views/wombat.v", "build/wombat4/flow/final/wombat.def", "build/wombat4/flow/views/wombat.spef"]
release = true

# make -o keeps the copied layout file as it is, so that the flow never runs
# again in the copy
[[fault]]
name = "keepout_fill_square"
patch = "tests/faults/wombat4/keepout_fill_square.patch"
build = "python3 tests/faults/wombat4/keepout_fill_square.py"
command = "make FLOW=build/wombat4/flow -o build/wombat4/flow/final/wombat.gds check-floorplan-final"
says = "FAIL  no fill Metal3 in the keep-out (1 shapes)"
needs = ["build/wombat4/flow/final/wombat.def", "build/wombat4/flow/final/wombat.gds"]
release = true

[[fault]]
name = "core_rings_close"
patch = "tests/faults/wombat4/core_rings_close.patch"
build = "python3 tests/faults/wombat4/core_rings_close.py"
command = "make FLOW=build/wombat4/flow wide-space"
says = "WIDE SPACE FAIL: 1 TopMetal2 space under 5.0 um"
needs = ["build/wombat4/flow/final/wombat.gds"]
release = true

[[fault]]
name = "pool_bank_mirrored"
patch = "tests/faults/wombat4/pool_bank_mirrored.patch"
build = "python3 tests/faults/wombat4/pool_bank_mirrored.py"
command = "make FLOW=build/wombat4/flow -o build/wombat4/flow/6_detail_place.def check-floorplan"
says = "FAIL  u_core.u_pool.g_bank[2].u_bank.u_sram"
needs = ["build/wombat4/flow/6_detail_place.def"]
