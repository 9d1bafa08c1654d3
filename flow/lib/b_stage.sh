#!/usr/bin/env bash
# Runs the sessions of a B stage (mk/b.mk) and takes an interrupted stage up
# again at its first round that did not finish.
#
# usage: b_stage.sh DB ROUNDS OPENROAD SCRIPT HASH_FILE...
#
# DB is the stage's database, which each round's func step writes, with its
# extraction beside it (.spef); HASH_FILE the content hashes of the stage's
# inputs. A round counts as finished once its check step has ended: its
# database, extraction and the stage's running reports are then copied to
# the folder resume beside DB. A later run with the same inputs starts after
# the last finished round, with those copies put back, so that a round cut
# off after its func step had written the database starts again from the
# round before. Round 1 starts from the start step's database, which no
# later step writes. Any change of an input starts the stage from its first
# session.
set -uo pipefail
db=$1 rounds=$2 openroad=$3 script=$4
shift 4
dir=$(dirname "$db")
spef=${db%.odb}.spef
resume=$dir/resume
mkdir -p "$dir"
digest=$(md5sum "$@" | md5sum | cut -c1-32)

if [ "$(cat "$resume/inputs" 2>/dev/null)" != "$digest" ]; then
  rm -rf "$resume"
  rm -f "$dir"/round_*.rpt "$dir/detours.rpt"
  mkdir -p "$resume"
  echo "$digest" > "$resume/inputs"
fi

# Keeps or restores the stage's files as they stood after a step. A round's
# database and extraction are kept for the round after it.
reports="eco.rpt detours.rpt figures.rpt"
keep() {
  local name
  for name in $reports; do
    rm -f "$resume/$name.$1"
    if [ -f "$dir/$name" ]; then cp "$dir/$name" "$resume/$name.$1" || return 1; fi
  done
  if [ "$1" != start ]; then
    cp "$db" "$resume/db.new" && cp "$spef" "$resume/spef.new" || return 1
    rm -f "$resume"/db.[0-9]* "$resume"/spef.[0-9]*
    mv "$resume/db.new" "$resume/db.$1" && mv "$resume/spef.new" "$resume/spef.$1" || return 1
  fi
  touch "$resume/done.$1"
}
restore() {
  local name
  for name in $reports; do
    rm -f "$dir/$name"
    if [ -f "$resume/$name.$1" ]; then cp "$resume/$name.$1" "$dir/$name" || return 1; fi
  done
  if [ "$1" != start ]; then
    cp "$resume/db.$1" "$db" && cp "$resume/spef.$1" "$spef" || return 1
  fi
}
misses_left() {
  ! { grep -qx "func_misses 0" "$dir/round_$1.rpt" && grep -qx "test_misses 0" "$dir/round_$1.rpt"; }
}

if [ -f "$resume/done.start" ]; then
  echo "B start: finished before with the same inputs"
else
  ECO_STEP=start $openroad "$script" > "$dir/start.log" 2>&1 || { tail -20 "$dir/start.log"; exit 1; }
  keep start || exit 1
fi

last=start
for round in $(seq 1 "$rounds"); do
  if [ -f "$resume/done.$round" ]; then
    echo "B round $round: finished before with the same inputs"
    if ! misses_left "$round"; then
      restore "$round" || { echo "B round $round: its files could not be put back"; exit 1; }
    fi
  else
    restore "$last" || { echo "B round $round: the files of $last could not be put back"; exit 1; }
    rm -f "$dir/round_$round.rpt"
    for step in test func check; do
      echo "B round $round $step"
      ECO_STEP=$step ECO_ROUND=$round $openroad "$script" > "$dir/eco_${step}_$round.log" 2>&1 \
        || { tail -20 "$dir/eco_${step}_$round.log"; exit 1; }
    done
    keep "$round" || exit 1
  fi
  cat "$dir/round_$round.rpt"
  misses_left "$round" || exit 0
  last=$round
done
echo "B STOP misses remain after $rounds rounds, see $dir/eco.rpt"
exit 1
