[tasks]
prove
cover
broken

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 24
broken: mode bmc
broken: depth 12
broken: expect fail
multiclock on

[engines]
smtbmc yices

[script]
# PATCHED COPY
# Only the patch is kept in the repository. It is applied here to a copy of the released file,
# and the copy is renamed so that both modules can be read into one design. The broken task
# takes the write-data gate's enable without its store term, and must end in a counterexample.
! patch --fuzz=0 --no-backup-if-mismatch -o coef_store_lp.v coef_store.v coef_gate.patch
! sed -i "s/^module coef_store /module coef_store_lp /" coef_store_lp.v
! grep -q "^module coef_store_lp " coef_store_lp.v
broken: ! sed -i "s/wire wdata_load = ((state == IDLE) \& store_req) | /wire wdata_load = /" coef_store_lp.v
broken: ! grep -q "wire wdata_load = ((state == DATA) & op_write);" coef_store_lp.v

# Both copies keep the default TAPS of 6, the released value.
read_verilog coef_store.v coef_store_lp.v clock_gate.v
# The set memory's read data becomes an input of each copy, which the harness gives both.
expose -input coef_store*/w:ram_rdata
expose coef_store*/w:state coef_store*/w:op_read coef_store*/w:op_write coef_store*/w:ram_ce coef_store*/w:ram_we
expose coef_store*/w:ram_addr coef_store*/w:ram_wdata coef_store*/w:staging coef_store*/w:load_at coef_store*/w:load_hit
expose coef_store*/w:gtot_armed coef_store*/w:total_valid coef_store*/w:total_kill coef_store*/w:total_index
expose coef_store*/w:total_word coef_store*/w:step_valid coef_store*/w:step_kill coef_store*/w:step_index
expose coef_store*/w:clamped coef_store*/w:current coef_store*/w:reload
read_verilog -formal coef_gate.sv
prep -top coef_gate

[files]
formal/coef_gate.sv
formal/clock_gate.v
rtl/coef_store.v
power/coef_gate.patch
