#!/bin/bash
# Cases of eco/spare/spares.tcl on one level. The unbroken copy must read SPARES PASS, and each broken copy
# or missing input SPARES FAIL with a non-zero status and the line that names its fault. Until the
# insertion's database exists, the copy is an earlier release's database with the few spare modules of
# eco/spare/tests/add_spares.tcl.
# Run as: eco/spare/tests/spares_checks.sh core|top
set -uo pipefail
cd "$(dirname "$0")/../../.."

level=${1:-}
folder=${SPARES_TEST_FOLDER:-build/spare_tools}/$level
openroad="openroad -no_init -threads 2 -exit"
case $level in
  core)
    supply=VDD_SW
    other_supply=VDD_AON
    stated=170
    partition=""
    inserted=build/spare/core/final.odb
    starts="build/eco/core/final.odb build/core/final.odb build/core/4_place.odb"
    centres="600 250 1880 250 3150 250" ;;
  top)
    supply=VDD_AON
    other_supply=VDD_SW
    stated=480
    partition=u_core
    inserted=build/spare/top/final.odb
    starts="build/bist/top/final.odb build/eco/top/final.odb"
    centres="700 230 2500 795 3946 500" ;;
  *)
    echo "usage: $0 core|top"
    exit 2 ;;
esac
rm -rf $folder
mkdir -p $folder

# The good copy, and the bound it is held to. The insertion's database is held to the bound that the
# specification states under Spare cells. The three modules of a development copy leave registers up to
# about 1,300 um away, so it is held to 3,000 um.
if [ -f $inserted ]; then
  echo "copy of $inserted"
  cp $inserted $folder/good.odb
  bound=${SPARES_TEST_BOUND:-$stated}
else
  bound=${SPARES_TEST_BOUND:-3000}
  start=""
  for candidate in $starts; do
    [ -f $candidate ] && { start=$candidate; break; }
  done
  [ -n "$start" ] || { echo "FAIL no database to start from, none of $starts"; exit 1; }
  echo "copy of $start with the spare modules of eco/spare/tests/add_spares.tcl"
  cp $start $folder/start.odb
  env SPARES_TEST_START=$folder/start.odb SPARES_TEST_OUT=$folder/good.odb SPARES_TEST_SUPPLY=$supply \
      SPARES_TEST_CENTRES="$centres" $openroad eco/spare/tests/add_spares.tcl > $folder/add_spares.log 2>&1 \
      || { tail -5 $folder/add_spares.log; echo "FAIL could not add spares, see $folder/add_spares.log"; exit 1; }
  rm $folder/start.odb
fi

total=0
expected=0

# One case: $1 name, $2 the fault of break.tcl or "none", $3 PASS, or the line the check must print for a
# case without a fault, or "-" for the line that break.tcl names, then variables for the check
run_case() {
  local name=$1 fault=$2 text=$3 database=$folder/good.odb
  shift 3
  total=$((total + 1))
  if [ $fault != none ]; then
    database=$folder/$name.odb
    env SPARES_BREAK=$fault SPARES_BREAK_START=$folder/good.odb SPARES_BREAK_OUT=$database \
        SPARES_BREAK_NET=$other_supply SPARES_BREAK_PARTITION=$partition $openroad eco/spare/tests/break.tcl \
        > $folder/$name.break.log 2>&1
    text=$(sed -n 's/^broken: //p' $folder/$name.break.log)
    if [ -z "$text" ]; then
      echo "FAIL $name: the fault was not planted, see $folder/$name.break.log"
      return
    fi
  fi
  env SPARES_DB=$database SPARES_REPORTS=$folder/$name SPARES_LEVEL=$level SPARES_SUPPLY=$supply \
      SPARES_DISTANCE=$bound SPARES_PARTITION=$partition "$@" $openroad eco/spare/spares.tcl > $folder/$name.log 2>&1
  local status=$? last named
  last=$(grep '^SPARES ' $folder/$name.log | tail -1)
  [ $fault != none ] && rm -f $database
  if [ "$text" = PASS ]; then
    if [ $status -eq 0 ] && [ "$last" = "SPARES PASS" ]; then
      expected=$((expected + 1))
      echo "PASS $name: $last"
    else
      echo "FAIL $name: status $status, ${last:-no verdict}, see $folder/$name.log"
    fi
    return
  fi
  named=$(grep -F -- "$text" $folder/$name.log | head -1 | sed 's/^ *//')
  if [ $status -ne 0 ] && [ "$last" = "SPARES FAIL" ] && [ -n "$named" ]; then
    expected=$((expected + 1))
    echo "PASS $name: $last, $named"
  else
    echo "FAIL $name: status $status, ${last:-no verdict}, fault named: ${named:-no}, see $folder/$name.log"
  fi
}

run_case good none PASS

# Faults in the database
run_case input input -
run_case dont_touch dont_touch -
run_case fanout fanout -
run_case clock clock -
run_case supply supply -
[ $level = top ] && run_case partition partition -

# A tiny bound leaves every register too far, and missing inputs stop the check.
run_case distance none "FAIL every register within 1 um of a module centre" SPARES_DISTANCE=1
run_case no_database none "FAIL no database $folder/none.odb" SPARES_DB=$folder/none.odb
run_case no_supply none "FAIL no SPARES_SUPPLY given" SPARES_SUPPLY=
[ $level = top ] && run_case no_partition none "FAIL no SPARES_PARTITION given for the top" SPARES_PARTITION=

echo "$expected of $total cases as expected"
[ $expected -eq $total ]
