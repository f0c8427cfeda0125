#!/bin/bash
# Root gate proofs of release 2.2 and their mutated twins, each in its own folder under the output folder. Prints one
# PASS or FAIL line a proof and exits 1 if any proof ends other than expected.
set -u
rtl=$(realpath "${1:?usage: prove.sh RTL_FOLDER [OUTPUT_FOLDER]}")
out=$(realpath -m "${2:-build/formal_rev3}")
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
status=0

# Task, expected outcome, and for a task on a mutated copy the RTL file and the term that it drops from the clock
# request
proofs=(
  "rx pass"
  "rx_hold_dropped fail ev_rx.sv hold_second"
  "rx_close_dropped fail ev_rx.sv close_pending"
  "seq pass"
  "seq_state_dropped fail shot_seq.sv (state != IDLE)"
  "seq_sweep_dropped fail fuse_ctrl.sv sweep_busy_q"
  "seq_reset_closed fail"
  "regs pass"
  "regs_fuse_done_dropped fail ctrl_regs.sv fuse_done"
  "regs_no_followers fail"
  "acc_pulses pass"
  "acc_pulses_no_pixel fail"
  "rx_event_valid_dropped pass ev_rx.sv event_valid"
  "read_seen pass"
  "read_seen_unguarded fail"
)

for entry in "${proofs[@]}"; do
  read -r task expected file term <<< "$entry"
  work="$out/$task"
  rm -rf "$work" && mkdir -p "$work/rtl"
  cp "$here"/*.sv "$here"/*.v "$here/gate_proofs.sby" "$work/"
  cp "$here/../formal/kit_cells.v" "$work/"
  cp "$rtl"/*.sv "$work/rtl/"

  # Take the term out of the unit's clock request
  if [ -n "${file:-}" ]; then
    DROPPED_TERM="$term" perl -0pi -e '
      s{(assign\s+\w*clk_request\s*=\s*)([^;]*);}{
        my ($head, $rhs) = ($1, $2);
        my @terms = grep { $_ ne $ENV{DROPPED_TERM} } map { s/^\s+|\s+$//gr } split /\|/, $rhs;
        $head . join(" | ", @terms) . ";"
      }ge' "$work/rtl/$file"
    if cmp -s "$rtl/$file" "$work/rtl/$file"; then
      echo "FAIL  $task: the term $term is not in the clock request of $file"
      status=1
      continue
    fi
  fi

  start=$(date +%s)
  (cd "$work" && sby -f -d run gate_proofs.sby "$task") > "$work/sby.log" 2>&1
  result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -n 1 | cut -c7-)
  seconds=$(( $(date +%s) - start ))

  case "$expected/$result" in
    pass/PASS) echo "PASS  $task: proved, ${seconds} s" ;;
    fail/FAIL) echo "PASS  $task: counterexample found as expected, ${seconds} s" ;;
    *)
      echo "FAIL  $task: expected $expected, ended ${result:-without a result}, see $work/sby.log"
      status=1
      ;;
  esac
done

exit $status
