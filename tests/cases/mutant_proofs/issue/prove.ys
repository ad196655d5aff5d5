read_slang ../../../../rtl/mre_pkg.sv issue_gold.sv issue_gate.sv miter.sv --top issue_miter
hierarchy -top issue_miter
proc; flatten; opt_clean
async2sync
dffunmap
sat -verify -tempinduct -prove differ 0 -set-init-zero -seq 1 -maxsteps 4 -show-inputs
