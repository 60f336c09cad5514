#!/bin/sh
# ============================================================
# check_log.sh  Pass or fail unit bench logs
# ============================================================

# A log passes only when its last verdict is TEST PASS and it holds
# no error or failed assertion. A missing log, a crash or a time-out
# leaves no TEST PASS and fails.
status=0
for log in "$@"; do
  if [ ! -r "$log" ]; then
    echo "FAIL $log: no log"
    status=1
  elif ! grep '^TEST ' "$log" | tail -n 1 | grep -q '^TEST PASS$'; then
    grep -E 'ERROR|Error|Assertion|FAIL' "$log" | head -n 5
    echo "FAIL $log: no TEST PASS"
    status=1
  elif grep -Eq 'ERROR|%Error|Error:|Assertion' "$log"; then
    grep -E 'ERROR|%Error|Error:|Assertion' "$log" | head -n 5
    echo "FAIL $log: errors"
    status=1
  else
    echo "PASS $(basename "$log")"
  fi
done
exit $status
