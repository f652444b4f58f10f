# The partition's spare_held hold arm is never entered: proof, and covers that show the queue fills
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top queue_hold cbe_pkg.sv cbe_input.sv cbe_issue.sv cbe_output.sv cbe_sync.sv cbe_pwr_ctrl.sv queue_hold.sv
prep -top queue_hold

[files]
queue_hold.sv
cbe_pkg.sv ../../../rtl/cbe_pkg.sv
cbe_input.sv ../../../rtl/cbe_input.sv
cbe_issue.sv ../../../rtl/cbe_issue.sv
cbe_output.sv ../../../rtl/cbe_output.sv
cbe_sync.sv ../../../rtl/cbe_sync.sv
cbe_pwr_ctrl.sv ../../../rtl/cbe_pwr_ctrl.sv
