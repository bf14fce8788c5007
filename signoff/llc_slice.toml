# Sign-off of the slice top, with the four banks as one hardened block
include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice_bumps.toml"]
design = "designs/llc_slice.json"

# Views of the placed bank. CI's early run sets bank_views to a folder that holds none, since its netlist
# reads the bank as a black box and build/ may hold views of another checkout.
[vars]
bank_views = "build/llc_bank/abstract"

[[mode]]
name = "func"
sdc = ["constraints/llc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "llc_bank"
lef = "$bank_views/llc_bank.lef"
gds = "build/llc_bank/results/asap7/llc_bank/base/6_final.gds"
lib = { slow = "$bank_views/llc_bank_slow.lib", typical = "$bank_views/llc_bank_typical.lib", fast = "$bank_views/llc_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

[files]
synth = "build/llc_slice/results/asap7/llc_slice/base/1_2_yosys.v"
odb = "build/llc_slice/results/asap7/llc_slice/base/6_final.odb"
gds = "build/llc_slice/results/asap7/llc_slice/base/6_final.gds"
