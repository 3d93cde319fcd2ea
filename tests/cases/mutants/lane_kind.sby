[tasks]
proof
control

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
proof: read_verilog -formal lane_kind.v
control: read_verilog -formal lane_kind_control.v
# CANDIDATE_DEPTH as the flow synthesizes it
chparam -set CANDIDATE_DEPTH 4 cae_lane
prep -top cae_lane
setundef -undriven -init -zero

[files]
proof: lane_kind.v
control: lane_kind_control.v
