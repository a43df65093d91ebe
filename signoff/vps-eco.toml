include = "signoff/vps.limits.toml"
design = "design.json"
patience = 4
# axi_aclk is core_clk divided by two at the source, ratio-locked and of a fixed phase
related_clocks = [["axi_aclk", "core_clk"]]

[vars]
build = "build/vps"
# the changed RTL synthesized by the layout's own script (make reference)
reference = "build/vps-reference"
eco_build = "build/vps-eco"

[files]
synth = "$reference/1_synth.v"
odb = "$eco_build/6_final.odb"
gds = "$eco_build/6_final.gds"

# the 1,100 MHz revision: timing eco passes on the base's final database, which the functional pass
# made from release 1.1's routed base and the power recovery pass then recovered
[frozen]
start = "$build/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]

[[goal]]
figure = "period_ns"
max = 0.909

# change budget against the base's own figures (release 1.4's trial build r19, the sign-off command's
# placement check on the base, spares included): 52,757 standard cells, 7,487.6465 um2 of cell area
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 52757"
max = 5.0

[[goal]]
figure = "eco_area_added_pct"
value = "100.0 * (cell_area_um2 - 7487.6465) / 7487.6465"
max = 2.0

[[mode]]
name = "func"
sdc = ["constraints/vps_func.sdc"]
vars = { core_period = "909.0" }

[[mode]]
name = "shift"
sdc = ["constraints/vps_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[power]
mode = "func"
# the workload at the revision's period
workload = "test=workload,seed=1 +period_ns=0.909"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte address within it is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[14]", "axi_wdata[15]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a writable bit there: the widest fields are [13:0] and [28:16]"

[[allow]]
what = "unread_input"
names = ["primitive_data[304]", "primitive_data[305]", "primitive_data[306]", "primitive_data[307]", "primitive_data[308]", "primitive_data[309]", "primitive_data[310]", "primitive_data[311]", "primitive_data[312]", "primitive_data[313]", "primitive_data[314]", "primitive_data[315]", "primitive_data[316]", "primitive_data[317]", "primitive_data[318]", "primitive_data[319]", "primitive_data[320]", "primitive_data[321]", "primitive_data[322]", "primitive_data[323]", "primitive_data[324]", "primitive_data[325]", "primitive_data[326]", "primitive_data[327]", "primitive_data[328]", "primitive_data[329]", "primitive_data[330]", "primitive_data[331]", "primitive_data[332]", "primitive_data[333]", "primitive_data[334]", "primitive_data[335]", "primitive_data[336]", "primitive_data[337]", "primitive_data[338]", "primitive_data[339]", "primitive_data[340]", "primitive_data[341]", "primitive_data[342]", "primitive_data[343]", "primitive_data[344]", "primitive_data[345]", "primitive_data[346]", "primitive_data[347]", "primitive_data[348]", "primitive_data[349]", "primitive_data[350]", "primitive_data[351]", "primitive_data[352]", "primitive_data[353]", "primitive_data[354]", "primitive_data[355]", "primitive_data[356]", "primitive_data[357]", "primitive_data[358]", "primitive_data[359]", "primitive_data[360]", "primitive_data[361]", "primitive_data[362]", "primitive_data[363]", "primitive_data[364]", "primitive_data[365]", "primitive_data[366]", "primitive_data[367]", "primitive_data[368]", "primitive_data[369]", "primitive_data[370]", "primitive_data[371]", "primitive_data[372]", "primitive_data[373]", "primitive_data[374]", "primitive_data[375]", "primitive_data[376]", "primitive_data[377]", "primitive_data[378]", "primitive_data[379]", "primitive_data[380]", "primitive_data[381]", "primitive_data[382]", "primitive_data[383]"]
reason = "the primitive record's 80 reserved bits are ignored and not stored"
