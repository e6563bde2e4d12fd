#!/bin/sh
# Runs a flow stage again only when the content of its inputs changes
#
# Usage: flow/stage.sh RESULTS NAME "OUTPUT PATTERNS" "INPUT FILES" COMMAND...
# The stamp RESULTS/NAME.stamp holds the hash of the inputs; a later stage
# lists an earlier stage's stamp among its inputs, so a change reruns every
# stage after it. With the stamp unchanged the outputs are touched in the
# order of the patterns, and by name within one, which is the flow's order,
# so that the flow's own date checks see them as new and leave them.
# Otherwise they are removed and the command runs.
set -eu
results=$1
name=$2
patterns=$3
inputs=$4
shift 4
export LC_ALL=C

for input in $inputs; do
  [ -r "$input" ] || { echo "stage $name: cannot read $input" >&2; exit 1; }
done
stamp=$(cat $inputs | sha1sum | cut -c1-40)
mkdir -p "$results"
outputs=$(cd "$results" && for pattern in $patterns; do ls -d $pattern 2>/dev/null | sort || true; done)

if [ -n "$outputs" ] && [ "$(cat "$results/$name.stamp" 2>/dev/null)" = "$stamp" ]; then
  for output in $outputs; do
    touch "$results/$output"
  done
  echo "stage $name: inputs unchanged, outputs kept"
  exit 0
fi

rm -f "$results/$name.stamp"
for output in $outputs; do
  rm -rf "$results/$output"
done
"$@"
echo "$stamp" > "$results/$name.stamp"
