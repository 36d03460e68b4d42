#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/models"
mkdir -p "$out"

if [ $# -eq 0 ]; then
  set -- "$root/models/fetch_messages.m" "$root/models/window_pipeline.m"
fi

command -v rumur >/dev/null || { echo "FAIL rumur not found (apt package rumur)"; exit 1; }

failed=0
for model in "$@"; do
  name=$(basename "$model" .m)

  # generate and compile
  if ! rumur --threads 4 --colour off --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier"
    cat "$out/$name.rumur.log"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile"
    cat "$out/$name.cc.log"
    failed=1
    continue
  fi

  # check, five minutes at most
  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  elapsed=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

  if grep -q "^[[:space:]]*No error found" "$out/$name.log" && [ -n "$states" ]; then
    echo "PASS $name: $states states in $elapsed s"
  elif [ "$elapsed" -ge 300 ]; then
    echo "FAIL $name: stopped after five minutes"
    failed=1
  else
    echo "FAIL $name: see $out/$name.log"
    sed -n '/error trace for the error/,+2p' "$out/$name.log"
    failed=1
  fi
done

exit $failed
