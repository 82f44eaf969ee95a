#!/usr/bin/env bash
# =============================================================================
# signoff_part.sh : one part of make signoff, skipped once done
# =============================================================================

# signoff_part.sh run STATE NAME [-s SETTING]... INPUT... -- COMMAND...
# signoff_part.sh summary STATE NAME...
#
# A part is skipped when the hash of its inputs and settings equals the stamp
# of its last run that exited 0. The stamp is written only after such a run,
# so a part that failed or was stopped runs again. The exit status goes to
# STATE/NAME.status and the time to STATE/times.txt. The run mode exits 0, so
# that make goes on with the other parts; the summary fails on any part that
# failed or did not run since the session began (STATE/session).
set -uo pipefail

# The whole script is read before it runs, so that an edit while a part runs
# does not change the running copy.
{
mode=$1
state=$2
shift 2
times=$state/times.txt
mkdir -p "$state"

note() {
  printf '%s %-26s %s\n' "$(date -u +%FT%TZ)" "$1" "$2" >> "$times"
}

# =============================================================================
# Summary
# =============================================================================

if [ "$mode" = summary ]; then
  failed=0
  printf '%-22s %-12s %s\n' part result "last run"
  for name in "$@"; do
    status=$state/$name.status
    result="not run"
    if [ -f "$status" ] && [ "$status" -nt "$state/session" ]; then
      read -r rc _ how < "$status"
      case $how in
        skipped) result=skipped ;;
        ran)     result=$([ "$rc" -eq 0 ] && echo passed || echo "FAILED $rc") ;;
        kept)    result="FAILED $rc" ;;
        *)       result=$how ;;
      esac
    fi
    if [ "$result" != passed ] && [ "$result" != skipped ]; then
      failed=$((failed + 1))
    fi
    last=$(grep -E "^[^ ]+ $name +[0-9.]+ s" "$times" 2>/dev/null | tail -1 | awk '{print $1 ", " $3 " s, exit " $NF}')
    printf '%-22s %-12s %s\n' "$name" "$result" "${last:--}"
  done
  if [ -f "$state/session" ]; then
    echo "session from $(cat "$state/session") to $(date -u +%FT%TZ)"
  fi
  if [ $failed -gt 0 ]; then
    echo "make signoff: $failed parts failed or did not run"
    exit 1
  fi
  echo "make signoff: every part passed or was done before"
  exit 0
fi

# =============================================================================
# Run
# =============================================================================

name=$1
shift
settings=()
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ "$1" = "-s" ]; then
    settings+=("$2")
    shift 2
  else
    inputs+=("$1")
    shift
  fi
done
shift
log=$state/$name.log
status=$state/$name.status
stamp=$state/$name.stamp

# A missing input fails the part without running it
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "part $name: input $file is missing, not run" | tee "$log"
    echo "2 - missing-input" > "$status"
    note "$name" "not run, $file missing"
    exit 0
  fi
done
hash=$({ sha256sum "${inputs[@]}"; printf '%s\n' "${settings[@]}"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "part $name: inputs unchanged since its last complete run, skipped"
  echo "0 $hash skipped" > "$status"
  note "$name" "skipped, inputs unchanged"
  exit 0
fi

# With SIGNOFF_RERUN_FAILED=0 a failed part on the same inputs keeps its
# failure instead of running again.
if [ "${SIGNOFF_RERUN_FAILED:-1}" = 0 ] && [ -f "$status" ]; then
  read -r old_rc old_hash _ < "$status"
  if [ "$old_hash" = "$hash" ] && [ "$old_rc" != 0 ] && [ "$old_rc" != -1 ]; then
    echo "part $name: failed before on the same inputs (exit $old_rc), kept"
    echo "$old_rc $hash kept" > "$status"
    note "$name" "kept failure, exit $old_rc"
    exit 0
  fi
fi

# make -n runs this line for its $(MAKE), but nothing is run or stamped
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *n* ]]; then
  echo "$*"
  exit 0
fi

rm -f "$stamp"
echo "-1 $hash unfinished" > "$status"
echo "part $name: started $(date -u +%T), log $log"
/usr/bin/time -o "$state/$name.time" -f "%e %M" "$@" > "$log" 2>&1
rc=$?
read -r seconds kilobytes < <(tail -1 "$state/$name.time")
echo "$rc $hash ran" > "$status"
note "$name" "$seconds s, $kilobytes KB, exit $rc"
if [ $rc -eq 0 ]; then
  echo "$hash" > "$stamp"
  echo "part $name: passed in $seconds s"
else
  echo "part $name: FAILED with exit $rc in $seconds s, see $log"
  tail -5 "$log" | sed 's/^/  /'
fi
exit 0
}
