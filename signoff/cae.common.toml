# MACROS

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# PORT BUDGETS BEYOND THE SPECIFICATION'S

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH and stitched into 16 chains after global placement, so the synthesized netlist has no scan"

[[retimed]]
registers = ["cand_station[18]", "cand_station[29]", "cand_station[38]", "cand_station[39]",
             "cand_station[58]", "cand_station[69]", "cand_station[78]", "cand_station[79]",
             "cand_station[98]", "cand_station[109]", "cand_station[118]", "cand_station[119]"]
reason = "each lane's candidate station carries the lane number in its top two bits, which the sorter's input word also registers; synthesis merged the equal registers, so the sorter's in_word bits 44, 69, 92 and 93 of each link hold them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lock-up latches where a scan chain passes from one clock branch to another"

# CROSSINGS, FUNCTIONAL MODE

[[crossing]]
scheme = "synchroniser"
from = ["u_phy*/u_fifo.write_gray*"]
reason = "Gray-coded write pointer of each PHY event FIFO into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_phy*/u_fifo.entry*"]
reason = "event words held in the FIFO and read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy*/arm_toggle*"]
reason = "arm toggle from clk_core into each clk_phy"

[[crossing]]
scheme = "qualified"
from = ["u_phy*/arm_hold*"]
reason = "arm AC and busy count held from the toggle until the next arm, taken once the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_phy0_n", "rst_phy1_n", "rst_phy2_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized into every domain that it clears"

# PORTS THAT THE INTERFACE LEAVES UNUSED

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot"]
reason = "registers are 32-bit words, so the two low address bits select nothing, and the protection bits are ignored"

[[allow]]
what = "unread_input"
names = [
  "phy0_event_data[0]", "phy0_event_data[1]", "phy0_event_data[2]", "phy0_event_data[3]",
  "phy0_event_data[4]", "phy0_event_data[5]", "phy0_event_data[6]", "phy0_event_data[7]",
  "phy0_event_data[8]", "phy0_event_data[9]", "phy0_event_data[10]", "phy0_event_data[11]",
  "phy0_event_data[12]", "phy0_event_data[13]", "phy0_event_data[14]", "phy0_event_data[15]",
  "phy0_event_data[16]", "phy0_event_data[17]", "phy0_event_data[18]", "phy0_event_data[19]",
  "phy0_event_data[20]", "phy0_event_data[21]", "phy0_event_data[22]", "phy0_event_data[23]",
  "phy0_event_data[24]", "phy0_event_data[25]", "phy0_event_data[26]", "phy0_event_data[27]",
  "phy0_event_data[28]", "phy0_event_data[29]", "phy0_event_data[30]", "phy0_event_data[31]",
  "phy0_event_data[32]", "phy1_event_data[0]", "phy1_event_data[1]", "phy1_event_data[2]",
  "phy1_event_data[3]", "phy1_event_data[4]", "phy1_event_data[5]", "phy1_event_data[6]",
  "phy1_event_data[7]", "phy1_event_data[8]", "phy1_event_data[9]", "phy1_event_data[10]",
  "phy1_event_data[11]", "phy1_event_data[12]", "phy1_event_data[13]", "phy1_event_data[14]",
  "phy1_event_data[15]", "phy1_event_data[16]", "phy1_event_data[17]", "phy1_event_data[18]",
  "phy1_event_data[19]", "phy1_event_data[20]", "phy1_event_data[21]", "phy1_event_data[22]",
  "phy1_event_data[23]", "phy1_event_data[24]", "phy1_event_data[25]", "phy1_event_data[26]",
  "phy1_event_data[27]", "phy1_event_data[28]", "phy1_event_data[29]", "phy1_event_data[30]",
  "phy1_event_data[31]", "phy1_event_data[32]", "phy2_event_data[0]", "phy2_event_data[1]",
  "phy2_event_data[2]", "phy2_event_data[3]", "phy2_event_data[4]", "phy2_event_data[5]",
  "phy2_event_data[6]", "phy2_event_data[7]", "phy2_event_data[8]", "phy2_event_data[9]",
  "phy2_event_data[10]", "phy2_event_data[11]", "phy2_event_data[12]", "phy2_event_data[13]",
  "phy2_event_data[14]", "phy2_event_data[15]", "phy2_event_data[16]", "phy2_event_data[17]",
  "phy2_event_data[18]", "phy2_event_data[19]", "phy2_event_data[20]", "phy2_event_data[21]",
  "phy2_event_data[22]", "phy2_event_data[23]", "phy2_event_data[24]", "phy2_event_data[25]",
  "phy2_event_data[26]", "phy2_event_data[27]", "phy2_event_data[28]", "phy2_event_data[29]",
  "phy2_event_data[30]", "phy2_event_data[31]", "phy2_event_data[32]"
]
reason = "bits 32:0 of the PHY event word are reserved and ignored, and only bits 39:33 reach the logic"

[[allow]]
what = "unread_input"
names = [
  "qm_data[10]", "qm_data[11]", "qm_data[12]", "qm_data[30]", "qm_data[31]", "qm_data[32]",
  "qm_data[33]", "qm_data[34]", "qm_data[35]", "qm_data[36]", "qm_data[37]", "qm_data[38]",
  "qm_data[39]", "qm_data[40]", "qm_data[41]", "qm_data[42]", "qm_data[43]", "qm_data[44]",
  "qm_data[45]", "qm_data[46]", "qm_data[47]", "qm_data[48]", "qm_data[49]", "qm_data[50]",
  "qm_data[51]", "qm_data[52]", "qm_data[53]", "qm_data[54]", "qm_data[55]", "qm_data[56]",
  "qm_data[57]", "qm_data[58]", "qm_data[59]"
]
reason = "bits 59:30 and 12:10 of the queue-manager update word are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = [
  "desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]",
  "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]",
  "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]",
  "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]",
  "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]",
  "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]",
  "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]",
  "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]",
  "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]",
  "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]",
  "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
  "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
  "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]",
  "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]",
  "desc_data[126]", "desc_data[127]"
]
reason = "bits 70:0 of every descriptor are 0, and only types 1 to 3 exist, so bits 127:126 are 0"
