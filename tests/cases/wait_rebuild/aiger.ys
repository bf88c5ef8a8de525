# AIGER MODEL OF ONE PROOF TASK
# Run after the task's own lines of wait_rebuild.sby. Asynchronous parts act
# as synchronous ones, an assumption holds in the cycle that it names,
# registers without a reset value start from any value, undriven wires and
# cut points are free in every cycle, and cover statements are dropped.
async2sync
chformal -assume -early
chformal -cover -remove
opt_clean
flatten
formalff -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
check -assert
stat
write_aiger -I -B -zinit -no-startoffset model.aig
