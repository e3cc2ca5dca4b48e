#!/bin/bash
# Check the protocol models with rumur

set -u

here=$(cd "$(dirname "$0")" && pwd)
out="$(dirname "$here")/build/model"
threads=${THREADS:-4}

for tool in rumur gcc; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool is missing (apt-get install -y rumur gcc)"
    exit 2
  fi
done
mkdir -p "$out"

failed=0
summary=()
for model in lpm_packets lpm_pipeline; do
  echo "== $model: generating the verifier"
  if ! rumur --threads "$threads" --pack-state off --set-capacity 1073741824 \
      "$here/$model.m" --output "$out/$model.c" > "$out/$model.rumur.log" 2>&1; then
    cat "$out/$model.rumur.log"
    summary+=("$(printf '%-14s %14s  %6s  FAIL (rumur)' "$model" '-' '-')")
    failed=1
    continue
  fi

  echo "== $model: compiling"
  if ! gcc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread > "$out/$model.gcc.log" 2>&1; then
    cat "$out/$model.gcc.log"
    summary+=("$(printf '%-14s %14s  %6s  FAIL (gcc)' "$model" '-' '-')")
    failed=1
    continue
  fi

  echo "== $model: checking, log in $out/$model.log"
  start=$(date +%s)
  "$out/$model" > "$out/$model.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$model.log" | tail -1)
  if [ "$code" -eq 0 ] && grep -q "No error found" "$out/$model.log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
    grep -A2 "error trace for the error" "$out/$model.log" | tail -1
    grep "violated\|not hit" "$out/$model.log"
  fi
  summary+=("$(printf '%-14s %14s  %5ss  %s' "$model" "${states:-?} states" "$seconds" "$verdict")")
done

echo
printf '%s\n' "${summary[@]}"
exit $failed
