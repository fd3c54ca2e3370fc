#!/bin/sh
# Model runs

set -eu
cd "$(dirname "$0")/.."
build=build/murphi
threads=${MODEL_THREADS:-4}
mkdir -p "$build"

# install the model checker when missing
if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found, installing it from the distribution"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur
fi

# generate, compile and run one model, leaving its log beside it
verify () {
  name=$1
  source=$2
  threads=$3
  rm -f "$build/$name.c" "$build/$name" "$build/$name.log"
  echo "$name: generating"
  if ! rumur --quiet --threads "$threads" --output "$build/$name.c" "$source"; then
    echo "$name: ERROR rumur could not generate the checker"
    return 1
  fi
  echo "$name: compiling"
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: ERROR the checker did not compile"
    return 1
  fi
  echo "$name: checking"
  start=$(date +%s)
  status=0
  "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | awk '{print $1}')
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: no error, ${states:-?} states, ${seconds} s"
    return 0
  fi
  failure=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$build/$name.log")
  steps=$(grep -c '^Rule ' "$build/$name.log" || true)
  echo "$name: ERROR ${failure:-see $build/$name.log}, trace of $steps steps, ${seconds} s"
  return 1
}

if [ "${1:-}" != mutants ]; then
  echo "reference model: self-test"
  python3 model/test_ref.py > "$build/test_ref.log" || {
    tail -n 20 "$build/test_ref.log"
    echo "reference model: FAILED"
    exit 1
  }
  tail -n 1 "$build/test_ref.log"

  failed=0
  verify messages model/murphi/messages.m "$threads" || failed=1
  verify pipeline model/murphi/pipeline.m "$threads" || failed=1
  if [ "$failed" -ne 0 ]; then
    echo "models: FAILED"
    exit 1
  fi
  echo "models: passed"
  exit 0
fi

# Mutants: name, model, expected result (PASS or a pattern of the error)
# and the sed script that makes the copy. With more than one thread the
# checker can report a different counterexample each run, so set
# MODEL_THREADS=1 to get the shortest trace every time.
mkdir -p "$build/mutants"
failed=0
while IFS=@ read -r mutant model expected script; do
  case "$mutant" in ''|'#'*) continue ;; esac
  copy="$build/mutants/$mutant.m"
  sed "$script" "model/murphi/$model.m" > "$copy"
  if cmp -s "$copy" "model/murphi/$model.m"; then
    echo "$mutant: MUTATION DID NOT APPLY"
    failed=1
    continue
  fi
  if [ "$#" -gt 1 ] && ! echo " $* " | grep -q " $mutant "; then
    continue
  fi
  if verify "mutants/$mutant" "$copy" "$threads" > "$build/mutants/$mutant.progress"; then
    result=PASS
  else
    result=$(tail -n 1 "$build/mutants/$mutant.progress")
  fi
  tail -n 1 "$build/mutants/$mutant.progress"
  if echo "$result" | grep -Eq "$expected"; then
    echo "$mutant: as expected"
  else
    echo "$mutant: UNEXPECTED, wanted $expected"
    failed=1
  fi
