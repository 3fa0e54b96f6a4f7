#!/bin/bash
# usage: tests/assertions/run.sh SRC OUT [CASES], SRC being release 2.1's patched sources
set -u
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 SRC OUT [CASES]"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
src=$(cd "$1" && pwd) || exit 1
mkdir -p "$2" && out=$(cd "$2" && pwd) || exit 1
cases=${3:-$root/tests/cases/wrong_enables.txt}
if [ ! -f "$cases" ]; then
  echo "FAIL no case file $cases"
  exit 1
fi

# case file
names=()
files=()
froms=()
tos=()
number=0
while IFS= read -r line || [ -n "$line" ]; do
  number=$((number + 1))
  case $line in
    '' | '#'*) ;;
    'case '*)
      read -r name file extra <<< "${line#case }"
      if ! [[ $name =~ ^[A-Za-z0-9_]+$ ]] || [ -z "$file" ] || [ -n "$extra" ]; then
        echo "FAIL $cases:$number: expected case NAME FILE"
        exit 1
      fi
      names+=("$name")
      files+=("$file")
      froms+=("")
      tos+=("")
      ;;
    'from '* | 'to '*)
      last=$((${#names[@]} - 1))
      if [ $last -lt 0 ]; then
        echo "FAIL $cases:$number: text before the first case"
        exit 1
      fi
      if [ "${line%% *}" = from ]; then
        froms[last]=${line#from }
      else
        tos[last]=${line#to }
      fi
      ;;
    *)
      echo "FAIL $cases:$number: unknown line"
      exit 1
      ;;
  esac
done < "$cases"
if [ ${#names[@]} -eq 0 ]; then
  echo "FAIL $cases: no cases"
  exit 1
fi
if [ -n "$(printf '%s\n' "${names[@]}" reference | sort | uniq -d)" ]; then
  echo "FAIL $cases: a case name is repeated or is reference"
  exit 1
fi

# a copy of the sources laid out as the Makefile's patched bench
copy() {
  rm -rf "${out:?}/$1"
  cp -R "$src" "$out/$1" && mkdir -p "$out/$1/tools" && cp "$root/tools/gatesim.mk" "$out/$1/tools/"
}

bench() {
  BUILD="$out/$1/bench" PERIOD_NS=1.111 "$out/$1/tb/run.sh" both test=workload > "$out/$1/run.log" 2>&1 < /dev/null
}

# both simulators name the source file and line of a failed assertion
fired() {
  log=$out/$1/bench/test_workload.$2.log
  [ -f "$log" ] && grep -F "$(basename "$3"):" "$log" | grep -qi assert
}

# one copy a case with its wrong enable
ready=()
status=0
for index in "${!names[@]}"; do
  name=${names[index]}
  file=${files[index]}
  if [ -z "${froms[index]}" ] || [ -z "${tos[index]}" ]; then
    echo "FAIL $name: the case needs a from line and a to line"
    status=1
    continue
  fi
  if [ ! -f "$src/$file" ]; then
    echo "FAIL $name: no $file in $src"
    status=1
    continue
  fi
  copy "$name" || exit 1
  if ! matches=$(FROM=${froms[index]} TO=${tos[index]} python3 - "$out/$name/$file" <<'END'
import os
import sys

path = sys.argv[1]
text = open(path).read()
count = text.count(os.environ["FROM"])
if count == 1:
    open(path, "w").write(text.replace(os.environ["FROM"], os.environ["TO"]))
print(count)
sys.exit(count != 1)
END
  ); then
    echo "FAIL $name: the text to replace occurs ${matches:-no} times in $file, expected once"
    status=1
    continue
  fi
  ready+=("$index")
done

# unmodified copy
copy reference || exit 1
if ! bench reference; then
  echo "FAIL reference: the unmodified copy fails its workload run, see $out/reference/run.log"
  exit 1
fi
for file in $(printf '%s\n' "${files[@]}" | sort -u); do
  if fired reference verilator "$file" || fired reference sim "$file"; then
    echo "FAIL reference: an assertion of $file fails on the unmodified copy"
    exit 1
  fi
done
echo "PASS reference: the unmodified copy passes its workload run in both simulators"

# the cases run one after the other, because every Verilator build takes four threads
for index in "${ready[@]}"; do
  name=${names[index]}
  file=${files[index]}
  if bench "$name"; then
    echo "FAIL $name: the workload run passes with the wrong enable in $file"
    status=1
  elif ! fired "$name" verilator "$file"; then
    echo "FAIL $name: no assertion of $file in Verilator, see $out/$name/run.log"
    status=1
  elif ! fired "$name" sim "$file"; then
    echo "FAIL $name: no assertion of $file in the simulator, see $out/$name/run.log"
    status=1
  else
    echo "PASS $name: an assertion of $file fires in Verilator and in the simulator"
  fi
done
exit $status
