# Equivalence of the section arbiter and a mutated copy, read from the working folder as
# original.sv and mutant.sv. The assertions are removed, as the mutant runs leave them
# out. equiv_make pairs the signals of like name; equiv_simple proves each pair equal in a
# cycle from the equality of all pairs in the two cycles before it, and equiv_induct
# proves what is left by induction over all pairs together. equiv_status fails on any
# pair left unproven. This is the induction step; its base, that every pair agrees in a
# start that the block can have, is argued for each mutant where the proof is recorded.
read_slang original.sv mutant.sv --top vlsu_arbiter --top vlsu_arbiter_mutant
chformal -remove
proc
memory
opt_clean
equiv_make vlsu_arbiter vlsu_arbiter_mutant equiv
hierarchy -top equiv
flatten
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
