include = ["signoff/seaspray_lfe.limits.toml", "signoff/seaspray_lfe.coverage.toml"]
design = "designs/seaspray_lfe.json"
patience = 4

[files]
synth = "build/seaspray_lfe/synth.v"
def = "build/seaspray_lfe/final.def"
gds = "build/seaspray_lfe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/seaspray_lfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seaspray_lfe.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "reassembly_bank"
lef = "build/reassembly_bank/reassembly_bank.lef"
gds = "build/reassembly_bank/final.gds"
lib = { slow = "build/reassembly_bank/reassembly_bank.ss.lib", typical = "build/reassembly_bank/reassembly_bank.tt.lib", fast = "build/reassembly_bank/reassembly_bank.ff.lib" }
report = "build/signoff/reassembly_bank/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_ingress.overflow_toggle", "g_lane[*].u_ingress.read_gray", "g_lane[*].u_ingress.write_gray"]
reason = "the CDC RAM's Gray-coded pointers and the overflow toggle, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_ingress.alive"]
reason = "the lane write side's alive flag, which the core read side synchronizes and uses as its reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane*_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized for assertion and release in every domain that it resets"
