#!/usr/bin/env bash
# usage: run.sh [model ...]   (default: every model in this folder)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-/var/cache/pudu-build/murphi}
limit=${MURPHI_TIME_LIMIT:-900}

for tool in rumur gcc timeout stdbuf; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool $tool (apt-get install -y rumur gcc coreutils)"
    exit 1
  fi
done

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=(cre_messages cre_pipeline)
fi

mkdir -p "$build"
failed=0

for model in "${models[@]}"; do
  source_file=$here/$model.m
  if [ ! -f "$source_file" ]; then
    echo "FAIL $model: no file $source_file"
    failed=1
    continue
  fi

  # build
  rumur --threads 1 --colour off --output "$build/$model.c" "$source_file"
  gcc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread

  # check
  start=$(date +%s)
  set +e
  timeout "$limit" stdbuf -oL "$build/$model" > "$build/$model.log" 2>&1
  code=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$model.log" | tail -1 | awk '{print $1}' || true)
  if [ "$code" -eq 124 ]; then
    verdict="FAIL time-out after ${limit} s"
  elif [ "$code" -ne 0 ]; then
    reason=$(grep -m1 -E 'failed|deadlock|out-of-range|unexpected' "$build/$model.log" | sed 's/^[[:space:]]*//' || true)
    verdict="FAIL ${reason:-verifier exit code $code}"
  elif [ -z "$states" ] || ! grep -q 'No error found' "$build/$model.log"; then
    verdict="FAIL no verdict in $build/$model.log"
  else
    verdict="PASS"
  fi

  echo "$model: ${states:-unknown} states explored in ${seconds} s: $verdict"
  case $verdict in
    PASS) ;;
    *) failed=1 ;;
  esac
done

exit "$failed"
