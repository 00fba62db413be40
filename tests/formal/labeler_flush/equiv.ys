# ----------------------------------------------------------------------------
# equiv.ys
# Labeler before and after the flush loop change
# ----------------------------------------------------------------------------

# The old labeler computed the flush set less its checked label as the wire
# flush_rest, and the new one registers that set as flush_pending. Both
# names are kept out of the name matching and paired by hand.

read_verilog old.v
read_verilog new.v
proc
opt_clean
memory
opt_clean
async2sync

equiv_make -blacklist blacklist.txt dsu_labeler_old dsu_labeler equiv
hierarchy -top equiv
cd equiv
equiv_add flush_rest_gold flush_pending_gate

equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
