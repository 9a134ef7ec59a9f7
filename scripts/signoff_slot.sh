#!/usr/bin/env bash
# Usage: signoff_slot.sh NAME RECORD_DIR SLOTS ORDER COMMAND...
set -u
name=$1
records=$2
slots=$3
order=$4
shift 4
mkdir -p $records/slots $records/queue

# WAIT FOR A SLOT
# Waiting runs take the free slots in the order of their tickets: ORDER first, then the time of queueing. A ticket
# names its shell, so that the ticket of a run that was killed is passed over. The slot itself is a lock held by
# this shell alone, so that a sign-off tool left behind cannot keep one.
queued=$(date +%s)
ticket=$order.$(date +%s%N).$$.$name
touch $records/queue/$ticket
trap 'rm -f $records/queue/$ticket' EXIT
slot=
while [ -z "$slot" ]; do
  first=
  for waiting in $(ls $records/queue | sort); do
    owner=$(echo $waiting | cut -d. -f3)
    if kill -0 $owner 2> /dev/null; then
      first=$waiting
      break
    fi
  done
  if [ "$first" = "$ticket" ]; then
    for number in $(seq 1 $slots); do
      exec {lock}>$records/slots/$number.lock
      if flock -n $lock; then
        slot=$number
        break
      fi
      exec {lock}>&-
    done
  fi
  [ -n "$slot" ] || sleep 5
done
rm -f $records/queue/$ticket
start=$(date +%s)
echo "$name: slot $slot of $slots at $(date -u +%H:%M:%S), $((start - queued)) s after it was queued"

# RUN
time_file=$records/$name.time
/usr/bin/time -f "%e %U %S %M" -o $time_file "$@" {lock}>&- &
pid=$!

# PROCESS TREE MEMORY
# Every process under the run is summed every 5 s; /usr/bin/time gives only the largest one
tree_kb() {
  ps -e -o pid=,ppid=,rss= | awk -v root=$1 '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (process in parent) {
        ancestor = process
        while ((ancestor in parent) && ancestor != root && ancestor > 1) ancestor = parent[ancestor]
        if (ancestor == root) total += rss[process]
      }
      print total + 0
    }'
}
peak_kb=0
peak_at=$start
while kill -0 $pid 2> /dev/null; do
  kb=$(tree_kb $pid)
  if [ $kb -gt $peak_kb ]; then
    peak_kb=$kb
    peak_at=$(date +%s)
  fi
  sleep 5
done
wait $pid
status=$?
end=$(date +%s)

# RECORD
read -r elapsed user system largest_kb < <(grep -E "^[0-9.]+ [0-9.]+ [0-9.]+ [0-9]+$" $time_file || echo "0 0 0 0")
cores=$(awk -v user=$user -v sys=$system -v elapsed=$elapsed 'BEGIN { printf "%.1f", (elapsed > 0 ? (user + sys) / elapsed : 0) }')
stamp() { date -u -d @$1 +%H:%M:%S; }
[ -f $records/signoff.tsv ] || printf "name\tslot\tqueued\tstart\tend\tseconds\tstatus\ttree_peak_mb\ttree_peak_at\tlargest_process_mb\tcpu_s\tmean_cores\n" > $records/signoff.tsv
line=$(printf "%s\t%s\t%s\t%s\t%s\t%d\t%d\t%d\t%s\t%d\t%.0f\t%s" $name $slot $(stamp $queued) $(stamp $start) $(stamp $end) \
  $((end - start)) $status $((peak_kb / 1024)) $(stamp $peak_at) $((largest_kb / 1024)) \
  $(awk -v user=$user -v sys=$system 'BEGIN { print user + sys }') $cores)
flock $records/signoff.tsv -c "echo '$line' >> $records/signoff.tsv"
echo "$name: sign-off ended $(stamp $end), $((end - start)) s, exit $status, process tree at most $((peak_kb / 1024)) MB, largest process $((largest_kb / 1024)) MB, $cores cores on average"
exit $status
