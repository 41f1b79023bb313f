#!/bin/bash
# Runs the bench runs of an ECO design description as sign-off does: from the project's root,
# once for each plusargs entry, with +period_ns of the first clock added last, a run passing
# only when its last line is BENCH PASS and no line says BENCH FAIL.
# Arguments: DESIGN_JSON ROOT LOG_DIR [RUN ...]. The description's paths under build/eco/src/
# are taken from ROOT instead, so the same bench can run on another copy. RUN names
# (test=ties, test=stalls,seed=1) pick runs; none runs all. The simulator hook comes from the
# Makefile as SIMULATE, the simulation models (paths under ROOT) as MODELS.
set -uo pipefail

design=$1
root=$2
log_dir=$3
shift 3

if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL, SIMULATE is not set (run through make)"
    exit 1
fi

mkdir -p "$log_dir"
# One line per run: name, then plusargs. The file list is written beside the logs.
runs=$("${PYTHON:-python3}" - "$design" "$root" "$log_dir/bench.f" "${MODELS:-}" "$@" <<'EOF'
import json, sys

design, root, file_list, models = sys.argv[1:5]
wanted = sys.argv[5:]
prefix = "build/eco/src/"


def moved(path):
    return root.rstrip("/") + "/" + path[len(prefix):] if path.startswith(prefix) else path


data = json.load(open(design))
files = []
for path in data["files"] + data["bench"]["files"]:
    if moved(path) not in files:
        files.append(moved(path))
files += [root.rstrip("/") + "/" + model for model in models.split()]
open(file_list, "w").write("".join(path + "\n" for path in files))

period = data["clocks"][0]["period_ns"]
print(data["bench"]["top"])
for plusargs in data["bench"]["plusargs"]:
    words = ["+cases=" + moved(word[len("+cases="):]) if word.startswith("+cases=") else word
             for word in plusargs.split()]
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    if wanted and name not in wanted:
        continue
    print(name, " ".join(words + [f"+period_ns={period}"]))
EOF
) || exit 1

top=$(head -1 <<< "$runs")
passed=0
failed=0
while read -r name plusargs; do
    [ -n "$name" ] || continue
    log="$log_dir/${name//\//_}.log"
    started=$SECONDS
    # shellcheck disable=SC2086
    $SIMULATE "$top" "$log_dir/bench.f" "$log" $plusargs
    status=$?
    if [ $status -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "$name: PASS in $((SECONDS - started)) s, $(grep -m1 'beam-port beats checked' "$log")"
    else
        failed=$((failed + 1))
        echo "$name: FAIL (simulator exit $status), log in $log"
        grep -m2 "^ERROR" "$log"
        grep "^ERROR.*ties: carrier" "$log" | head -4
        grep "BENCH FAIL" "$log" | tail -1
    fi
    grep "^ties: [0-9]" "$log"
done < <(tail -n +2 <<< "$runs")

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
