# ----------------------------------------------------------------------------
# split.ys
# Labeler before and after the split flush search
# ----------------------------------------------------------------------------

# Both copies hold the same registers under the same names, so each pair is
# a cut point and one step of equiv_simple covers every next state and
# output.

read_verilog old.v
read_verilog new.v
proc
opt_clean
memory
opt_clean
async2sync

equiv_make dsu_labeler_old dsu_labeler equiv
hierarchy -top equiv
cd equiv

equiv_simple
equiv_status -assert
