include = "signoff/harq_buffer.limits.toml"
design = "designs/harq_buffer.json"
patience = 4

# Modes
[[mode]]
name = "func"
sdc = ["constraints/harq_buffer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_buffer_shift.sdc"]

# Port budgets beyond the specification's
# In functional mode the scan ports carry nothing and keep 5% of their clock's period outside. The rest covers
# the top's wire to the slice pins: a south slice's chain ends 441 ps after its clock pin, 243 um from the north
# edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 5]
output_pct = [0, 5]

# Shift keeps every functional budget and gives the tester 40% of the 10 ns cycle at the scan ports.
[[timing.port]]
name = ["llr0_*", "llr1_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["load_*", "drain_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "harq_slice"
lef = "build/flow/harq_slice/views/harq_slice.lef"
gds = "build/flow/harq_slice/final.gds"
lib = { slow = "build/flow/harq_slice/views/harq_slice_SS.lib", typical = "build/flow/harq_slice/views/harq_slice_TT.lib", fast = "build/flow/harq_slice/views/harq_slice_FF.lib" }

# Layout
[files]
synth = "build/flow/harq_buffer/synth.v"
def = "build/flow/harq_buffer/final.def"
gds = "build/flow/harq_buffer/final.gds"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched into the placed design, and the RTL ties scan_out low"

# Unread ports
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[23]", "apb_wdata[31]"]
reason = "registers are 32-bit words at word addresses, so PADDR bits 1:0 are ignored, and no writable register has a field at bit 23 or 31 (the 7-bit quantizer fields stand at bits 6:0, 14:8, 22:16 and 30:24)"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "each reset arrives asynchronously and passes, on both edges, a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_cfg.acknowledge"]
reason = "the settings request and its acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held", "u_cfg.status"]
reason = "settings and status words, held from before the request or acknowledge until the other side has taken them"

# Power
# Each rail has flip-chip bumps on a 50 um pitch, VSS 25 um east of VDD. A source point stands on the M9 strap of
# its rail nearest to each bump (straps every 21.6 um, VDD from x = 7.68 um and VSS from x = 5.08 um).
# The slices count with the power of their own runs, 1.2 mW for each SRAM included.
[power]
sources.VDD = [
  ["M9", 29.28, 25.0], ["M9", 72.48, 25.0], ["M9", 115.68, 25.0], ["M9", 180.48, 25.0], ["M9", 223.68, 25.0], ["M9", 266.88, 25.0], ["M9", 331.68, 25.0], ["M9", 374.88, 25.0], ["M9", 418.08, 25.0], ["M9", 482.88, 25.0], ["M9", 526.08, 25.0], ["M9", 569.28, 25.0], ["M9", 634.08, 25.0], ["M9", 677.28, 25.0],
  ["M9", 29.28, 75.0], ["M9", 72.48, 75.0], ["M9", 115.68, 75.0], ["M9", 180.48, 75.0], ["M9", 223.68, 75.0], ["M9", 266.88, 75.0], ["M9", 331.68, 75.0], ["M9", 374.88, 75.0], ["M9", 418.08, 75.0], ["M9", 482.88, 75.0], ["M9", 526.08, 75.0], ["M9", 569.28, 75.0], ["M9", 634.08, 75.0], ["M9", 677.28, 75.0],
  ["M9", 29.28, 125.0], ["M9", 72.48, 125.0], ["M9", 115.68, 125.0], ["M9", 180.48, 125.0], ["M9", 223.68, 125.0], ["M9", 266.88, 125.0], ["M9", 331.68, 125.0], ["M9", 374.88, 125.0], ["M9", 418.08, 125.0], ["M9", 482.88, 125.0], ["M9", 526.08, 125.0], ["M9", 569.28, 125.0], ["M9", 634.08, 125.0], ["M9", 677.28, 125.0],
  ["M9", 29.28, 175.0], ["M9", 72.48, 175.0], ["M9", 115.68, 175.0], ["M9", 180.48, 175.0], ["M9", 223.68, 175.0], ["M9", 266.88, 175.0], ["M9", 331.68, 175.0], ["M9", 374.88, 175.0], ["M9", 418.08, 175.0], ["M9", 482.88, 175.0], ["M9", 526.08, 175.0], ["M9", 569.28, 175.0], ["M9", 634.08, 175.0], ["M9", 677.28, 175.0],
  ["M9", 29.28, 225.0], ["M9", 72.48, 225.0], ["M9", 115.68, 225.0], ["M9", 180.48, 225.0], ["M9", 223.68, 225.0], ["M9", 266.88, 225.0], ["M9", 331.68, 225.0], ["M9", 374.88, 225.0], ["M9", 418.08, 225.0], ["M9", 482.88, 225.0], ["M9", 526.08, 225.0], ["M9", 569.28, 225.0], ["M9", 634.08, 225.0], ["M9", 677.28, 225.0],
]
sources.VSS = [
  ["M9", 48.28, 25.0], ["M9", 91.48, 25.0], ["M9", 156.28, 25.0], ["M9", 199.48, 25.0], ["M9", 242.68, 25.0], ["M9", 307.48, 25.0], ["M9", 350.68, 25.0], ["M9", 393.88, 25.0], ["M9", 458.68, 25.0], ["M9", 501.88, 25.0], ["M9", 545.08, 25.0], ["M9", 609.88, 25.0], ["M9", 653.08, 25.0], ["M9", 696.28, 25.0],
  ["M9", 48.28, 75.0], ["M9", 91.48, 75.0], ["M9", 156.28, 75.0], ["M9", 199.48, 75.0], ["M9", 242.68, 75.0], ["M9", 307.48, 75.0], ["M9", 350.68, 75.0], ["M9", 393.88, 75.0], ["M9", 458.68, 75.0], ["M9", 501.88, 75.0], ["M9", 545.08, 75.0], ["M9", 609.88, 75.0], ["M9", 653.08, 75.0], ["M9", 696.28, 75.0],
  ["M9", 48.28, 125.0], ["M9", 91.48, 125.0], ["M9", 156.28, 125.0], ["M9", 199.48, 125.0], ["M9", 242.68, 125.0], ["M9", 307.48, 125.0], ["M9", 350.68, 125.0], ["M9", 393.88, 125.0], ["M9", 458.68, 125.0], ["M9", 501.88, 125.0], ["M9", 545.08, 125.0], ["M9", 609.88, 125.0], ["M9", 653.08, 125.0], ["M9", 696.28, 125.0],
  ["M9", 48.28, 175.0], ["M9", 91.48, 175.0], ["M9", 156.28, 175.0], ["M9", 199.48, 175.0], ["M9", 242.68, 175.0], ["M9", 307.48, 175.0], ["M9", 350.68, 175.0], ["M9", 393.88, 175.0], ["M9", 458.68, 175.0], ["M9", 501.88, 175.0], ["M9", 545.08, 175.0], ["M9", 609.88, 175.0], ["M9", 653.08, 175.0], ["M9", 696.28, 175.0],
  ["M9", 48.28, 225.0], ["M9", 91.48, 225.0], ["M9", 156.28, 225.0], ["M9", 199.48, 225.0], ["M9", 242.68, 225.0], ["M9", 307.48, 225.0], ["M9", 350.68, 225.0], ["M9", 393.88, 225.0], ["M9", 458.68, 225.0], ["M9", 501.88, 225.0], ["M9", 545.08, 225.0], ["M9", 609.88, 225.0], ["M9", 653.08, 225.0], ["M9", 696.28, 225.0],
]
