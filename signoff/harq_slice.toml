include = "signoff/harq_slice.limits.toml"
design = "designs/harq_slice.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/harq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_slice_shift.sdc"]

# Port budgets
# Every port but the settings (cfg_*) faces a top register at most about 330 um away (one spine hop). The top keeps
# 60% of the period for its clock-to-output or setup, the buffered wire and the skew between the two levels' trees,
# and the slice has the other 40% to or from its own edge register. The settings come from the top's configuration
# register up to about 770 um away, within the same budget.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Macros
[[macro]]
name = "fakeram_256x64"

# Layout
[files]
synth = "build/flow/harq_slice/synth.v"
def = "build/flow/harq_slice/final.def"
gds = "build/flow/harq_slice/final.gds"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched into the placed design, and the RTL ties scan_out low"

# Unread ports
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or clock mux for test_mode to control, since its reset comes synchronized from the top; the port stays so that every level has the same test ports"

# Own bench of the slice
# The top passes a slice's read data only with a response free of error, so the zero data rule of rd_rsp_data can
# only be seen at the slice's own ports.
[[extra_bench]]
top = "harq_slice_tb"
files = ["tb/harq_tb_pkg.sv", "tb/harq_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+case=stacked", "+case=pause", "+case=release_mid", "+case=trailing"]
