#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:?rtl folder}
out=${2:?output folder}
limit=${3:-120}

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -d "$rtl" ] || fail "no rtl folder $rtl"
mkdir -p "$out" || fail "cannot make $out"

# the trunk's sources, in the order of its design file
files=$(python3 - "$root/designs/trunk.json" "$rtl" <<'EOF'
import json
import os
import sys

design, rtl = sys.argv[1], sys.argv[2]
root = os.path.dirname(os.path.dirname(os.path.abspath(design)))
for name in json.load(open(design))["files"]:
    if name.startswith("rtl/"):
        path = os.path.join(rtl, name[len("rtl/"):])
    else:
        path = os.path.join(root, name)
    if not os.path.exists(path):
        sys.exit("missing source " + path)
    print(path)
EOF
) || fail "cannot read the source list of designs/trunk.json"

# concurrent assertions are left out, since this icarus cannot run them
iverilog -g2012 -gsupported-assertions -s npu_trunk_xprop -o "$out/xprop.vvp" \
  "$root/tests/xprop/npu_trunk_xprop.sv" \
  "$root/tests/xprop/icg_cell.sv" \
  "$root/tb/models/fakeram_256x128.sv" \
  $files > "$out/compile.log" 2>&1 || {
  grep -v "constant selects in always_\* processes" "$out/compile.log" | tail -n 20
  fail "iverilog did not compile the trunk"
}

echo "xprop: $(iverilog -V 2>&1 | head -n 1)"
timeout "$limit" vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 124 ] && fail "vvp timed out after $limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^\(ERROR\|FATAL\)' "$out/run.log" && fail "an assertion of the rtl failed"
grep -q '^FAIL' "$out/run.log" && fail "see the lines above"
grep -qx 'xprop: PASS' "$out/run.log" || fail "the run ended without a verdict"
exit 0
