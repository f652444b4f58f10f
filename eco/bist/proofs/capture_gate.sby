# The capture clock gate's test enable changes a capture register only in cycles in which nothing reads it:
# proof, and covers that show the two registers do differ in other cycles
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 30
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top capture_gate cbe_pkg.sv cbe_clock_gate.sv cbe_capture.sv cbe_mbist.sv cells.sv capture_gate.sv
prep -top capture_gate

[files]
cells.sv
capture_gate.sv
cbe_pkg.sv ../../../build/bist/src/rtl/cbe_pkg.sv
cbe_clock_gate.sv ../../../build/bist/src/rtl/cbe_clock_gate.sv
cbe_capture.sv ../../../build/bist/src/rtl/cbe_capture.sv
cbe_mbist.sv ../../../build/bist/src/rtl/cbe_mbist.sv
