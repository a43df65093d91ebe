include = "signoff/vps.limits.toml"
design = "design.json"
patience = 4
# axi_aclk is core_clk divided by two at the source, ratio-locked and of a fixed phase
related_clocks = [["axi_aclk", "core_clk"]]

[vars]
build = "build/vps"
# the changed RTL synthesized by the layout's own script (make reference)
reference = "build/vps-reference"

[files]
synth = "$reference/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# release 1.2: the functional pass on release 1.1's routed base (eco/README.rst) changes the logic of
# the scissor's upper bounds and of the ID, and nothing else; fillers are not start cells of the
# placement item, and the pass keeps every one that no new cell overlaps
[frozen]
start = "$build/5_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
except = [
  "_47408_", "_47409_", "_47410_", "_47412_", "_47417_", "_47418_", "_47517_", "_47518_", "_47521_",
  "_47522_", "_47523_", "_47524_", "_47525_", "_47526_", "_47527_", "_47528_", "_47529_", "_47530_",
  "_47531_", "_47532_", "_58451_", "_58455_", "_58456_", "_58457_", "_58458_", "_58460_", "_58462_",
  "_58463_", "_58464_", "_58465_", "_58466_", "_58467_", "_58469_", "_58471_", "_58473_", "_58475_",
  "_58476_", "_58478_", "_58479_", "_58482_", "_58485_", "_58487_", "_58489_", "_58491_", "_58493_",
  "_58704_", "_58713_", "_58720_", "_58724_", "_58725_", "_58726_", "_58728_", "_58729_", "_58731_",
  "_58732_", "_58733_", "_58739_", "_58741_", "_58747_", "_58750_", "_58751_", "_58753_", "_58754_",
  "_58755_", "_58756_", "_58757_", "_58760_", "_58761_", "_58762_", "_58763_", "_58764_", "_58765_",
  "_58766_", "_58767_", "_58769_", "_58771_", "_58772_", "_58774_", "_58776_", "_58778_", "_58780_",
  "_58782_", "_58955_", "_58964_", "_59016_", "_59020_", "_59021_", "_59023_", "_59024_", "_59026_",
  "_59028_", "_59029_", "_59030_", "_59031_", "_59032_", "_59033_", "_59035_", "_59036_", "_59038_",
  "_59040_", "_59042_", "_59044_", "_59046_", "_59049_", "_59050_", "_59053_", "_59054_", "_59057_",
  "_59058_", "_59060_", "_59062_", "_59307_", "_59311_", "_59312_", "_59313_", "_59314_", "_59315_",
  "_59316_", "_59317_", "_59322_", "_59324_", "_59328_", "_59329_", "_59330_", "_59331_", "_59332_",
  "_59333_", "_59334_", "_59336_", "_59337_", "_59338_", "_59340_", "_59341_", "_59343_", "_59344_",
  "_59345_", "_59346_", "_59347_", "_59349_", "_59351_", "_59353_", "_59355_", "_59357_", "_73800_",
  "_73802_", "_73820_", "_73821_", "_73822_", "_73824_", "_73825_", "_73826_", "_73827_", "_75791_",
  "_75793_", "place1826", "place1889", "place1932", "place1949"
]
reason = "the logic cells of the old cones of the scissor upper bounds and of ID bits 0 and 1 that the functional pass removes, because nothing reads them once the changed registers take the new cones (listed in build/vps/reports/5_3_functional_patch.txt)"

[[mode]]
name = "func"
sdc = ["constraints/vps_func.sdc"]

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
