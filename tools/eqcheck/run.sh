#!/usr/bin/env bash
# Proves a netlist equal to the RTL: run.sh TOP FILE_LIST NETLIST STAGES WORK_DIR [scan]
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
scan=${6:-}
here=$(cd "$(dirname "$0")" && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit_ram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
corner=slow_1p08V_125C
libs=("$platform/lib/sg13g2_stdcell_$corner.lib"
      "$kit_ram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$corner.lib"
      "$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$corner.lib")

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

ref_options=(--top "$top" -o "$work/in/reference.v" --findings "$work/in/reference.findings")
clocks="'core_clk'"
if [ "$top" = gangkhar_ec ]; then
    ref_options+=(--blackbox ec_partition)
    clocks="'core_clk', 'reg_clk'"
fi
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done

# Scan chains exist only in the layout. Their outputs leave both designs and
# scan_en is held low, so the functional logic is compared.
cp "$netlist" "$work/in/netlist.v"
if [ "$scan" = scan ]; then
    ref_options+=(--remove-port scan_out)
    sed -i -E 's/^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out\s*;/\1wire\2 scan_out;/' "$work/in/netlist.v"
    python3 - "$work/in/netlist.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
open(path, "w").write(head + ";" + rest)
PY
fi

mapfile -t files < <(grep -v '^\s*$' "$file_list")
gatesyn ref "${ref_options[@]}" "${files[@]}" > "$work/reference.log" 2>&1

for kind in x undriven full_case parallel_case; do
    if grep -q "^$kind\b" "$work/in/reference.findings"; then
        echo "note: the RTL reference has findings of kind $kind (see $work/in/reference.findings)"
    fi
done

rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" "$here/job.yaml.in" > "$work/job.yaml"
if [ "$top" = gangkhar_ec ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi
if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# Only exit 0 is a proof; 2 means no answer and counts as a failure.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict" run.log | tail -1 || true
echo "equivalence of $top ($netlist): exit $status"
exit $status
