[tasks]
prove
cover
patched: prove

[options]
prove: mode prove
prove: depth 48
cover: mode cover
cover: depth 64
multiclock on

[engines]
smtbmc yices

[script]
# MUTANT
# The mutant loads the set address in every cycle: 'state == IDLE' on line 145 stuck at 1.
# The copy keeps the block as written and adds the mutated one beside it, on a second register.
# ram_addr drives only the macro's address pin, which the macro reads only with ce high, so
# the two designs keep equal state and outputs as long as both registers agree whenever ce is
# high. The wrapper asserts that, with the SRAM read data left free.
# The patched task runs the same proof on release 1.3's copy (power/coef_gate.patch), whose
# lines up to 147 are release 1.1's, where the mutant survives as mutant 22.
patched: ! patch --fuzz=0 --no-backup-if-mismatch -s coef_store.v coef_gate.patch
patched: ! grep -q "u_wdata_gate" coef_store.v
! sed -n 145p coef_store.v | grep -q "if (state == IDLE) begin"
! sed -e "65{p;s/ram_addr;/ram_addr_mutant;/}" -e "145,147H" -e "147{p;x;s/^\n//;s/state == IDLE/1'b1/;s/ram_addr/ram_addr_mutant/}" coef_store.v > coef_store_m21.v
! grep -q "if (1'b1) begin" coef_store_m21.v

read_verilog coef_store_m21.v
expose coef_store/w:op_write coef_store/w:ram_ce coef_store/w:ram_we coef_store/w:ram_addr coef_store/w:ram_addr_mutant
read_verilog reset_sync.v cfg_regs.v core_cmd.v
read_verilog clock_gate.v
read_verilog -formal mutant21.sv
prep -top mutant21

[files]
formal/mutant21.sv
formal/clock_gate.v
power/coef_gate.patch
rtl/coef_store.v
rtl/reset_sync.v
rtl/cfg_regs.v
rtl/core_cmd.v
