[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang sec_lock_ctrl.sv gap_flag_check.sv --top sec_lock_ctrl
prep -top sec_lock_ctrl
async2sync

[files]
build/eco5/src/rtl/sec_lock_ctrl.sv
tests/formal/gap_flag_check.sv
