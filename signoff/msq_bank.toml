include = "signoff/msq_bank.limits.toml"
design = "designs/msq_bank.json"

[files]
synth = "build/flow/msq_bank/results/asap7/msq_bank/base/1_2_yosys.v"
odb = "build/flow/msq_bank/results/asap7/msq_bank/base/6_final.odb"
gds = "build/flow/msq_bank/results/asap7/msq_bank/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/msq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msq_bank_shift.sdc"]

# PORT BUDGETS
# Scan enable has no budget: both modes hold it by case analysis.
[[timing.port]]
name = ["rst_n", "rd_acc_valid", "rd_acc_addr*", "rd_acc_zero", "rd_b_valid", "rd_b_index*", "rd_a_valid", "rd_a_index*", "rd_a_select*", "wr_*", "scan_in*", "rd_acc_data*", "rd_b_data*", "rd_a_data*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "rd_acc_valid", "rd_acc_addr*", "rd_acc_zero", "rd_b_valid", "rd_b_index*", "rd_a_valid", "rd_a_index*", "rd_a_select*", "wr_*", "scan_in*", "rd_acc_data*", "rd_b_data*", "rd_a_data*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

# BANK BENCH
# The top's bench reaches the bank only through the crossbar, which ignores the
# bank's outputs in cycles without a read; this bench checks them in every cycle.
[[extra_bench]]
top = "msq_bank_tb"
files = ["macros/fakeregfile_64x64.sv", "tb/msq_bank_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=reset +seed=3"]

# MACROS
# The kit ships only a typical view of the register file, so it stands for every role and its figures are estimates.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin, stitches four chains after global placement and orders them again by clock leaf after the tree"

# POWER
# The top feeds the bank where its M7 straps cross the M6 strap pins. These points are for a bank in column 0,
# printed by flow/msq_bank/power_sources.tcl from the placed database; rerun it when the outline changes.
[power]
sources.VDD = [["M6", 6.272, 1.437], ["M6", 6.272, 6.837], ["M6", 6.272, 12.237], ["M6", 6.272, 17.637], ["M6", 6.272, 23.037], ["M6", 6.272, 28.437], ["M6", 6.272, 33.837], ["M6", 6.272, 39.237], ["M6", 6.272, 44.637], ["M6", 6.272, 50.037], ["M6", 17.072, 1.437], ["M6", 17.072, 6.837], ["M6", 17.072, 12.237], ["M6", 17.072, 17.637], ["M6", 17.072, 23.037], ["M6", 17.072, 28.437], ["M6", 17.072, 33.837], ["M6", 17.072, 39.237], ["M6", 17.072, 44.637], ["M6", 17.072, 50.037], ["M6", 27.872, 1.437], ["M6", 27.872, 6.837], ["M6", 27.872, 12.237], ["M6", 27.872, 17.637], ["M6", 27.872, 23.037], ["M6", 27.872, 28.437], ["M6", 27.872, 33.837], ["M6", 27.872, 39.237], ["M6", 27.872, 44.637], ["M6", 27.872, 50.037], ["M6", 38.672, 1.437], ["M6", 38.672, 6.837], ["M6", 38.672, 12.237], ["M6", 38.672, 17.637], ["M6", 38.672, 23.037], ["M6", 38.672, 28.437], ["M6", 38.672, 33.837], ["M6", 38.672, 39.237], ["M6", 38.672, 44.637], ["M6", 38.672, 50.037], ["M6", 49.472, 1.437], ["M6", 49.472, 6.837], ["M6", 49.472, 12.237], ["M6", 49.472, 17.637], ["M6", 49.472, 23.037], ["M6", 49.472, 28.437], ["M6", 49.472, 33.837], ["M6", 49.472, 39.237], ["M6", 49.472, 44.637], ["M6", 49.472, 50.037], ["M6", 60.272, 1.437], ["M6", 60.272, 6.837], ["M6", 60.272, 12.237], ["M6", 60.272, 17.637], ["M6", 60.272, 23.037], ["M6", 60.272, 28.437], ["M6", 60.272, 33.837], ["M6", 60.272, 39.237], ["M6", 60.272, 44.637], ["M6", 60.272, 50.037], ["M6", 71.072, 1.437], ["M6", 71.072, 6.837], ["M6", 71.072, 12.237], ["M6", 71.072, 17.637], ["M6", 71.072, 23.037], ["M6", 71.072, 28.437], ["M6", 71.072, 33.837], ["M6", 71.072, 39.237], ["M6", 71.072, 44.637], ["M6", 71.072, 50.037]]
sources.VSS = [["M6", 7.296, 1.053], ["M6", 7.296, 6.453], ["M6", 7.296, 11.853], ["M6", 7.296, 17.253], ["M6", 7.296, 22.653], ["M6", 7.296, 28.053], ["M6", 7.296, 33.453], ["M6", 7.296, 38.853], ["M6", 7.296, 44.253], ["M6", 7.296, 49.653], ["M6", 18.096, 1.053], ["M6", 18.096, 6.453], ["M6", 18.096, 11.853], ["M6", 18.096, 17.253], ["M6", 18.096, 22.653], ["M6", 18.096, 28.053], ["M6", 18.096, 33.453], ["M6", 18.096, 38.853], ["M6", 18.096, 44.253], ["M6", 18.096, 49.653], ["M6", 28.896, 1.053], ["M6", 28.896, 6.453], ["M6", 28.896, 11.853], ["M6", 28.896, 17.253], ["M6", 28.896, 22.653], ["M6", 28.896, 28.053], ["M6", 28.896, 33.453], ["M6", 28.896, 38.853], ["M6", 28.896, 44.253], ["M6", 28.896, 49.653], ["M6", 39.696, 1.053], ["M6", 39.696, 6.453], ["M6", 39.696, 11.853], ["M6", 39.696, 17.253], ["M6", 39.696, 22.653], ["M6", 39.696, 28.053], ["M6", 39.696, 33.453], ["M6", 39.696, 38.853], ["M6", 39.696, 44.253], ["M6", 39.696, 49.653], ["M6", 50.496, 1.053], ["M6", 50.496, 6.453], ["M6", 50.496, 11.853], ["M6", 50.496, 17.253], ["M6", 50.496, 22.653], ["M6", 50.496, 28.053], ["M6", 50.496, 33.453], ["M6", 50.496, 38.853], ["M6", 50.496, 44.253], ["M6", 50.496, 49.653], ["M6", 61.296, 1.053], ["M6", 61.296, 6.453], ["M6", 61.296, 11.853], ["M6", 61.296, 17.253], ["M6", 61.296, 22.653], ["M6", 61.296, 28.053], ["M6", 61.296, 33.453], ["M6", 61.296, 38.853], ["M6", 61.296, 44.253], ["M6", 61.296, 49.653], ["M6", 72.096, 1.053], ["M6", 72.096, 6.453], ["M6", 72.096, 11.853], ["M6", 72.096, 17.253], ["M6", 72.096, 22.653], ["M6", 72.096, 28.053], ["M6", 72.096, 33.453], ["M6", 72.096, 38.853], ["M6", 72.096, 44.253], ["M6", 72.096, 49.653]]
