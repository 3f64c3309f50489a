#!/usr/bin/env bash
# usage: nzt_reset_mutants.sh OUT RUNS
# SIM (the simulator command up to its files), MODELS, BENCH, RTL_1125 and RTL_1250 come from
# the environment. RUNS holds the bench's reset runs, one plusargs line each.
set -u
out=$1
runs=$2
verdicts=$out/verdicts.txt
message='while the clk domain is in reset|port not offered|fill_ready low inside a fill packet|withdrawn or changed before it was taken|apb_pready high while the apb domain is in reset|ID write (held through|due at the second edge)'

# the one plain stage of the synchronizer, and a fourth register beside the third
plain='rst_out_n <= third_q;'
fourth=(-e 's/logic third_q;/logic third_q;\n  logic fourth_q;/')
declare -A edits=(
  [stage_more]="s/$plain/fourth_q <= third_q;\n    rst_out_n <= fourth_q;/"
  [stage_less]="s/$plain/rst_out_n <= second_qn;/"
  [entry_late]="s/$plain/fourth_q <= third_q;\n    rst_out_n <= third_q | fourth_q;/"
  [exit_late]="s/$plain/fourth_q <= third_q;\n    rst_out_n <= third_q \& fourth_q;/"
  [exit_early]="s/$plain/rst_out_n <= third_q | second_qn;/"
  [entry_early]="s/$plain/rst_out_n <= third_q \& second_qn;/"
)
changes="stage_more stage_less entry_late exit_late exit_early entry_early"

# A change on an edge that the zero-delay run never takes at that edge leaves entry one edge
# early inside the two edges allowed, so the steps on an edge cannot catch it.
edge_exempt="entry_early"

rm -rf "$out" && mkdir -p "$out/rtl"

# each change in both synchronizers, and in one domain's alone through a renamed copy
mutant_rtl() {
  local name=$1 period=$2 rtl
  rtl=$RTL_1125
  [ "$period" = 0.8 ] && rtl=$RTL_1250
  case $name in
    *_core) rtl=${rtl/rtl\/nzt_top.sv/$out/$name/nzt_top.sv}
            rtl=${rtl/rtl\/nzt_reset_sync.sv/rtl/nzt_reset_sync.sv $out/$name/nzt_reset_sync_mutant.sv} ;;
    *_apb)  rtl=${rtl/rtl\/nzt_apb_regs.sv/$out/$name/nzt_apb_regs.sv}
            rtl=${rtl/rtl\/nzt_reset_sync.sv/rtl/nzt_reset_sync.sv $out/$name/nzt_reset_sync_mutant.sv} ;;
    rtl)    ;;
    *)      rtl=${rtl/rtl\/nzt_reset_sync.sv/$out/$name/nzt_reset_sync.sv} ;;
  esac
  echo "$rtl"
}

mutants=""
for change in $changes; do
  for scope in both core apb; do
    name=$change
    [ $scope = both ] || name=${change}_$scope
    mkdir -p "$out/$name"
    if [ $scope = both ]; then
      sed "${fourth[@]}" -e "${edits[$change]}" rtl/nzt_reset_sync.sv > "$out/$name/nzt_reset_sync.sv"
      copy=$out/$name/nzt_reset_sync.sv
    else
      sed "${fourth[@]}" -e "${edits[$change]}" -e 's/^module nzt_reset_sync (/module nzt_reset_sync_mutant (/' \
        rtl/nzt_reset_sync.sv > "$out/$name/nzt_reset_sync_mutant.sv"
      copy=$out/$name/nzt_reset_sync_mutant.sv
    fi
    [ $scope = core ] && sed 's/nzt_reset_sync u_reset_sync (/nzt_reset_sync_mutant u_reset_sync (/' \
      rtl/nzt_top.sv > "$out/$name/nzt_top.sv"
    [ $scope = apb ] && sed 's/nzt_reset_sync u_apb_reset_sync (/nzt_reset_sync_mutant u_apb_reset_sync (/' \
      rtl/nzt_apb_regs.sv > "$out/$name/nzt_apb_regs.sv"
    for file in "$out/$name"/*.sv; do
      cmp -s "$file" "rtl/$(basename "$file")" && { echo "unchanged: $file"; exit 1; }
    done
    grep -q 'rst_out_n <= third_q;' "$copy" && { echo "plain stage unchanged: $copy"; exit 1; }
    mutants="$mutants $name"
  done
done

# one verdict for a design, period and step set: the first reset run that fails decides
judge() {
  local name=$1 period=$2 steps=$3 rtl run log status seen
  rtl=$(mutant_rtl "$name" "$period")
  while read -r run; do
    log=$out/$name/$(echo "$run" | tr -d + | tr ' =' ',-'),$period,$steps.log
    $SIM $rtl $MODELS $BENCH --top nzt_tb $run +reset_steps=$steps +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && ! grep -q '^BENCH FAIL' "$log" && [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ]; then
      continue
    fi
    if [ "$name" = rtl ]; then
      echo "FAIL  RTL, $period ns, $steps steps: $(basename "$log")"
      return
    fi
    seen=$(grep -m 1 -E "$message" "$log")
    if [ -z "$seen" ]; then
      echo "ERROR  $name, $period ns, $steps steps: $(basename "$log") failed without the expected message"
      return
    fi
    step=$(awk -v line="$seen" '$0 == line { exit } /: resets changed / { last = $0 } END { print last }' "$log" \
      | sed 's/^cycle [0-9]*: resets changed //')
    echo "KILLED  $name, $period ns, $steps steps, ${run%% *} (${step:-no step}): ${seen#*nzt_tb.sv:*: }" | cut -c 1-260
    return
  done < "$runs"
  [ "$name" = rtl ] && echo "PASS  RTL, $period ns, $steps steps" || echo "SURVIVED  $name, $period ns, $steps steps"
}

for name in rtl $mutants; do
  for period in 0.88889 0.8; do
    for steps in edge away; do
      judge "$name" $period $steps >> "$verdicts"
    done
  done
done
cat "$verdicts"

status=0
[ "$(grep -c '^PASS  RTL' "$verdicts")" -eq 4 ] || status=1
grep -q '^ERROR' "$verdicts" && status=1
for name in $mutants; do
  for period in 0.88889 0.8; do
    for steps in edge away; do
      [ $steps = edge ] && [[ $name == $edge_exempt* ]] && continue
      grep -q "^KILLED  $name, $period ns, $steps steps" "$verdicts" || { echo "not killed: $name, $period ns, $steps steps"; status=1; }
    done
  done
done
echo "$(grep -c '^KILLED' "$verdicts") killed, $(grep -c '^SURVIVED' "$verdicts") survived of $(grep -vc RTL "$verdicts") mutant verdicts"
exit $status
