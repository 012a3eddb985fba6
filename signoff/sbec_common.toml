[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sbec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbec_shift.sdc"]

# PORTS WITHOUT A SPECIFIED BUDGET
# Clocks come from the same kind of driver as the data ports.
[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Resets are asynchronous and bounded by the crossing limit alone; their driver and load are the board's.
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in functional mode: scan_en is held low, and the chains' ports keep half a core period.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift mode: the tester drives and strobes every port at half the 10 ns shift period.
[[timing.port]]
name = ["lv_*", "qp_*", "rq_*", "bs_*", "apb_*", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains after placement; the RTL ties scan_out low"

# INPUTS THAT THE SPECIFICATION IGNORES
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, so the byte offset is ignored (Storksbill-EC interface, Ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits 31 and 30, and writes to unused bits are ignored (Storksbill-EC interface, Registers)"

[[allow]]
what = "unread_input"
names = ["lv_data[91]", "lv_data[92]", "lv_data[93]", "lv_data[94]", "lv_data[95]", "lv_data[96]", "lv_data[97]", "lv_data[98]", "lv_data[99]", "lv_data[100]", "lv_data[101]", "lv_data[102]", "lv_data[103]", "lv_data[104]", "lv_data[105]", "lv_data[106]", "lv_data[107]", "lv_data[108]", "lv_data[109]", "lv_data[110]", "lv_data[111]", "lv_data[112]", "lv_data[113]", "lv_data[114]", "lv_data[115]", "lv_data[116]", "lv_data[117]", "lv_data[118]", "lv_data[119]", "lv_data[120]", "lv_data[121]", "lv_data[122]", "lv_data[123]", "lv_data[124]", "lv_data[125]", "lv_data[126]", "lv_data[127]"]
reason = "bits 127 to 91 of a level beat are reserved and ignored (Storksbill-EC specification, Level beats)"
