#!/bin/sh
# checks both protocol models, and with the argument mutants every seeded bug as well
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/murphi}
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur is not installed (Debian package rumur)" >&2
  exit 1
fi

# build and run one model file; prints the verifier's status line
check() {
  model=$1
  name=$2
  rumur --quiet --threads 4 --pack-state off --deadlock-detection stuttering \
    --output "$out/$name.c" "$model"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  status=0
  "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  echo "$name: exit $status, ${states:-?} states, $seconds s"
  [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"
}

failed=0
passed=0
for model in messages replay; do
  if check "$here/$model.m" "$model"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    sed -n '/error trace for/,/^$/p' "$out/$model.log" | head -n 4 >&2
  fi
done

if [ "${1:-}" = mutants ]; then
  if python3 "$here/mutants.py" "$here" "$out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
