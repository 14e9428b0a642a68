[tasks]
prove
short_reset

[options]
prove: mode prove
prove: depth 8
short_reset: mode bmc
short_reset: depth 12
short_reset: expect fail

[engines]
smtbmc yices

[script]
# PATCHED COPY
# Only the patch is kept in the repository. It is applied here to a copy of the released file,
# and the copy is renamed so that both modules can be read into one design.
! patch --fuzz=0 --no-backup-if-mismatch -o grad_chain_eco.v grad_chain.v grad_chain.patch
! sed -i "s/^module grad_chain /module grad_chain_eco /" grad_chain_eco.v
! grep -q "^module grad_chain_eco " grad_chain_eco.v

read_verilog grad_chain.v grad_chain_eco.v
chparam -set TAPS 6 grad_chain grad_chain_eco
expose grad_chain*/w:armed grad_chain*/w:in_valid grad_chain*/w:in_index grad_chain*/w:in_data grad_chain*/w:addend
prove: read_verilog -formal chain_eco.sv
short_reset: read_verilog -formal -DSHORT_RESET chain_eco.sv
chparam -set TAPS 6 chain_eco
prep -top chain_eco

[files]
formal/chain_eco.sv
rtl/grad_chain.v
eco/grad_chain.patch
