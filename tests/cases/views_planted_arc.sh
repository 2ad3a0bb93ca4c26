#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# views_planted_arc.sh : model check must reject a slowed hold arc
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$(realpath -m "${1:-$root/build/srp}")
work=$(realpath -m "${2:-$root/build/views_planted}")
models=$results/views
port=rw_valid
rm -rf "$work"
mkdir -p "$work/models"

for file in srp.lef srp_SS.lib; do
    if [ ! -f "$models/$file" ]; then
        echo "views_planted_arc: FAIL (no $models/$file to copy)"
        exit 1
    fi
    cp "$models/$file" "$work/models/"
done

# The earliest clock-to-output arc of rw_valid is made 5% slower, so that
# the model shows more hold slack at that port than the block has.
python3 - "$work/models/srp_SS.lib" "$port" <<'PYTHON' > "$work/plant.log" 2>&1
import re
import sys

path, port = sys.argv[1:]
text = open(path).read()
start = text.index(f'pin("{port}")')
group = text.index('sdf_cond : "earliest_path";', start)
end = text.index("fall_transition", group)
section = text[group:end]

def slower(match):
    values = ",".join(f"{float(value) * 1.05:.5f}" for value in match[2].split(","))
    return f'{match[1]}{values}")'

damaged, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)"\)', slower, section)
if count != 2:
    sys.exit(f"found {count} delay tables in the earliest arc of {port}, not 2")
open(path, "w").write(text[:group] + damaged + text[end:])
print(f"earliest clock-to-output arc of {port} in srp_SS.lib made 5% slower")
PYTHON
if [ $? -ne 0 ]; then
    tail -3 "$work/plant.log"
    echo "views_planted_arc: FAIL (the damaged model could not be written)"
    exit 1
fi
cat "$work/plant.log"

MODEL_DIR=$work/models VIEW_CORNERS=SS "$root/tests/views/run.sh" "$results" "$work/check" > "$work/check.log" 2>&1
status=$?
grep -E "^  $port |^  .*$port hold|^views:" "$work/check.log"
if [ "$status" -eq 1 ] && grep -q "^  $port hold: model .* more optimistic than flat" "$work/check.log"; then
    echo "views_planted_arc: PASS (the slowed arc of $port was caught)"
    exit 0
fi
echo "views_planted_arc: FAIL (the model check did not catch the slowed arc of $port)"
exit 1
