#!/bin/bash
# Test of scripts/release_signoff.sh on eco/spare/tests/signoff_driver.txt. Each check must print the
# verdict its name asks for, the three lines that cannot be read must fail, the count must add up, the
# result line must hold no machine path, and the driver must exit non-zero, as it must without settings.
set -uo pipefail
cd "$(dirname "$0")/../../.."

folder=build/spare_tools/driver
mkdir -p $folder
RELEASE_SIGNOFF_LOG=$folder scripts/release_signoff.sh eco/spare/tests/signoff_driver.txt > $folder/driver.out 2>&1
status=$?
cat $folder/driver.out

total=0
expected=0
case_result() {
  total=$((total + 1))
  if [ $1 = yes ]; then
    expected=$((expected + 1))
    echo "PASS $2"
  else
    echo "FAIL $2"
  fi
}

while read -r verdict name rest; do
  case $name in
    *-pass) want=PASS ;;
    *-miss) want=FAIL ;;
    *) continue ;;
  esac
  case_result $([ $verdict = $want ] && echo yes || echo no) "$name printed $verdict, as it must be $want"
done < <(grep -E '^(PASS|FAIL) ' $folder/driver.out | grep -v '^FAIL line ')

unread=$(grep -c '^FAIL line ' $folder/driver.out)
case_result $([ $unread -eq 3 ] && echo yes || echo no) "$unread unreadable lines failed, of 3"
count=$(tail -1 $folder/driver.out)
case_result $([ "$count" = "6 of 14 checks passed" ] && echo yes || echo no) "the driver counted \"$count\", of 6 of 14"
case_result $([ $status -ne 0 ] && echo yes || echo no) "the driver exited $status, not 0"
paths=$(grep '^PASS paths-pass' $folder/driver.out)
case_result $([[ $paths == *"PASS wrote build/spare_tools/driver/note.txt" ]] && ! grep -q "$(pwd -P)" $folder/driver.out && echo yes || echo no) \
    "the result line holds no machine path: ${paths#*: }"
scripts/release_signoff.sh $folder/none.txt > $folder/none.out 2>&1
status=$?
case_result $([ $status -ne 0 ] && echo yes || echo no) "the driver exited $status without settings: $(head -1 $folder/none.out)"

echo "$expected of $total cases as expected"
[ $expected -eq $total ]
