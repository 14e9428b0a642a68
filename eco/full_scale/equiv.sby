[tasks]
proof
sabotaged

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_verilog cells.v flag_model.v
proof: read_verilog patch.v
sabotaged: read_verilog metal_full_scale_bad.v
read_verilog -formal equiv.sv
prep -top full_scale_equiv
flatten
connect -set patch_flag u_patch.flag
opt_clean

[files]
cells.v
flag_model.v
equiv.sv
proof: patch.v
sabotaged: ../../tests/cases/metal_full_scale_bad.v
