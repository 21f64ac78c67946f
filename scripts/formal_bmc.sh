#!/usr/bin/env bash
# Bounded proof of a bound property file over RTL: formal_bmc.sh WORK TOP DEPTH EXPECT DEFINES FILES...
# EXPECT is pass or fail; a proof that ends otherwise, or not at all, fails.
set -uo pipefail

work=$1
top=$2
depth=$3
expect=$4
defines=$5
shift 5

label="formal $(basename "$work")"
rm -rf "$work"
mkdir -p "$work"

sources=()
for file in "$@"; do
  [[ -f $file ]] || { echo "FAIL $label: no file $file"; exit 1; }
  sources+=("$(realpath "$file")")
done

# Every register starts free, so a bound of DEPTH covers each window of
# that many cycles from any state
{
  printf '[options]\nmode bmc\ndepth %s\nmulticlock on\n\n' "$depth"
  printf '[engines]\nsmtbmc yices\n\n'
  printf '[script]\nread_slang %s --top %s' "$defines" "$top"
  for file in "${sources[@]}"; do printf ' %s' "$(basename "$file")"; done
  printf '\nprep -top %s\n\n[files]\n' "$top"
  printf '%s\n' "${sources[@]}"
} > "$work/proof.sby"

start=$(date +%s)
(cd "$work" && sby -f proof.sby > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
result=$(grep -h 'DONE (' "$work/sby.log" | tail -1 | sed 's/.*DONE (\([A-Z]*\).*/\1/')
failed=$(grep -h 'failed assertion' "$work/sby.log" | head -1 | sed 's/.*summary: *//')

case "$expect:$result:$status" in
  pass:PASS:0)
    echo "PASS $label: every assertion holds to depth $depth in $seconds s" ;;
  fail:FAIL:2)
    echo "PASS $label: the assertion fails as it must in $seconds s ($failed)" ;;
  *)
    tail -5 "$work/sby.log"
    echo "FAIL $label: ${result:-no result} (exit $status) after $seconds s, expected $expect"
    exit 1 ;;
esac
