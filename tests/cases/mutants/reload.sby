[tasks]
proof
control

[options]
mode prove

[engines]
abc pdr

[script]
proof: read_verilog -formal reload_miter.sv
control: read_verilog -formal reload_miter_control.sv
prep -top reload_miter
setundef -undriven -init -zero

[files]
proof: reload_miter.sv
control: reload_miter_control.sv
