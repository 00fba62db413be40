# ----------------------------------------------------------------------------
# equiv.tcl
# Delta E unit against a rewritten stage 16
# ----------------------------------------------------------------------------

# proc and cd are also Tcl commands, so those two are called through yosys
yosys -import

set rtl $::env(RTL_DIR)

# Both copies share the submodules, so they are flattened into each. The
# fraction width is set as each copy's default, which keeps the module names.
read_verilog -I $rtl $::env(OLD_FILE) $::env(NEW_FILE)
read_verilog -I $rtl $rtl/dsu_cordic.v $rtl/dsu_sqrt.v $rtl/dsu_de_terms.v
hierarchy -check
yosys proc
flatten
opt_clean
memory
opt_clean

# Every register keeps its name, so every pair is matched by name
equiv_make dsu_de2000_old dsu_de2000 equiv
hierarchy -top equiv
yosys cd equiv
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
