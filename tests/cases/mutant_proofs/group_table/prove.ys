read_slang ../../../../rtl/mre_pkg.sv table_proof.sv miter.sv --top table_miter
hierarchy -top table_miter
proc; flatten; opt_clean
memory -nomap; memory_map; opt -fast
async2sync
dffunmap
sat -verify -tempinduct -prove differ 0 -set-init-zero -seq 1 -maxsteps 4
