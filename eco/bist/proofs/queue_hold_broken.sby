# With ready_first broken the hold arm is entered: a bounded check that must fail on it
[tasks]
prove

[options]
prove: mode bmc
prove: depth 40

[engines]
prove: smtbmc yices

[script]
read_slang --top queue_hold cbe_pkg.sv cbe_input.sv cbe_issue.sv cbe_output.sv cbe_sync.sv cbe_pwr_ctrl.sv queue_hold.sv
prep -top queue_hold

[files]
queue_hold.sv
cbe_pkg.sv ../../../rtl/cbe_pkg.sv
cbe_input.sv ../../../build/bist/proofs/broken/cbe_input.sv
cbe_issue.sv ../../../rtl/cbe_issue.sv
cbe_output.sv ../../../rtl/cbe_output.sv
cbe_sync.sv ../../../rtl/cbe_sync.sv
cbe_pwr_ctrl.sv ../../../rtl/cbe_pwr_ctrl.sv
