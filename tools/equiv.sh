#!/usr/bin/env bash
# Equivalence of a netlist with its RTL
set -euo pipefail

level=$1
folder=$2
netlist=$folder/netlist.v
work=$folder/equiv

# Settings from the make file
libs=(${EQUIV_LIBS:?})
sources=(${EQUIV_SOURCES:?})
clocks=(${EQUIV_CLOCKS:?})
parameters=(${EQUIV_PARAMETERS:-})
dropped=(${EQUIV_DROP_PORTS:-})
budget=${EQUIV_BUDGET_S:-3600}
threads=${THREADS:-4}

rm -rf "$work"
mkdir -p "$work"

# Write the reference without the dropped outputs
echo "equiv: reference of $level"
ref_args=(--top "$level")
for lib in "${libs[@]}"; do ref_args+=(--lib "$lib"); done
for parameter in "${parameters[@]}"; do ref_args+=(-G "$parameter"); done
for port in "${dropped[@]}"; do ref_args+=(--remove-port "$port"); done
if ! TMPDIR=/tmp gatesyn ref "${ref_args[@]}" -o "$work/ref.v" --findings "$work/ref.findings" \
    "${sources[@]}" > "$work/ref.log" 2>&1; then
  tail -n 30 "$work/ref.log"
  exit 1
fi

# Copy the netlist without the dropped outputs
if [ ${#dropped[@]} -gt 0 ]; then
  python3 tools/drop_outputs.py "$netlist" "$work/net.v" "${dropped[@]}"
else
  cp "$netlist" "$work/net.v"
fi

# Add the netlists of hardened blocks that the netlist instantiates
for extra in ${EQUIV_EXTRA_NETLISTS:-}; do
  echo "equiv: adding $extra"
  cat "$extra" >> "$work/net.v"
done

# Fill in the job
quote() { local first=1; for word in "$@"; do [ $first = 1 ] || printf ', '; printf "'%s'" "$word"; first=0; done; }
sed -e "s|@TOP@|$level|" \
    -e "s|@LIBS@|$(quote "${libs[@]}")|" \
    -e "s|@CLOCKS@|$(quote "${clocks[@]}")|" \
    -e "s|@BUDGET@|$budget|" \
    -e "s|@THREADS@|$threads|" \
    tools/equiv.yaml.in > "$folder/equiv.yaml"

# Run the check in the real folder: links and inputs beside the job are refused
echo "equiv: checking $netlist, log in $work/eqcheck.out"
status=0
(cd "$(realpath "$folder")" && eqcheck --config equiv.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict' "$work/eqcheck.out" || tail -n 20 "$work/eqcheck.out"
echo "equiv: $level exit $status"
exit $status
