include = ["signoff/lilypad_phb.limits.toml", "signoff/lilypad_phb.bumps.toml"]
design = "designs/lilypad_phb.json"
patience = 3

[files]
synth = "build/flow/lilypad_phb/results/asap7/lilypad_phb/base/1_2_yosys.v"
odb = "build/flow/lilypad_phb/results/asap7/lilypad_phb/base/6_final.odb"
gds = "build/flow/lilypad_phb/results/asap7/lilypad_phb/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lilypad_phb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lilypad_phb/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lilypad_phb/mbist.sdc"]

# MACROS
[[macro]]
name = "phb_slice"
lef = "build/flow/phb_slice/results/asap7/phb_slice/eco/phb_slice.lef"
gds = "build/flow/phb_slice/results/asap7/phb_slice/eco/6_final.gds"
lib = { slow = "build/flow/phb_slice/results/asap7/phb_slice/eco/phb_slice_slow.lib", fast = "build/flow/phb_slice/results/asap7/phb_slice/eco/phb_slice_fast.lib", typical = "build/flow/phb_slice/results/asap7/phb_slice/eco/phb_slice_typical.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a top scan chain passes from clk_core to clk_reg flops"

# POWER
[power]
workload = "test=virus"