done <<'EOF'
popcount_write_done@messages@size code written before its sectors reached L2@s/^  PORT_DONE: true;/  PORT_DONE: false;/
update_before_write_done@messages@size code written before its sectors reached L2@s/^    & writes_complete(v)$/    \& true/
fill_skips_queue_check@messages@sector read before the size code|fill (read the size code|returned a mix|returned data older)@s/^    & !queue_hit(f)$/    \& true/
write_skips_read_check@messages@sector read before the size code that covers it was written@s/^    & (eviction\[v\].phase = EV_WRITING | !read_hit(eviction\[v\].tile))$/    \& true/
packet_skips_queue@messages@sector written under a later configuration@s/^  packet_waiting & queue_empty() & !lookups_pending()$/  packet_waiting \& !lookups_pending()/
packet_skips_lookups@messages@size code of another surface|fill (read the size code|returned a mix|returned data older)@s/^  packet_waiting & queue_empty() & !lookups_pending()$/  packet_waiting \& queue_empty()/
buffer_overbooked@messages@entry reserved twice@s/^    & entries_used + sectors_of(fill\[f\].code) <= ENTRIES$/    \& true/
fill_out_of_order@messages@fill returned out of order@s/^    & (forall g: fill_t do g < f -> fill\[g\].phase = F_DONE end)$/    \& true/
responses_interleaved@messages@response beat inside another response@s/^    response_network\[p\].count > 0 & (isundefined(response_lock) | response_lock = p)$/    response_network[p].count > 0/
reads_counted_from_acceptance@messages@deadlock@s/^    (fill\[f\].phase = F_LOOKUP | fill\[f\].phase = F_CODED/    (fill[f].phase = F_WAITING | fill[f].phase = F_LOOKUP | fill[f].phase = F_CODED/
strict_fill_data@messages@fill did not return the newest eviction before it@s/^  STRICT: false;/  STRICT: true;/
age_compare@messages@sector read before the size code|fill (did not return the newest|read the size code|returned a mix)@s/^  STRICT: false;/  STRICT: true;/;s/^  AGE_COMPARE: false;/  AGE_COMPARE: true;/
pipeline_update_before_write_done@pipeline@size code written before its sectors reached L2@s/^    if eviction\[requester\].target != complete_count then$/    if true then/
pipeline_fill_skips_queue_check@pipeline@sector read before the size code|fill (read the size code|returned a mix|returned data older)@s/^    pass_check := !queue_hit(fill\[lookup_head\].tile);/    pass_check := true;/
pipeline_write_skips_read_check@pipeline@sector read before the size code that covers it was written@s/^      & !read_hit(eviction\[packer\].tile);$/      \& true;/
pipeline_second_update_no_wait@pipeline@drained tile holds its newest eviction|fill (read the size code|returned a mix|returned data older)@s/^  ONE_UPDATE: true;/  ONE_UPDATE: false;/
pipeline_queue_released_at_request@pipeline@fill (read the size code|returned a mix|returned data older)@s/^  return exists v: eviction_t do in_queue(v) & eviction\[v\].tile = t end;/  return exists v: eviction_t do in_queue(v) \& eviction[v].phase != EV_ACCEPTED \& eviction[v].phase != EV_READ \& eviction[v].phase != EV_CAPTURED \& eviction[v].tile = t end;/
pipeline_queue_released_at_read@pipeline@PASS@s/^  return exists v: eviction_t do in_queue(v) & eviction\[v\].tile = t end;/  return exists v: eviction_t do in_queue(v) \& eviction[v].phase != EV_READ \& eviction[v].phase != EV_CAPTURED \& eviction[v].tile = t end;/
pipeline_released_at_read_lookup_no_wait@pipeline@fill (read the size code|returned a mix|returned data older)@s/^  return exists v: eviction_t do in_queue(v) & eviction\[v\].tile = t end;/  return exists v: eviction_t do in_queue(v) \& eviction[v].phase != EV_READ \& eviction[v].phase != EV_CAPTURED \& eviction[v].tile = t end;/;s/^    lookup_read := !word_in_update(fill\[lookup_reader\].tile)$/    lookup_read := true/
pipeline_lookup_no_wait@pipeline@PASS@s/^    lookup_read := !word_in_update(fill\[lookup_reader\].tile)$/    lookup_read := true/
pipeline_update_first@pipeline@PASS@s/^  LOOKUP_FIRST: true;/  LOOKUP_FIRST: false;/
pipeline_packet_skips_queue@pipeline@sector written under a later configuration@s/^  apply_packet := packet_waiting & queue_empty() & !lookups_pending();/  apply_packet := packet_waiting \& !lookups_pending();/
pipeline_packet_skips_lookups@pipeline@sweep with a table access in flight|fill (read the size code|returned a mix|returned data older)@s/^  apply_packet := packet_waiting & queue_empty() & !lookups_pending();/  apply_packet := packet_waiting \& queue_empty();/
pipeline_buffer_overbooked@pipeline@entry reserved twice@s/^    reserve := entries_used + sectors_of(fill\[reserver\].code) <= ENTRIES$/    reserve := true/
pipeline_reads_counted_from_acceptance@pipeline@deadlock@s/^    (fill\[f\].phase = F_LOOKUP | fill\[f\].phase = F_CODED/    (fill[f].phase = F_WAITING | fill[f].phase = F_LOOKUP | fill[f].phase = F_CODED/
pipeline_tracker_one_port@pipeline@deadlock@s/^      write_port_q := port;$/      write_port_q := 0;/
pipeline_popcount_write_done@pipeline@size code written before its sectors reached L2@s/^  complete := loaded & (forall p: port_t do credit\[p\] >= 0 end);$/  complete := loaded \& credit[0] + credit[1] >= 0;/
pipeline_fill_in_sweep@pipeline@PASS@s/^  & (rop_fill != 0 -> input_ready() & fills_accepted < FILLS)$/  \& (rop_fill != 0 -> !packet_waiting \& fills_accepted < FILLS)/;s/^  if lookup_head != 0 & !sweep_busy() & lookup_register() = 0 then$/  if lookup_head != 0 \& lookup_register() = 0 then/;s/^  if lookup_reader != 0 & !sweep_busy() then$/  if lookup_reader != 0 then/
pipeline_responses_in_sweep@pipeline@PASS@s/^  & (respond -> response_count > 0 & !sweep_busy())$/  \& (respond -> response_count > 0)/
packer_skips_older_tile@messages@sector overwritten by an older eviction@s/^    & (v = 1 | (eviction\[v-1\].phase != EV_QUEUED & eviction\[v-1\].phase != EV_WRITING))$/    \& (v = 1 ? eviction[EVICTIONS].phase != EV_WRITING : eviction[v-1].phase != EV_WRITING)/
updates_out_of_order@messages@size code written ahead of an older eviction of its tile@s/^    & (v = 1 | eviction\[v-1\].phase = EV_UPDATING | eviction\[v-1\].phase = EV_DONE)$/    \& true/
fill_in_sweep@messages@fill looked up a size code of another surface@s/^    fills_accepted < FILLS & !packet_waiting & !sweep_busy()$/    fills_accepted < FILLS \& !packet_waiting/;s/^  lookup_count > 0 & !sweep_busy()$/  lookup_count > 0/
responses_in_sweep@messages@PASS@s/^    & !sweep_busy()$/    \& true/
EOF

if [ "$failed" -ne 0 ]; then
  echo "mutants: FAILED"
  exit 1
fi
echo "mutants: every one as expected"
