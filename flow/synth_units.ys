# Hierarchical synthesis of the whole design, for the cells of each unit
read_slang flow/ecp5_blackbox.sv -f build/synth/files.f --top qlb_top -D SYNTHESIS --empty-blackboxes --best-effort-hierarchy
synth_ecp5 -top qlb_top -nowidelut -noflatten -run :map_ram

# Constants and unused bits across module boundaries
# Each unit drops the configuration fields and link bits that its neighbours
# never read, as in the flat synthesis. opt_hier moves them one level per call
# and the design settles after nine calls, so we run twelve.
opt_hier; opt -fast; opt_hier; opt -fast; opt_hier; opt -fast; opt_hier; opt -fast
opt_hier; opt -fast; opt_hier; opt -fast; opt_hier; opt -fast; opt_hier; opt -fast
opt_hier; opt -fast; opt_hier; opt -fast; opt_hier; opt -fast; opt_hier; opt -fast
synth_ecp5 -top qlb_top -nowidelut -noflatten -run map_ram:
tee -q -o build/units/stat.txt stat

# Sending halves of the hold links
# Both halves of a hold link share one module, so its sender's cells are
# counted apart: the registers named *_send and the logic that feeds them, up
# to the receiver's flip-flops.
tee -q -o build/units/send.txt stat qlb_hold_link*/w:*_send %ci1 %ci*:-TRELLIS_FF[Q]
