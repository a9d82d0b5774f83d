#!/bin/bash
# Sign-off step with a verdict check

# Arguments: log file, accepted verdicts, then the sign-off command's own
log=$1
accepted=$2
shift 2

mkdir -p "$(dirname "$log")"
echo "signoff_step: signoff $*"
signoff "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Read the verdict from the last line that holds text
last=$(awk 'NF { line = $0 } END { print line }' "$log")
verdict=$(echo "$last" | awk '$1 == "SIGNOFF" { sub(":", "", $2); print $2 }')
if [ -z "$verdict" ]; then
  echo "signoff_step: no verdict line (exit status $status)"
  exit 1
fi
case " $accepted " in
  *" $verdict "*) ;;
  *)
    echo "signoff_step: SIGNOFF $verdict is not among: $accepted (exit status $status)"
    exit 1
    ;;
esac
if [ "$status" -ne 0 ]; then
  echo "signoff_step: SIGNOFF $verdict, but exit status $status"
  exit 1
fi
echo "signoff_step: SIGNOFF $verdict accepted"
