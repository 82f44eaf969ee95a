#!/usr/bin/env bash
# =============================================================================
# signoff_part.sh : one part of make signoff, skipped once done
# =============================================================================

# signoff_part.sh run STATE NAME [--verdict] [-s SETTING]... INPUT... -- COMMAND...
# signoff_part.sh summary STATE NAME...
#
# A part is skipped when the hash of its inputs and settings equals the stamp
# of its last passed run. A part passes when its command exits 0, and a
# signoff run (--verdict) only when its output also ends in SIGNOFF PASS:
# signoff exits 0 on SIGNOFF OPEN and PARTIAL too. The stamp is written only
# after a pass, so a part that failed, stayed open or was stopped runs again.
# The exit status and verdict go to STATE/NAME.status and the time to
# STATE/times.txt. The run mode exits 0, so that make goes on with the other
# parts; the summary fails on any part that did not pass since the session
# began (STATE/session), and lists an open level as open.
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

# A part passes on exit 0, and a signoff run only with the verdict PASS
passes() {
  [ "$1" = 0 ] && { [ "$2" = - ] || [ "$2" = PASS ]; }
}

# =============================================================================
# Summary
# =============================================================================

if [ "$mode" = summary ]; then
  failed=0
  open=0
  printf '%-24s %-28s %s\n' part result "last run"
  for name in "$@"; do
    status=$state/$name.status
    result="not run"
    if [ -f "$status" ] && [ "$status" -nt "$state/session" ]; then
      read -r rc _ how verdict < "$status"
      verdict=${verdict:--}
      case $how in
        ran|kept)
          if passes "$rc" "$verdict"; then
            result=passed
          elif [ "$rc" = 0 ] && [ "$verdict" = OPEN ]; then
            result=OPEN
          elif [ "$verdict" = - ]; then
            result="FAILED $rc"
          elif [ "$verdict" = none ]; then
            result="FAILED $rc, no verdict"
          else
            result="FAILED $rc, $verdict"
          fi
          if [ "$how" = kept ]; then
            result="$result (kept)"
          fi
          ;;
        *)
          result=$how
          ;;
      esac
    fi
    case $result in
      passed|skipped) ;;
      OPEN*) open=$((open + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
    last=$(grep -E "^[^ ]+ $name +[0-9.]+ s" "$times" 2>/dev/null | tail -1 | awk '{print $1 ", " $3 " s, exit " $NF}')
    printf '%-24s %-28s %s\n' "$name" "$result" "${last:--}"
  done
  if [ -f "$state/session" ]; then
    echo "session from $(cat "$state/session") to $(date -u +%FT%TZ)"
  fi
  if [ $open -gt 0 ] || [ $failed -gt 0 ]; then
    echo "make signoff: not signed off, $open open, $failed failed or not run"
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
verdict_mode=0
settings=()
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ "$1" = "--verdict" ]; then
    # Hashed with the settings, so that a stamp written without the flag is
    # not taken for a pass
    verdict_mode=1
    settings+=(verdict)
    shift
  elif [ "$1" = "-s" ]; then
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
  echo "part $name: inputs unchanged since its last passed run, skipped"
  echo "0 $hash skipped" > "$status"
  note "$name" "skipped, inputs unchanged"
  exit 0
fi

# With SIGNOFF_RERUN_FAILED=0 a part that failed or stayed open on the same
# inputs keeps its result instead of running again.
if [ "${SIGNOFF_RERUN_FAILED:-1}" = 0 ] && [ -f "$status" ]; then
  read -r old_rc old_hash old_how old_verdict < "$status"
  old_verdict=${old_verdict:--}
  if [ "$old_hash" = "$hash" ] && [ "$old_rc" != -1 ] && [ "$old_how" != skipped ] && \
     ! passes "$old_rc" "$old_verdict"; then
    echo "part $name: did not pass before on the same inputs (exit $old_rc, verdict $old_verdict), kept"
    echo "$old_rc $hash kept $old_verdict" > "$status"
    note "$name" "kept result, exit $old_rc"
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

# A signoff run is judged by its last line, the verdict. A missing or
# unknown last line counts as no verdict, which fails.
verdict=-
if [ $verdict_mode -eq 1 ]; then
  verdict=none
  last_line=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
  if [[ $last_line =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL|FAIL|ERROR)([\ :]|$) ]]; then
    verdict=${BASH_REMATCH[1]}
  fi
fi
echo "$rc $hash ran $verdict" > "$status"
note "$name" "$seconds s, $kilobytes KB, exit $rc"
if passes $rc $verdict; then
  echo "$hash" > "$stamp"
  echo "part $name: passed in $seconds s"
elif [ $rc -eq 0 ] && [ "$verdict" = OPEN ]; then
  echo "part $name: OPEN in $seconds s, not signed off, see $log"
  tail -1 "$log" | sed 's/^/  /'
else
  echo "part $name: FAILED with exit $rc, verdict $verdict, in $seconds s, see $log"
  tail -5 "$log" | sed 's/^/  /'
fi
exit 0
}
