#!/bin/sh
# Build and run the Murphi models of the queue protocol with rumur
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-4}
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found (Debian package rumur)" >&2
  exit 1
fi

status=0

# run NAME MODEL DEADLOCK_MODE [SED_EXPRESSION...]
run() {
  name=$1
  model=$2
  deadlock=$3
  shift 3
  if [ $# -gt 0 ]; then
    sed "$@" "$here/$model" > "$out/$name.m"
  else
    cp "$here/$model" "$out/$name.m"
  fi

  rumur --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  if "$out/$name" > "$out/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  end=$(date +%s)

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  printf '%-24s %-4s %10s states %5s s\n' "$name" "$verdict" "${states:-?}" "$((end - start))"
  if [ "$verdict" = FAIL ]; then
    grep -A 2 'error trace for' "$out/$name.log" | sed -n 3p >&2 || true
    grep 'not hit' "$out/$name.log" >&2 || true
  fi
}

# two queues, two partitions of two cells
run messages pb_messages.m stuck

# one queue, three partitions of two cells, so that ranking leaves one out
run messages_three_parts pb_messages.m stuck \
  -e 's/^  QUEUES: 2;/  QUEUES: 1;/' \
  -e 's/^  PARTS: 2;/  PARTS: 3;/'

# two queues, four cells, every input sequence
run pipeline pb_pipeline.m off

# four queues, eight cells, the fixed schedule of the review case
run pipeline_review pb_pipeline.m off \
  -e 's/^  QUEUES: 2;/  QUEUES: 4;/' \
  -e 's/^  ROWS: 1;/  ROWS: 2;/' \
  -e 's/^  REVIEW_CASE: false;/  REVIEW_CASE: true;/'

exit $status
