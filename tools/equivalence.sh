#!/bin/bash
# Equivalence of a final netlist with its RTL: gatesyn writes the reference
# and eqcheck proves the netlist against it. The exit status is eqcheck's
# (0 equivalent, 1 not, 2 no answer, 3 to 5 refused or not run). --tie goes
# into both designs, --mutate into the netlist alone, as a bad input, and
# --rename OLD=NEW gives a cell of the netlist the reference's name. With
# --golden NETLIST the reference is that netlist, with no hints, and no RTL
# is read: an ECO netlist is proved against the resynthesised netlist, which
# is proved against the RTL in a run of its own.
set -euo pipefail

# Anything but eqcheck's own verdict ends as 5, so that no failure to run
# reads as a difference
trap 'exit 5' ERR

top= netlist= stages= out= budget=900 golden=
clocks=() libs=() ties=() mutations=() renames=()
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --golden) golden=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        --clock) clocks+=("$2"); shift 2 ;;
        --lib) libs+=("$(readlink -f "$2")"); shift 2 ;;
        --tie) ties+=(--tie "$2"); shift 2 ;;
        --mutate) mutations+=(--tie "$2"); shift 2 ;;
        --rename) renames+=(--rename "$2"); shift 2 ;;
        --) shift; break ;;
        *) echo "equivalence.sh: unknown option $1" >&2; exit 5 ;;
    esac
done
rtl=("$@")
if [ -n "$golden" ]; then
    inputs=("$netlist" "$golden" "${libs[@]}")
else
    inputs=("$netlist" "$stages/hints.lec" "${libs[@]}" "${rtl[@]}")
fi
for file in "${inputs[@]}"; do
    [ -e "$file" ] || { echo "equivalence.sh: $file is missing" >&2; exit 5; }
done

# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the real folder with every input copied one folder below it.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done

if [ -n "$golden" ]; then
    # Reference netlist without the scan outputs; macros are boxes by their
    # Liberty alone
    python3 scripts/netlist_edit.py "$golden" "$work/in/reference.v" --remove-port scan_out "${ties[@]}"
    echo "/* boxes: from the Liberty files */" > "$work/in/reference.v.boxes"
    reference_options=
else
    cp -r "$stages" "$work/in/stages"
    reference_options=$'golden_x: free\ncoarse_cells: true\nhints: [\'in/stages\']'

    # Reference without the scan outputs, which the RTL ties off
    gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
        -o "$work/in/reference_full.v" --findings "$work/in/findings.txt" "${rtl[@]}" \
        > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; exit 5; }
    if grep -q '^stop' "$work/in/findings.txt"; then
        grep '^stop' "$work/in/findings.txt" >&2
        exit 5
    fi
    python3 scripts/netlist_edit.py "$work/in/reference_full.v" "$work/in/reference.v" "${ties[@]}"
    cp "$work/in/reference_full.v.boxes" "$work/in/reference.v.boxes"
    rm "$work/in/reference_full.v"
fi

# Netlist copy without the scan outputs
python3 scripts/netlist_edit.py "$netlist" "$work/in/netlist.v" --remove-port scan_out \
    "${ties[@]}" "${mutations[@]}" "${renames[@]}"

quoted() { local IFS=,; local items=("${@/#/\'}"); items=("${items[@]/%/\'}"); echo "[${items[*]}]"; }
control_rule=
[ ${#clocks[@]} -gt 1 ] && control_rule="control_rule: off"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: replace
$reference_options
clock: $(quoted "${clocks[@]}")
$control_rule
constants: {scan_en: 0}
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference' run.log || tail -n 20 run.log
exit $status
