#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Logs and the report go to FLAT_DIR. TOP_OUT, BLOCK_OUT, BLOCK_VIEWS and SDC_DIR, if set,
# reach scripts/flat_timing.tcl. FLAT_RUNS="tx_on:FF ..." runs only those, and the rest then
# fail as missing. FLAT_JUDGE_ONLY=1 judges the logs already in FLAT_DIR without running sta.
work=${FLAT_DIR:-build/checks/scm/flat_timing}
jobs=${FLAT_JOBS:-4}
modes="tx_on tx_off scan_shift"
corners="SS FF"
clocks="clk ring_clk"
tolerance=2.0 # ps between the reference register's arrival in the top's run and flat
report=$work/report.txt
mkdir -p "$work"

# RUNS
# The top alone gives the reference register of each clock, then the flat run times both
# levels against it. Each sta session runs on one thread.
run() {
  local mode=$1 corner=$2
  local name=${mode}_$corner
  local session="sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl"
  STAGE=reference MODE=$mode CORNER=$corner REFERENCE_FILE="$work/$name.reference" \
    $session > "$work/${name}_reference.log" 2>&1
  local status=$?
  echo $status > "$work/${name}_reference.status"
  if [ "$status" != 0 ]; then
    echo "FLAT FAIL: the top's reference run ended with exit status $status" > "$work/$name.log"
    echo 1 > "$work/$name.status"
    return
  fi
  STAGE=flat MODE=$mode CORNER=$corner REFERENCE_FILE="$work/$name.reference" FLAT_REPORT="$work/$name.rpt" \
    $session > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}
export -f run
export work

