#!/bin/sh
# ----------------------------------------------------------------------------
# run_model.sh  generate, compile and run one Murphi configuration
# ----------------------------------------------------------------------------

name=$1
model=$2
expect=$3
message=$4
shift 4

here=$(dirname "$0")
build=${MODEL_BUILD:-build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
mkdir -p "$build"

command -v rumur >/dev/null || { echo "$name: FAIL rumur not installed (make model-tools)"; exit 1; }

# configuration: rewrite the constant switches in a copy
cp "$here/$model.m" "$build/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $key *: *\)[a-z0-9]*;/\1$value;/" "$build/$name.m"
  grep -q "^  $key *: *$value;" "$build/$name.m" || { echo "$name: FAIL no switch $key"; exit 1; }
done

rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$build/$name.m" \
  || { echo "$name: FAIL rumur"; exit 1; }
cc -std=gnu11 -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" \
  || { echo "$name: FAIL cc"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")
found=$(sed -n '/error trace for the error/{n;n;p;}' "$build/$name.log" | sed 's/^[[:space:]]*//')

# outcome against expectation
if [ $status -eq 124 ]; then
  echo "$name: FAIL time-out after $limit s"
  exit 1
fi
if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  outcome=pass
elif [ $status -eq 1 ] && [ -n "$found" ]; then
  outcome=fail
else
  echo "$name: FAIL checker exit $status without a result"
  exit 1
fi

if [ "$expect" = pass ] && [ $outcome = pass ]; then
  echo "$name: PASS $states states in $seconds s"
  exit 0
fi
if [ "$expect" = fail ] && [ $outcome = fail ] && [ "$found" = "$message" ]; then
  echo "$name: PASS expected failure '$found' after $states states in $seconds s"
  exit 0
fi
if [ $outcome = fail ]; then
  echo "$name: FAIL '$found' after $states states in $seconds s, see $build/$name.log"
else
  echo "$name: FAIL no error found in $states states, the check did not bite"
fi
exit 1
