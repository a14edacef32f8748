#!/bin/sh
# Power of release 1.1 on the locked steady window, as the reference of the release 1.2 power goals.
# The layouts of the 1.1 commit are rebuilt in a checkout of their own, and sign-off's power check runs on
# them with the locked limits of this checkout. The partition's bench takes the 1.1 top RTL, bench and
# cases (the ECO's patched copy), and the top counts each partition at the partition run's figure.
set -eu

commit=${REFERENCE_COMMIT:-f77b243}
out=$(realpath -m "${1:-build/reference}")
threads=${THREADS:-8}
root=$(git rev-parse --show-toplevel)

rm -rf "$out/src"
mkdir -p "$out"
git clone -q --no-checkout "$root" "$out/src"
git -C "$out/src" checkout -q "$commit"
cp "$root"/signoff/rbf_lanes.limits.toml "$root"/signoff/rbf_top.limits.toml "$out/src/signoff/"
cd "$out/src"

# layouts and views of the reference release
make --no-print-directory eco-source build/eco/synth.v eco build/flow/rbf_lanes/abstract.lef THREADS="$threads" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# the partition's bench where it stands in the 1.1 top
python3 - <<'PYTHON'
import json
path = "designs/rbf_lanes.json"
design = json.load(open(path))
bench = design["bench"]
bench["files"] = ["build/eco/src/" + name for name in bench["files"]]
bench["data"] = ["build/eco/src/tests/cases"]
bench["plusargs"] = [arg + " +cases=build/eco/src/tests/cases" for arg in bench["plusargs"]]
json.dump(design, open(path, "w"), indent=2)
PYTHON

signoff run signoff/rbf_lanes.toml --only power -j "$threads" --out "$out/rbf_lanes" > "$out/rbf_lanes.log" 2>&1 \
    || { cat "$out/rbf_lanes.log"; exit 1; }
partition=$(sed -n 's/^figures: .*power_mw=\([0-9.]*\).*/\1/p' "$out/rbf_lanes.log")
test -n "$partition" || { echo "reference_power: no partition power in $out/rbf_lanes.log"; exit 1; }

printf '\n[power]\nmacro_mw.rbf_lanes = %s\n' "$partition" >> signoff/rbf_top_eco.toml
signoff run signoff/rbf_top_eco.toml --only power -j "$threads" --out "$out/rbf_top" > "$out/rbf_top.log" 2>&1 \
    || { cat "$out/rbf_top.log"; exit 1; }
top=$(sed -n 's/^figures: .*power_mw=\([0-9.]*\).*/\1/p' "$out/rbf_top.log")
test -n "$top" || { echo "reference_power: no top power in $out/rbf_top.log"; exit 1; }

grep -h "activity is counted" "$out/rbf_lanes.log" "$out/rbf_top.log"
echo "reference_power: release at $commit, partition $partition mW, top $top mW"
