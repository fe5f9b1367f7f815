#!/bin/sh
# -----------------------------------------------------------------------------
# equiv.sh : eqcheck of a layout netlist against the RTL
# -----------------------------------------------------------------------------
# tools/equiv.sh --folder DIR --netlist FILE --hints DIR [--edit SED] [--expect-difference] RTL..

top=mpcp_dba
removed_port=scan_out
threads=${FLOW_THREADS:-8}
budget=900
edit=
expect=equivalent
while [ $# -gt 0 ]; do
    case $1 in
        --folder)            folder=$2; shift 2 ;;
        --netlist)           netlist=$2; shift 2 ;;
        --hints)             hints=$2; shift 2 ;;
        --edit)              edit=$2; shift 2 ;;
        --expect-difference) expect=difference; shift ;;
        *)                   break ;;
    esac
done
for input in "$netlist" "$hints" "$@"; do
    [ -e "$input" ] || { echo "equiv: $input is missing"; exit 5; }
done

# -----------------------------------------------------------------------------
# Libraries, slow corner, taken where synthesis takes them
# -----------------------------------------------------------------------------
view() {
    for dir in "$FLOW_HOME/platforms/ihp-sg13g2/lib" \
               "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib" \
               "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"; do
        if [ -f "$dir/$1" ]; then echo "$dir/$1"; return 0; fi
    done
    return 1
}
libraries=
liberty=
macros=${FLOW_MACROS:-RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
for name in sg13g2_stdcell_slow_1p08V_125C.lib $(printf '%s_slow_1p08V_125C.lib ' $macros); do
    file=$(view $name) || { echo "equiv: no view $name"; exit 5; }
    libraries="$libraries --lib $file"
    liberty="$liberty${liberty:+, }'$file'"
done

# -----------------------------------------------------------------------------
# Reference, candidate and job
# -----------------------------------------------------------------------------
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they leave both designs. eqcheck refuses inputs in its working
# folder and paths through a link, so it runs in the real folder with its
# inputs in in/.
rm -rf "$folder" && mkdir -p "$folder/in" || exit 5
folder=$(realpath "$folder")
hints=$(realpath "$hints")

gatesyn ref --top $top $libraries --remove-port $removed_port \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 \
    || { tail -n 20 "$folder/ref.log"; echo "equiv: the reference was not written"; exit 5; }

sed -e "/^    $removed_port,\$/d" -e "s/^ output \(\[[0-9:]*\] \)\{0,1\}$removed_port;/ wire \1$removed_port;/" \
    ${edit:+-f "$edit"} "$netlist" > "$folder/in/candidate.v" || exit 5

sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$(dirname "$0")/eqcheck_job.yaml" > "$folder/job.yaml" || exit 5

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
# Only exit 0 is a proof; 2 is no answer and fails like a difference. The
# timeout stops a run that overstays its own budget.
cd "$folder" || exit 5
timeout $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep "Verdict" eqcheck.out || tail -n 5 eqcheck.out

if [ $expect = difference ]; then
    [ $status -eq 1 ] && { echo "equiv: the edited netlist differs, as it must"; exit 0; }
    echo "equiv: the edited netlist gave exit $status, not a difference"
    exit 1
fi
exit $status
