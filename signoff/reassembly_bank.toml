include = ["signoff/reassembly_bank.limits.toml", "signoff/reassembly_bank.coverage.toml"]
design = "designs/reassembly_bank.json"

[files]
synth = "build/reassembly_bank/synth.v"
def = "build/reassembly_bank/final.def"
gds = "build/reassembly_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reassembly_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reassembly_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# only the top's bench instantiates the CDC RAMs, around the bank under test
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# bank port budgets, one entry a group as the bank's constraints set them (plan, Bank ports)
[[timing.port]]
name = ["wr_valid"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["wr_lane*", "wr_kind*", "wr_crc_ok", "wr_data*"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["wr_ready"]
modes = ["func"]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["rd_request", "head_credit"]
modes = ["func"]
input_ns = [0.0, 0.31]

[[timing.port]]
name = ["rd_valid", "rd_data*", "head_*"]
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["cmd_valid"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["cmd_op*", "cmd_context*", "cmd_argument*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["sts_valid"]
modes = ["func"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["sts_data*"]
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["cmd_ready"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ptp_time*"]
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has only synchronous resets and no clock divider, so nothing in it needs a test bypass; the pin stays so that every partition of the plan has the same scan interface"
