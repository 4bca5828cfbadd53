#!/bin/sh
# usage: stage.sh BUILD_DIR STAGE OUTPUT INPUT... -- COMMAND...
# Runs COMMAND when the content of the inputs differs from that of the last good run.
set -eu

build_dir=$1
stage=$2
output=$3
shift 3

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
[ $# -gt 0 ] || { echo "stage.sh: $stage has no command" >&2; exit 2; }
shift

mkdir -p "$build_dir/stamps" "$build_dir/logs"
stamp="$build_dir/stamps/$stage.sha256"
log="$build_dir/logs/$stage.log"

for input in $inputs; do
    [ -f "$input" ] || { echo "$stage: input $input is missing" >&2; exit 1; }
done
digest=$( (echo "$stage"; for input in $inputs; do echo "$input"; sha256sum < "$input"; done) | sha256sum | cut -c1-64)

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$stage: inputs unchanged"
    exit 0
fi

rm -f "$stamp"
echo "$stage: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "$stage: failed after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
[ -f "$output" ] || { echo "$stage: $output was not written" >&2; exit 1; }
echo "$digest" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
