#!/bin/bash
# Plant each guarded hazard in a copy of a model and report what the verifier says
# usage: model/planted_faults.sh [build folder] [threads]
set -u
out=${1:-build/model/planted}
threads=${2:-4}
pipeline=model/umb_pipeline.m
messages=model/umb_messages.m
mkdir -p "$out"

# Every copy takes the SPILL_ARRIVING false sizes, so that CE7 does not hide the fault.
plant() {
  local name=$1 source=$2 mode=$3
  shift 3
  sed -e 's/^  SPILL_ARRIVING: true;/  SPILL_ARRIVING: false;/' "$@" "$source" > "$out/$name.m"
  if cmp -s "$out/$name.m" <(sed -e 's/^  SPILL_ARRIVING: true;/  SPILL_ARRIVING: false;/' "$source"); then
    echo "$name: FAIL, the fault was not planted"
    return
  fi
  rumur --quiet --threads "$threads" --deadlock-detection "$mode" --output "$out/$name.c" "$out/$name.m" \
    && cc -std=gnu11 -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" \
    || { echo "$name: FAIL, the copy does not build"; return; }
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  local states error
  states=$(grep -E '^\s+[0-9]+ states' "$out/$name.log" | tail -1 | sed 's/^\s*//')
  error=$(grep -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^\s*//')
  if [ $rc -eq 124 ]; then echo "$name: ran past 300 s"; return; fi
  echo "$name: exit $rc, $states ${error:-no error}"
}

plant no_read_after_write $pipeline stuttering \
  -e 's/served := !row_waits_in_bank(x, old_stage1.chunk, old_stage1.row);/served := true;/'
plant run_held_open $pipeline stuttering \
  -e 's/slot\[t\].run_end := engine.issued + 1 = handle\[h\].visible;/slot[t].run_end := engine.issued + 1 = handle[h].length;/'
plant close_without_hold $pipeline stuttering \
  -e 's/        cam\[i\].kind := K_HOLD;/        cam[i].kind := K_USER;/' \
  -e 's/assert cam\[i\].valid & cam\[i\].kind = K_HOLD/assert cam[i].valid \& cam[i].kind != K_STORE/'
plant tail_chunk_freed $pipeline stuttering \
  -e 's/          engine.previous_pending := true;/          slot[t].frees_own := true;/' \
  -e 's/      release_chunk(engine.chunk);/      if !chunk_free[engine.chunk] then release_chunk(engine.chunk); end;/'
plant visible_at_classify $pipeline stuttering \
  -e 's/    handle\[h\].visible := 0;/    handle[h].visible := 1;/' \
  -e 's/        handle\[h\].stored := handle\[h\].stored + 1;/        handle[h].stored := handle[h].stored + 1; handle[h].visible := handle[h].visible + 1;/' \
  -e 's/      handle\[h\].visible := handle\[h\].visible + 1;$/      undefine h;/'
plant release_unreceived $pipeline stuttering \
  -e 's/if release then freed_space := received();/if release then freed_space := ring_used;/'
plant handle_freed_at_finish $pipeline stuttering \
  -e 's/        handle\[h\].drained := true;/        free_handle(h);/'
plant no_acknowledge $messages stuck \
  -e 's/^  MATCH_RESETS: 1;/  MATCH_RESETS: 0;/' \
  -e 's/unacknowledged := acknowledge_wait & presented.opcode != OP_ACKNOWLEDGE;/unacknowledged := false;/' \
  -e '/assert command.held -> command.unacknowledged/,+1d'
plant release_past_write $messages stuck \
  -e 's/^  MATCH_RESETS: 1;/  MATCH_RESETS: 0;/' \
  -e '/if c.distance > ring_used then return 6; end;/d' \
  -e '/assert command.bad = (reason = 6)/d'
plant generation_kept $messages stuck \
  -e 's/^  MATCH_RESETS: 1;/  MATCH_RESETS: 0;/' \
  -e 's/  handle\[h\].generation := 1 - g;/  handle[h].generation := g;/'
plant expiry_keeps_handle $messages stuck \
  -e 's/^  MATCH_RESETS: 1;/  MATCH_RESETS: 0;/' \
  -e '/rule "classify releases an expired entry"/,/^end;/{/release_handle(h);/d}'
plant expiry_without_moved $messages stuck \
  -e 's/^  MATCH_RESETS: 1;/  MATCH_RESETS: 0;/' \
  -e '/rule "classify releases an expired entry"/,/^end;/{/notice_done(N_MOVED/d}'
plant expiry_at_first_tick $messages stuck \
  -e 's/^  MATCH_RESETS: 1;/  MATCH_RESETS: 0;/' \
  -e '/cam\[i\].orphan := engine\[e\].command.orphan;/{n;s/cam\[i\].recent := true;/cam[i].recent := false;/}'
