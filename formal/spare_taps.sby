[tasks]
prove
broken

[options]
prove: mode prove
prove: depth 4
broken: mode bmc
broken: depth 8
broken: expect fail
multiclock on

[engines]
smtbmc yices

[script]
# PATCHED COPIES
# The patch is applied as make applies it, in a copy whose root holds rtl/, and each patched
# module is renamed so that both copies can be read into one design. Neither earlier patch of
# release 1.3 touches these two files, so rtl/ holds release 1.3's cfg_regs and core_cmd. The
# broken task takes the busy term out of the kept pending net, and must end in a counterexample.
! rm -rf taps && mkdir -p taps/rtl && cp cfg_regs.v core_cmd.v taps/rtl/
! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d taps < spare_taps.patch
! sed "s/^module cfg_regs /module cfg_regs_taps /" taps/rtl/cfg_regs.v > cfg_regs_taps.v
! sed "s/^module core_cmd /module core_cmd_taps /" taps/rtl/core_cmd.v > core_cmd_taps.v
! grep -q "^module cfg_regs_taps " cfg_regs_taps.v && grep -q "^module core_cmd_taps " core_cmd_taps.v
broken: ! sed -i "s/(\* keep \*) wire pending = (req != ack) \& ~busy;/(* keep *) wire pending = (req != ack);/" core_cmd_taps.v
broken: ! grep -q "(\* keep \*) wire pending = (req != ack);" core_cmd_taps.v

# Both copies keep the default TAPS of 6, the released value.
read_verilog cfg_regs.v cfg_regs_taps.v core_cmd.v core_cmd_taps.v clock_gate.v
expose cfg_regs*/w:state core_cmd*/w:busy
read_verilog -formal spare_taps.sv
prep -top spare_taps

[files]
formal/spare_taps.sv
formal/clock_gate.v
rtl/cfg_regs.v
rtl/core_cmd.v
eco/spare_taps.patch
