#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_summary.sh  verdict and own-check results of make signoff
# -----------------------------------------------------------------------------
set -uo pipefail
folder="${1:?usage: signoff_summary.sh FOLDER CHECK...}"
shift
failed=0

# Own checks and the command, by recorded exit status
for check in "$@"; do
  status_file="$folder/$check.status"
  if [ ! -f "$status_file" ]; then
    printf "%-20s did not run\n" "$check"
    failed=1
    continue
  fi
  status=$(cat "$status_file")
  if [ "$status" = "0" ]; then
    printf "%-20s pass\n" "$check"
  else
    printf "%-20s FAIL (exit %s)\n" "$check" "$status"
    failed=1
  fi
done

# The command's verdict is its last line
verdict=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)" "$folder/signoff-run.log" 2>/dev/null | tail -n 1)
printf "%-20s %s\n" "verdict" "${verdict:-none}"
# The verdict line goes on after the word PASS ("SIGNOFF PASS toe: 29 passed; ...")
case "$verdict" in
  "SIGNOFF PASS"|"SIGNOFF PASS "*) ;;
  *) failed=1 ;;
esac
exit $failed
