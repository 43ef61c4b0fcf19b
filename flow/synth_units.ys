# Hierarchical synthesis of the whole design, for the cells of each unit
read_slang flow/ecp5_blackbox.sv -f build/synth/files.f --top qlb_top -D SYNTHESIS --empty-blackboxes --best-effort-hierarchy
synth_ecp5 -top qlb_top -nowidelut -noflatten
tee -q -o build/units/stat.txt stat
