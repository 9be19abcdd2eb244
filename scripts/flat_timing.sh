#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Logs and the report go to FLAT_DIR. TOP_OUT, BLOCK_OUT, BLOCK_VIEWS and SDC_DIR, if set,
# reach scripts/flat_timing.tcl. FLAT_RUNS="tx_on:FF ..." runs only those, and the rest then
# fail as missing. FLAT_JUDGE_ONLY=1 judges the logs already in FLAT_DIR without running sta.
# The exit status is 1 for a timing failure, 2 for a clock slew failure and 3 for both.
work=${FLAT_DIR:-build/checks/scm/flat_timing}
jobs=${FLAT_JOBS:-4}
modes="tx_on tx_off scan_shift"
corners="SS TT FF"
timed_corners="SS FF" # TT only has its clock pin slew read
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
  if [[ " $timed_corners " != *" $corner "* ]]; then
    STAGE=slew MODE=$mode CORNER=$corner $session > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
    return
  fi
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
export work timed_corners

if [ "${FLAT_JUDGE_ONLY:-0}" != 1 ]; then
  rm -f "$work"/*.log "$work"/*.status "$work"/*.reference "$work"/*.rpt "$report"
  wanted=${FLAT_RUNS:-$(for mode in $modes; do for corner in $corners; do echo "$mode:$corner"; done; done)}
  start=$SECONDS
  echo $wanted | tr ' :' '\n ' | xargs -P "$jobs" -n 2 bash -c 'run "$@"' run
  echo "flat_timing: $(echo $wanted | wc -w) runs in $((SECONDS - start)) s, $jobs at a time"
fi

# JUDGEMENT
# Every line that starts with a key of the Tcl script must parse. Every timed mode and corner
# must give its references, both checks' path groups, one summary and one verdict, and every
# run one clock slew line and one verdict.
number='-?[0-9]+\.[0-9]'
failed=0
worst_setup=""
worst_hold=""
slew_runs=0
slew_over=0
slew_over_runs=0
slew_unjudged=0
unread=0
slew_worst=""
slew_limits=""
total_runs=0
slew_report=$work/clock_slew.txt
rm -f "$slew_report".part*

# The item applies only where an SDC sets set_max_transition -clock_path, and every run must
# then read the limit. The flat runs read the top's SDCs, so a limit set only in the
# partition's SDCs reaches no run and fails here.
sdc_dir=${SDC_DIR:-constraints}
sdcs=$(ls "$sdc_dir"/*.sdc | tr '\n' ' ')
setting=$(grep -l -E '^[^#]*set_max_transition[^#]*-clock_path' "$sdc_dir"/*.sdc | tr '\n' ' ')

{
  echo "Flat timing of scm with scm_tx, port budgets against the top's own reference register."
  echo "Slacks in ps. Violating endpoints are counted in each path group that captures them."
  echo
} > "$report.part"
{
  echo "Clock pin slew of scm with scm_tx at every pin of the clock network of both levels, in ps."
  echo
} > "$slew_report.part"

lowest() {
  awk -v a="$1" -v b="$2" 'BEGIN { print (a == "" || b + 0 < a + 0) ? b : a }'
}

for mode in $modes; do
  for corner in $corners; do
    total_runs=$((total_runs + 1))
    log=$work/${mode}_$corner.log
    name="$mode $corner"
    timed=0
    [[ " $timed_corners " == *" $corner "* ]] && timed=1
    problems=()
    slew_problems=()
    if [ ! -f "$log" ]; then
      echo "$([ "$timed" = 1 ] && echo flat_timing || echo clock_slew): $name FAIL, not run (no log $log)"
      echo "$name: not run" >> "$slew_report.part"
      if [ "$timed" = 1 ]; then
        echo "$name: not run" >> "$report.part"
        failed=1
      fi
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
          case $line in
            *" endpoints violate in "* | *" clock pins over their slew limit and "*) ;;
            *) problems+=("${line#FLAT FAIL: }") ;;
          esac
          ;;
        CLOCK_SLEW\ over:*)
          echo "  ${line#CLOCK_SLEW over: }" >> "$slew_report.part.$mode.$corner"
          ;;
        CLOCK_SLEW\ unclocked:* | CLOCK_SLEW\ unread:*)
          echo "  not judged, ${line#CLOCK_SLEW }" >> "$slew_report.part.$mode.$corner"
          ;;
        CLOCK_SLEW\ *)
          [ -z "$slew" ] && slew=$line || slew_problems+=("repeated line: $line")
          ;;
        FLAT\ *)
          problems+=("unparsed line: $line")
          ;;
        Error*|*\[ERROR*)
          problems+=("tool error: $line")
          ;;
      esac
    done < "$log"

    if [ "$timed" = 1 ]; then
      for clock in $clocks; do
        [[ " $references " == *" $clock "* ]] || problems+=("no reference line for $clock")
      done
      for check in setup hold; do
        grep -q "^GROUP $mode $corner $check " "$log" || problems+=("no $check path groups")
      done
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
    fi
    if [ "$verdicts" != 1 ]; then
      problems+=("$verdicts verdict lines")
    fi

    # Clock pin slew
    over=0
    unjudged=0
    if [ "$slew" = "CLOCK_SLEW $mode $corner no limit" ]; then
      [ -n "$setting" ] && slew_problems+=("no clock slew limit read, while the SDCs set one (${setting% })")
    elif [[ "$slew" =~ ^CLOCK_SLEW\ $mode\ $corner\ worst\ ($number)\ ps\ limit\ ($number)\ ps\ at\ (.+)\ pins\ ([0-9]+)\ partition\ ([0-9]+)\ registers\ ([0-9]+)\ gates\ ([0-9]+)\ buffers\ ([0-9]+)\ macros\ ([0-9]+)\ other\ ([0-9]+)\ unclocked\ ([0-9]+)\ unread\ ([0-9]+)\ over\ ([0-9]+)$ ]]; then
      read -r slew_value limit pin pins partition registers gates buffers macros other unclocked unset_slews over \
        <<< "${BASH_REMATCH[*]:1}"
      unjudged=$((unclocked + unset_slews))
      if [ $((registers + gates + buffers + macros + other)) != "$pins" ]; then
        slew_problems+=("the pin kinds do not add up to $pins pins")
      fi
      [ "$unjudged" = 0 ] || slew_problems+=("$unclocked clock inputs off the clock network and $unset_slews pins without a slew")
      limit=$(awk -v value="$limit" 'BEGIN { printf "%g", value }')
      [[ " $slew_limits " == *" $limit "* ]] || slew_limits="$slew_limits $limit"
      summary_line="$name: worst $slew_value ps at $pin, limit $limit ps, $pins pins ($partition in the partition;"
      summary_line="$summary_line $registers register clock, $gates clock gate, $buffers buffer, $macros macro clock, $other other), $over over"
      echo "clock_slew: $summary_line"
      echo "$summary_line" >> "$slew_report.part"
    else
      slew_problems+=("no clock slew line")
    fi
    if [ -f "$slew_report.part.$mode.$corner" ]; then
      cat "$slew_report.part.$mode.$corner" >> "$slew_report.part"
      rm -f "$slew_report.part.$mode.$corner"
    fi

    # Verdicts, which the exit status must agree with. The script itself fails on violations and
    # on clock pins over or not judged, but cannot know whether the SDCs set a limit.
    violating=0
    if [ "$timed" = 1 ] && [ -n "$summary" ]; then
      violating=$((setup_count + hold_count))
    fi
    expected=1
    if [ ${#problems[@]} = 0 ] && [ "$violating" = 0 ] && [ "$over" = 0 ] && [ "$unjudged" = 0 ]; then
      expected=0
    fi
    if [ "$status" != "$expected" ]; then
      problems+=("exit status $status")
    fi
    if [ ${#problems[@]} = 0 ] && [ ${#slew_problems[@]} = 0 ] && [ -n "$slew" ] \
      && [ "$slew" != "CLOCK_SLEW $mode $corner no limit" ]; then
      slew_runs=$((slew_runs + 1))
      slew_over=$((slew_over + over))
      [ "$over" = 0 ] || slew_over_runs=$((slew_over_runs + 1))
      slew_worst=$(awk -v a="$slew_worst" -v b="$slew_value ps ($name)" \
        'BEGIN { print (a == "" || b + 0 > a + 0) ? b : a }')
    elif [ -n "$setting" ] || [ ${#slew_problems[@]} != 0 ]; then
      unread=$((unread + 1))
      slew_unjudged=$((slew_unjudged + unjudged))
    fi
    if [ "$timed" = 1 ]; then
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
      [ -f "$rpt" ] && cat "$rpt" >> "$report.part"
      echo >> "$report.part"
    fi
    for problem in "${problems[@]}" "${slew_problems[@]}"; do
      echo "  $problem"
      echo "  $problem" >> "$slew_report.part"
    done
    unset count worst
  done
done
mv "$report.part" "$report"
mv "$slew_report.part" "$slew_report"

if [ "$failed" = 0 ]; then
  echo "flat_timing: PASS, worst setup $worst_setup, worst hold $worst_hold, every mode at ${timed_corners// / and }"
else
  echo "flat_timing: FAIL, worst setup ${worst_setup:-none}, worst hold ${worst_hold:-none}, report $report"
fi

# CLOCK PIN SLEW
slew_failed=0
limits=$(echo $slew_limits | sed 's/ / and /g')
if [ -z "$setting" ] && [ "$slew_runs" = 0 ] && [ "$unread" = 0 ]; then
  echo "clock_slew: NOT APPLICABLE, no set_max_transition -clock_path in ${sdcs% }"
elif [ "$unread" != 0 ] || [ "$slew_over" != 0 ] || [ "$slew_runs" != "$total_runs" ]; then
  echo "clock_slew: FAIL, $slew_over pins over the limit in $slew_over_runs runs, worst ${slew_worst:-none}," \
    "$unread of $total_runs runs not judged ($slew_unjudged pins), limit ${limits:-none} ps, report $slew_report"
  slew_failed=1
else
  echo "clock_slew: PASS, worst $slew_worst in $slew_runs of $total_runs runs, limit $limits ps"
fi

exit $((failed + 2 * slew_failed))
