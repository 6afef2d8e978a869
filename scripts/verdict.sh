#!/bin/sh
# usage: verdict.sh NAME WORD LOG NOTE COMMAND...
# Runs COMMAND into LOG. The check passes when COMMAND exits 0 and the last
# line of LOG that begins with "WORD: PASS" or "WORD: FAIL" is a PASS. NOTE,
# if not empty, is added to the verdict.
name=$1
word=$2
log=$3
note=${4:+, $4}
shift 4
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
line=$(grep -E "^$word: (PASS|FAIL)" "$log" | tail -n 1)
result=${line#"$word: "}

if [ "$status" -eq 0 ] && [ "${result#PASS}" != "$result" ]; then
    echo "$name: $result$note"
    exit 0
fi
grep -v -E "^$word: (PASS|FAIL)" "$log" | tail -n 20
if [ -z "$line" ]; then
    echo "$name: FAIL, no verdict in $log (exit $status)"
elif [ "$status" -ne 0 ] && [ "${result#PASS}" != "$result" ]; then
    echo "$name: FAIL, exit $status after $result"
else
    echo "$name: $result$note"
fi
exit 1