if [ "${FLAT_JUDGE_ONLY:-0}" != 1 ]; then
  rm -f "$work"/*.log "$work"/*.status "$work"/*.reference "$work"/*.rpt "$report"
  wanted=${FLAT_RUNS:-$(for mode in $modes; do for corner in $corners; do echo "$mode:$corner"; done; done)}
  start=$SECONDS
  echo $wanted | tr ' :' '\n ' | xargs -P "$jobs" -n 2 bash -c 'run "$@"' run
  echo "flat_timing: $(echo $wanted | wc -w) runs in $((SECONDS - start)) s, $jobs at a time"
fi

# JUDGEMENT
# Every line that starts with a key of the Tcl script must parse, and every mode and corner
# must give its references, both checks' path groups, one summary and one verdict.
number='-?[0-9]+\.[0-9]'
failed=0
worst_setup=""
worst_hold=""
slew_runs=0
slew_over=0
unread=0
slew_worst=""
{
  echo "Flat timing of scm with scm_tx, port budgets against the top's own reference register."
  echo "Slacks in ps. Violating endpoints are counted in each path group that captures them."
  echo
} > "$report.part"

lowest() {
  awk -v a="$1" -v b="$2" 'BEGIN { print (a == "" || b + 0 < a + 0) ? b : a }'
}

for mode in $modes; do
  for corner in $corners; do
    log=$work/${mode}_$corner.log
    name="$mode $corner"
    problems=()
    if [ ! -f "$log" ]; then
      echo "flat_timing: $name FAIL, not run (no log $log)"
      echo "$name: not run" >> "$report.part"
      failed=1
      unread=$((unread + 1))
      continue
    fi
    status=$(cat "$work/${mode}_$corner.status" 2>/dev/null || echo missing)

    # Lines of the script
    references=""
    groups=0
    declare -A count=([setup]=0 [hold]=0)
    declare -A worst=([setup]="" [hold]="")
    summary=""
    verdicts=0
    slew=""
    while IFS= read -r line; do
      case $line in
        REFERENCE\ *)
          if [[ "$line" =~ ^REFERENCE\ $mode\ $corner\ ([a-z_]+)\ pin\ ([^ ]+)\ top_mean\ ($number)\ top_pin\ ($number)\ flat_pin\ ($number)\ flat_top_mean\ ($number)\ flat_both_mean\ ($number)\ registers\ ([0-9]+)\ ([0-9]+)$ ]]; then
            clock=${BASH_REMATCH[1]}
            references="$references $clock"
            apart=$(awk -v a="${BASH_REMATCH[4]}" -v b="${BASH_REMATCH[5]}" -v t="$tolerance" \
              'BEGIN { d = a - b; if (d < 0) d = -d; print (d <= t) ? "" : d }')
            if [ -n "$apart" ]; then
              problems+=("reference ${BASH_REMATCH[2]} of $clock arrives $apart ps apart in the top's run and flat")
            fi
            echo "reference: $name $clock ${BASH_REMATCH[2]}, top mean ${BASH_REMATCH[3]} ps," \
              "flat ${BASH_REMATCH[5]} ps (mean over both levels ${BASH_REMATCH[7]} ps)"
          else
            problems+=("unparsed line: $line")
          fi
          ;;
        GROUP\ *)
          if [[ "$line" =~ ^GROUP\ $mode\ $corner\ (setup|hold)\ ([^ ]+)\ violating\ ([0-9]+)\ worst\ ($number|none)$ ]]; then
            check=${BASH_REMATCH[1]}
            groups=$((groups + 1))
            count[$check]=$((count[$check] + BASH_REMATCH[3]))
            if [ "${BASH_REMATCH[4]}" != none ]; then
              worst[$check]=$(lowest "${worst[$check]}" "${BASH_REMATCH[4]}")
            fi
          else
            problems+=("unparsed line: $line")
          fi
          ;;
        SUMMARY\ *)
          if [[ "$line" =~ ^SUMMARY\ $mode\ $corner\ setup\ ($number)\ ps\ violating\ ([0-9]+)\ hold\ ($number)\ ps\ violating\ ([0-9]+)$ ]] \
            && [ -z "$summary" ]; then
            summary=("${BASH_REMATCH[@]:1}")
          else
            problems+=("unparsed or repeated line: $line")
          fi
          ;;
        FLAT\ PASS:*)
          verdicts=$((verdicts + 1))
          ;;
        FLAT\ FAIL:*)
          verdicts=$((verdicts + 1))
          [[ "$line" == *" endpoints violate in "* ]] || problems+=("${line#FLAT FAIL: }")
          ;;
        CLOCK_SLEW\ over:*)
          ;;
        CLOCK_SLEW\ *)
          [ -z "$slew" ] && slew=$line || problems+=("repeated line: $line")
          ;;
        FLAT\ *)
          problems+=("unparsed line: $line")
          ;;
        Error*|*\[ERROR*)
          problems+=("tool error: $line")
          ;;
      esac
    done < "$log"

    for clock in $clocks; do
      [[ " $references " == *" $clock "* ]] || problems+=("no reference line for $clock")
    done
    for check in setup hold; do
      grep -q "^GROUP $mode $corner $check " "$log" || problems+=("no $check path groups")
    done
    if [ "$verdicts" != 1 ]; then
      problems+=("$verdicts verdict lines")
    fi
    rpt=$work/${mode}_$corner.rpt
    if [ ! -f "$rpt" ] || [ "$(head -n 1 "$rpt")" != "$name" ]; then
      problems+=("no report section $rpt")
    elif [ "$(grep -c -E '^  (setup|hold) ' "$rpt")" != "$groups" ]; then
      problems+=("report section $rpt does not match the $groups path groups of the log")
    fi

    if [ -z "$summary" ]; then
      problems+=("no summary line")
      setup=none hold=none
    else
      setup=${summary[0]} setup_count=${summary[1]} hold=${summary[2]} hold_count=${summary[3]}
      if [ "$setup_count" != "${count[setup]}" ] || [ "$hold_count" != "${count[hold]}" ] \
        || [ "$setup" != "${worst[setup]}" ] || [ "$hold" != "${worst[hold]}" ]; then
        problems+=("summary does not add up from the path groups")
      fi
      worst_setup=$(lowest "$worst_setup" "$setup ps ($name)")
      worst_hold=$(lowest "$worst_hold" "$hold ps ($name)")
    fi

    # Clock pin slew, where the SDC set a -clock_path limit
    over=0
    if [ "$slew" = "CLOCK_SLEW $mode $corner no limit" ]; then
      :
    elif [[ "$slew" =~ ^CLOCK_SLEW\ $mode\ $corner\ worst\ ($number)\ ps\ limit\ ($number)\ ps\ at\ (.+)\ pins\ ([0-9]+)\ over\ ([0-9]+)$ ]]; then
      over=${BASH_REMATCH[5]}
      slew_runs=$((slew_runs + 1))
      slew_over=$((slew_over + over))
      echo "clock_slew: $name worst ${BASH_REMATCH[1]} ps at ${BASH_REMATCH[3]}, limit ${BASH_REMATCH[2]} ps," \
        "${BASH_REMATCH[4]} pins, $over over"
      slew_worst=$(awk -v a="$slew_worst" -v b="${BASH_REMATCH[1]} ps ($name)" \
        'BEGIN { print (a == "" || b + 0 > a + 0) ? b : a }')
    else
      echo "clock_slew: $name not judged, no slew line"
      problems+=("no clock slew line")
      unread=$((unread + 1))
    fi

    # Verdict, which the exit status must agree with
    violating=$([ -n "$summary" ] && echo $((setup_count + hold_count)) || echo 0)
    expected=$([ ${#problems[@]} = 0 ] && [ "$violating" = 0 ] && [ "$over" = 0 ] && echo 0 || echo 1)
    if [ "$status" != "$expected" ]; then
      problems+=("exit status $status")
    fi
    if [ ${#problems[@]} = 0 ] && [ "$violating" = 0 ]; then
      verdict=PASS
    else
      verdict=FAIL
      failed=1
    fi
    if [ -n "$summary" ]; then
      echo "flat_timing: $name setup $setup ps ($setup_count violating) hold $hold ps ($hold_count violating) $verdict"
    else
      echo "flat_timing: $name $verdict"
    fi
    for problem in "${problems[@]}"; do
      echo "  $problem"
    done
    [ -f "$rpt" ] && cat "$rpt" >> "$report.part"
    echo >> "$report.part"
    unset count worst
  done
done
mv "$report.part" "$report"

if [ "$failed" = 0 ]; then
  echo "flat_timing: PASS, worst setup $worst_setup, worst hold $worst_hold, every mode at SS and FF"
else
  echo "flat_timing: FAIL, worst setup ${worst_setup:-none}, worst hold ${worst_hold:-none}, report $report"
fi

# CLOCK PIN SLEW
# The item applies only where an SDC sets set_max_transition -clock_path. The flat runs read the
# top's SDCs, so a limit set only in the partition's SDCs reaches no run and fails here.
sdc_dir=${SDC_DIR:-constraints}
sdcs=$(ls "$sdc_dir"/*.sdc | tr '\n' ' ')
setting=$(grep -l -E '^[^#]*set_max_transition[^#]*-clock_path' "$sdc_dir"/*.sdc | tr '\n' ' ')
slew_failed=0
if [ -z "$setting" ] && [ "$slew_runs" = 0 ]; then
  echo "clock_slew: NOT APPLICABLE, no set_max_transition -clock_path in ${sdcs% }"
elif [ "$slew_runs" = 0 ]; then
  echo "clock_slew: FAIL, ${setting% } sets set_max_transition -clock_path, but no flat run read a limit"
  slew_failed=1
elif [ "$unread" != 0 ] || [ "$slew_over" != 0 ]; then
  echo "clock_slew: FAIL, $slew_over pins over, worst $slew_worst, $unread runs not judged"
  slew_failed=1
else
  echo "clock_slew: PASS, worst $slew_worst in the $slew_runs of 6 runs that read a limit"
fi

[ "$failed" = 0 ] && [ "$slew_failed" = 0 ]
