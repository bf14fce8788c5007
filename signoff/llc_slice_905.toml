# Sign-off of the slice top in the 905 MHz revision, on the database of its last timing round, with the
# four banks as the revised bank
include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice_bumps.toml"]
design = "designs/llc_slice.json"

# Rounds write under build/eco. A trial elsewhere sets eco on the command line (-D eco=...).
[vars]
eco = "build/eco"

# Scan shift keeps its 10 ns in this revision.
[[mode]]
name = "func"
sdc = ["constraints/llc_slice_func_905.sdc"]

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

# Views and layout of the bank after its own rounds
[[macro]]
name = "llc_bank"
lef = "$eco/llc_bank/abstract/llc_bank.lef"
gds = "$eco/llc_bank/6_final.gds"
lib = { slow = "$eco/llc_bank/abstract/llc_bank_slow.lib", typical = "$eco/llc_bank/abstract/llc_bank_typical.lib", fast = "$eco/llc_bank/abstract/llc_bank_fast.lib" }

# Requests move whole 64-byte lines, and a configuration request selects its register with req_addr[3:0].
[[allow]]
what = "unread_input"
names = ["req_addr[4]", "req_addr[5]"]
reason = "byte offset within a 64-byte line, which no request reads; configuration selects with req_addr[3:0]"

# The bank's view gives its constant output no arc, so the top sees it as asynchronous.
[[crossing]]
scheme = "static"
from = ["u_bank*.note_buffer[1]"]
to = ["u_control.note_bank[*].u_note_queue.entries"]
reason = "high bit of the fill buffer index, always 0 inside the bank with LINE_BUFFERS = 2 (a listed constant output of llc_bank)"

# The frozen netlist that equivalence compares with already holds the chains, so they are compared too.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement, before the netlist freeze"

# The workload runs at the revision's period, which the bench takes ahead of the design's 1.149 ns.
[power]
workload = "test=workload +period_ns=1.105"

# Results of the rounds, with the frozen netlist as the reference of equivalence
[files]
synth = "$eco/llc_slice/frozen.v"
odb = "$eco/llc_slice/6_final.odb"
gds = "$eco/llc_slice/6_final.gds"

# What the rounds may not change
# A round resizes cells, swaps their Vt and adds buffers, and leaves the clock's cells (the trunk, the H,
# the taps and the tree below them), the pins and the outline alone. Moves of at most 3% of the cells,
# macro placement and the supply grid are held by scripts/check_eco.tcl.
[frozen]
start = "$eco/llc_slice/start.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

# Goals of the revision
[[goal]]
figure = "period_ns"
max = 1.105

# The frozen RTL keeps the cycle counts of the 870 MHz design: first beat in cycle 9 and one beat a cycle,
# alone and while one bank misses.
[[goal]]
figure = "bench_hit_latency_cycles"
min = 9
max = 9

[[goal]]
figure = "bench_hit_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_pressure_hit_beats_per_cycle"
min = 1.0

# The plan's section Queues and credits has one bank alone stream a beat every cycle, as at 870 MHz.
[[goal]]
figure = "bench_one_bank_hit_beats_per_cycle"
min = 1.0
