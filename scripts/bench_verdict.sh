#!/usr/bin/env bash
# Verdict of testbench runs: bench_verdict.sh LABEL OUT EXPECTED TEST...
set -uo pipefail

label=$1
out=$2
expected_file=$3
shift 3

declare -A expected
if [[ -n $expected_file ]]; then
  [[ -f $expected_file ]] || { echo "FAIL $label: no file $expected_file"; echo "0 passed, 1 failed"; exit 1; }
  while IFS= read -r line; do
    [[ -z $line || $line == \#* ]] && continue
    expected[${line%% *}]=${line#* }
  done < "$expected_file"
fi

passed=0
failed=0
for test in "$@"; do
  log=$out/$test.log
  if [[ ! -f $log || ! -f $log.exit ]]; then
    echo "FAIL $label $test: no log or exit code in $out"
    failed=$((failed + 1))
    continue
  fi
  status=$(cat "$log.exit")
  first_error=$(grep -m1 '^ERROR at' "$log")
  errors=$(grep -c '^ERROR at' "$log")

  # A listed run must end in exactly its listed error
  if [[ -n ${expected[$test]+set} ]]; then
    if [[ $status -ne 0 && $errors -eq 1 && $first_error == "${expected[$test]}" ]] && grep -q '^BENCH FAIL' "$log"; then
      echo "PASS $label $test: the listed difference, $first_error"
      passed=$((passed + 1))
    elif grep -q '^BENCH PASS' "$log" && [[ $status -eq 0 ]]; then
      echo "FAIL $label $test: passes, but $expected_file lists a failure for it"
      failed=$((failed + 1))
    else
      echo "FAIL $label $test: exit $status, ${first_error:-no error line}; listed: ${expected[$test]}"
      failed=$((failed + 1))
    fi
    continue
  fi

  if grep -q '^BENCH PASS' "$log" && [[ $status -eq 0 ]]; then
    echo "PASS $label $test: $(grep -h 'clock gates:' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $label $test: exit $status, ${first_error:-no BENCH PASS line}"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
