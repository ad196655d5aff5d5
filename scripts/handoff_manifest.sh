#!/bin/sh
# usage: handoff_manifest.sh FOLDER FILE...
folder=$1
shift

commit=$(git rev-parse HEAD) || exit 1
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then state=dirty; else state=clean; fi
echo "commit $commit ($state tree)"
echo "written $(date -u +%Y-%m-%dT%H:%MZ) by make handoff"
echo

printf '%-40s %-16s %-52s %s\n' file sha256 "make rule" script
for file in "$@"; do
    [ -f "$file" ] || { echo "missing: $file" >&2; exit 1; }
    name=${file#$folder/}
    case $name in
        */*.gds) rule='$(HANDOFF)/LEVEL/LEVEL.gds (handoff.mk)'; script='copy of the final merged GDS' ;;
        mre_slice/*.lef) rule='$(SLICE)/views/mre_slice.lef (flow/mre_slice/backend.mk)'
            script='flow/mre_slice/views.tcl, compared by flow/handoff/same_abstract.tcl' ;;
        */*.lef) rule='$(HANDOFF)/LEVEL/LEVEL.lef (handoff.mk)'; script=flow/handoff/abstract.tcl ;;
        */*.v) rule='$(HANDOFF)/LEVEL/LEVEL.v (handoff.mk)'; script='copy of the final netlist' ;;
        */*.spef) rule='$(HANDOFF)/LEVEL/LEVEL_%.spef (handoff.mk)'; script=flow/handoff/parasitics.tcl ;;
        mre_slice/*.lib) rule='$(SLICE)/views/mre_slice_%.lib (flow/mre_slice/backend.mk)'; script=flow/mre_slice/views.tcl ;;
        mre_top/*.lib) rule='$(HANDOFF_MODEL)/mre_top_%.lib (tools/handoff.mk)'; script=flow/mre_top/views.tcl ;;
        mre_*/*.sdc) rule='$(HANDOFF)/LEVEL/LEVEL_MODE_%.sdc (handoff.mk)'; script=flow/handoff/constraints.tcl ;;
        constraints/*) rule='$(HANDOFF)/constraints/% (handoff.mk)'; script='copy of constraints/' ;;
        budget_record_*) rule='$(HANDOFF)/budget_record_N.txt (handoff.mk)'; script='copy of the newest runs/budget_record_N.txt' ;;
        *) echo "no rule known for $name" >&2; exit 1 ;;
    esac
    sum=$(sha256sum "$file" | cut -c1-16)
    printf '%-40s %-16s %-52s %s\n' "$name" "$sum" "$rule" "$script"
done
