#!/usr/bin/env bash
# run.sh WORK NETLIST: proves NETLIST equal to the RTL; the exit status is eqcheck's
set -euo pipefail
work=$1
netlist=$2
: "${TOP:?}" "${RTL_FILES:?}" "${REF_LIBS:?}" "${EQ_LIBS:?}"
threads=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
[ -s "$netlist" ] || { echo "eq: no netlist $netlist" >&2; exit 5; }

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# a scan-stitched netlist is compared in functional mode, without the chain outputs
removed=()
constants=""
if grep -q 'SDFH' "$netlist"; then
  removed=(--remove-port scan_out)
  constants="constants: {scan_en: 0}"
  python3 "$here/drop_ports.py" "$netlist" "$work/in/net.v" scan_out
else
  cp "$netlist" "$work/in/net.v"
fi

# tap cells have no function and no liberty
ignored=""
if grep -q 'TAPCELL_' "$work/in/net.v"; then
  ignored="ignored_cells: [$(grep -o 'TAPCELL_ASAP7_75t_[A-Z]*' "$work/in/net.v" | sort -u | sed "s/.*/'&'/" | paste -sd, -)]"
fi

libs=()
for lib in $REF_LIBS; do libs+=(--lib "$lib"); done
# shellcheck disable=SC2086
gatesyn ref --top "$TOP" --threads "$threads" "${libs[@]}" "${removed[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# an x or an open case in the RTL may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/eq: finding /'
fi

# hard links, because eqcheck refuses symbolic links
hints=""
if [ -n "${HINTS:-}" ] && [ -d "$HINTS" ]; then
  cp -al "$(realpath "$HINTS")" "$work/in/stages" 2>/dev/null || cp -r "$HINTS" "$work/in/stages"
  hints="'in/stages'"
fi

lib_list=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$TOP|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@CONSTANTS@|$constants|" -e "s|@IGNORED@|$ignored|" -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$threads|" \
  -e "s|@WALL@|${WALL:-3600}|" "$here/job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eq.log 2>&1 || status=$?
grep -E "Verdict|diagnosis" eq.log | cut -c 1-600 || true
echo "eq: $netlist exit $status"
exit "$status"
