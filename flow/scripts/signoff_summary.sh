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
# An OPEN verdict is not signed off. make still ends with 0 when every open
# item stands under a pending row whose reason starts with 'tool:' (a fault of
# the command, with the own check that stands in named in the row), and with 1
# when any other item is open. The open items are listed either way.
case "$verdict" in
  "SIGNOFF PASS"|"SIGNOFF PASS "*) ;;
  "SIGNOFF OPEN"|"SIGNOFF OPEN "*)
    report="$folder/full/report.json"
    if ! python3 - "$report" <<'PY'
import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
held = [(name, item) for name, check in checks.items() for item in check["items"]
        if item["status"] != "pass" and "pending" in item]
other = [(name, item) for name, check in checks.items() for item in check["items"]
         if item["status"] != "pass" and "pending" not in item]
for name, item in held:
    print(f"open: {name}/{item['name']}: {item['pending'][:100]}")
for name, item in other:
    print(f"not held: {name}/{item['name']}: {item['text'][:100]}")
tool = all(item["pending"].startswith("tool:") for _, item in held)
print("open items under tool rows only: not signed off" if held and tool and not other
      else "open items under project rows: not signed off")
sys.exit(0 if held and tool and not other else 1)
PY
    then
      failed=1
    fi ;;
  *) failed=1 ;;
esac
exit $failed
