#!/bin/bash
# Check the protocol models with rumur

set -u

here=$(cd "$(dirname "$0")" && pwd)
out="$(dirname "$here")/build/model"
threads=${THREADS:-4}
rule=${DELETE_RULE:-11}

for tool in rumur gcc; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool is missing (apt-get install -y rumur gcc)"
    exit 2
  fi
done
mkdir -p "$out"

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(lpm_packets lpm_pipeline)
fi

failed=0
summary=()
for model in "${models[@]}"; do
  source="$here/$model.m"
  name=$model
  if [ ! -f "$source" ]; then
    echo "run.sh: no model $model"
    exit 2
  fi

  # Check the release 1.0 DELETE rule from a copy with the constant changed
  if [ "$rule" != 11 ]; then
    name="$model-rule$rule"
    sed "s/^  DELETE_RULE: 11;/  DELETE_RULE: $rule;/" "$source" > "$out/$name.m"
    if ! grep -q "^  DELETE_RULE: $rule;" "$out/$name.m"; then
      echo "run.sh: $model has no DELETE_RULE constant to set to $rule"
      summary+=("$(printf '%-20s %14s  %6s  FAIL (no rule %s)' "$name" '-' '-' "$rule")")
      failed=1
      continue
    fi
    source="$out/$name.m"
  fi

  echo "== $name: generating the verifier"
  if ! rumur --threads "$threads" --pack-state off --set-capacity 1073741824 \
      "$source" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    cat "$out/$name.rumur.log"
    summary+=("$(printf '%-20s %14s  %6s  FAIL (rumur)' "$name" '-' '-')")
    failed=1
    continue
  fi

  echo "== $name: compiling"
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    cat "$out/$name.gcc.log"
    summary+=("$(printf '%-20s %14s  %6s  FAIL (gcc)' "$name" '-' '-')")
    failed=1
    continue
  fi

  echo "== $name: checking, log in $out/$name.log"
  start=$(date +%s)
  "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
  if [ "$code" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
    grep -A2 "error trace for the error" "$out/$name.log" | tail -1
    grep "violated\|not hit" "$out/$name.log"
  fi
  summary+=("$(printf '%-20s %14s  %5ss  %s' "$name" "${states:-?} states" "$seconds" "$verdict")")
done

echo
printf '%s\n' "${summary[@]}"
exit $failed
