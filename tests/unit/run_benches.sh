#!/bin/sh
# Unit bench runner

root=$(cd "$(dirname "$0")/../.." && pwd)
logs="$root/build/unit_benches"
limit=${UNIT_BENCH_TIMEOUT:-1800}
mkdir -p "$logs"
cd "$root" || exit 1

failed=0

# Run one bench. It passes only if its command exits 0 within the time limit
# and its log has every expected line, because some benches report a failure
# on stdout and still exit 0.
run_bench() {
  name=$1
  expected=$2
  shift 2
  log="$logs/$name.log"
  start=$(date +%s)
  timeout "$limit" "$@" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  result=PASS
  if [ $status -ne 0 ]; then
    result=FAIL
  else
    old_ifs=$IFS
    IFS='|'
    for line in $expected; do
      grep -q -- "$line" "$log" || result=FAIL
    done
    IFS=$old_ifs
  fi
  [ $result = PASS ] || failed=$((failed + 1))
  printf '%-4s %-10s %5d s  (exit %d, log %s)\n' "$result" "$name" "$seconds" "$status" "$log"
}

echo "unit benches: logs in $logs, limit $limit s each"
run_bench ahb_slave  '^PASS ahb_slave'                                  sh tests/unit/ahb_slave/run.sh
run_bench sb_seq     '^PASS sb_seq'                                     sh tests/unit/sb_seq/run.sh
run_bench rate_cost  '^PASS rate_cost'                                  make -C tests/unit/rate_cost
run_bench quant      '^PASS quant exhaustive|^PASS quant model'         make -C tests/unit/quant
run_bench intra_pred '^intra_pred: 4 passed, 0 failed'                  make -C tests/unit/intra_pred
run_bench fwd_txfm   '^tb_fwd_txfm: PASS'                               make -C tests/unit/fwd_txfm
run_bench inv_txfm   '^PASS: '                                          bash tests/unit/inv_txfm/run.sh

if [ $failed -ne 0 ]; then
  echo "unit benches: $failed failed"
  exit 1
fi
echo "unit benches: all passed"
